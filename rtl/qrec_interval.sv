// Reset interval
module qrec_interval (
  input  logic        clock,
  input  logic [35:0] reset_time,
  input  logic [35:0] last_time,
  output logic [23:0] interval
);

  logic [35:0] difference;
  logic        same_time;
  logic        too_long;

  // Limit the 36-bit difference to 1 .. 2^24-1
  assign difference = reset_time - last_time;
  assign same_time = reset_time == last_time;
  assign too_long = |difference[35:24];

  always_ff @(posedge clock) begin
    if (same_time) begin
      interval <= 24'd1;
    end else if (too_long) begin
      interval <= 24'hffffff;
    end else begin
      interval <= difference[23:0];
    end
  end

endmodule
