// Hit record writer
module qrec_hit_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         write_enable,
  output logic [8:0]   write_address,
  output logic [63:0]  write_data,
  output logic [8:0]   taken_count,
  output logic [8:0]   write_gray
);

  logic        accept;
  logic        second_word;
  logic        record_done;
  logic [63:0] high_word;
  logic [8:0]  record_count;

  // Drop records while the link side is in reset
  assign accept = rec_valid && link_up;

  // Count a record as taken from the cycle after its strobe
  assign taken_count = record_count + {8'd0, accept};

  // Put word 0 and then word 1 on the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      high_word <= '0;
      second_word <= 1'b0;
      record_done <= 1'b0;
    end else begin
      write_enable <= accept || second_word;
      second_word <= accept;
      record_done <= second_word;
      if (accept) begin
        write_address <= {record_count[7:0], 1'b0};
        write_data <= rec_data[63:0];
        high_word <= rec_data[127:64];
      end else if (second_word) begin
        write_address <= {write_address[8:1], 1'b1};
        write_data <= high_word;
      end
    end
  end

  // Publish a record at the edge that writes its word 1, so that the link
  // side never sees half of it. A link reset clears the pointer, which also
  // drops a record that is half written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= '0;
      write_gray <= '0;
    end else if (!link_up) begin
      record_count <= '0;
      write_gray <= '0;
    end else begin
      record_count <= taken_count;
      if (record_done) begin
        write_gray <= record_count ^ (record_count >> 1);
      end
    end
  end

endmodule
