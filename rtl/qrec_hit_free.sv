// Hit FIFO free records
module qrec_hit_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic [8:0] taken_count,
  input  logic [8:0] read_gray,
  output logic [8:0] fifo_free
);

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

  // Convert the read pointer in a register of its own. A link reset clears
  // the pointer at once and its bits may cross one edge ahead of the reset,
  // so this register lets link_up close fifo_free first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= gray_to_binary(read_gray);
    end
  end

  // Hold fifo_free at zero for three cycles after link_up rises. A link
  // reset seen here for one cycle only may leave cleared pointer bits still
  // crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd3;
    end else if (!link_up) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Report no room for pointers out of range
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
