// Two-flop synchronizer for a vector
module qrec_sync_bus #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One synchronizer per bit
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    qrec_sync #(
      .RESET_VALUE (RESET_VALUE)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d[i]),
      .q     (q[i])
    );
  end

endmodule
