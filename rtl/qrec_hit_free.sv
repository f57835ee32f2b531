// Hit FIFO free records
module qrec_hit_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic [8:0] taken_count,
  input  logic [8:0] read_gray,
  output logic [8:0] fifo_free
);

  logic [8:0] read_gray_hold;
  logic [8:0] read_count;
  logic [1:0] settle_count;
  logic [8:0] occupancy;
  logic [8:0] room;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Delay the read pointer two cycles behind the link reset
  //
  // A link reset clears the read pointer at once, so its bits jump to zero
  // and may cross in different cycles. The reset takes two or three cycles
  // through its own synchronizer, the pointer bits one or two, and the reset
  // tree may move a bit one edge earlier. Two more registers on the pointer
  // make every such bit reach fifo_free no earlier than the reset does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_hold <= '0;
      read_count <= '0;
    end else begin
      read_gray_hold <= read_gray;
      read_count <= gray_to_binary(read_gray_hold);
    end
  end

  // Hold fifo_free at zero for three cycles after the link reset ends
  //
  // This covers a reset that is seen for one cycle only, while pointer bits
  // of its assertion may still be on their way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd3;
    end else if (!link_up) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Saturate so that a pointer race can only hide room
  assign occupancy = taken_count - read_count;
  assign room = (occupancy > 9'd256) ? 9'd0 : 9'd256 - occupancy;

  // Register the free count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_free <= '0;
    end else if (link_up && settle_count == 2'd0) begin
      fifo_free <= room;
    end else begin
      fifo_free <= '0;
    end
  end

endmodule
