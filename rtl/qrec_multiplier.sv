// Charge contribution
module qrec_multiplier (
  input  logic [14:12] stage_clock,

  input  logic [15:0] stage11_baseline,
  input  logic [23:0] stage11_interval,

  input  logic [23:0] stage12_interval,
  input  logic        stage12_overflow,
  input  logic        stage12_open,
  input  logic [15:0] stage12_charge,
  input  logic [15:0] charge,

  input  logic        stage13_overflow,
  input  logic [23:0] remainder,

  output logic [15:0] charge_next
);

  logic [31:0] product_low;
  logic [31:0] product_high;
  logic [41:0] scale_term;
  logic [41:0] offset_term;
  logic [41:0] charge_term;
  logic [41:0] accumulated;
  logic [29:0] excess;

  // Multiply baseline by interval, one byte of the baseline per partial product
  always_ff @(posedge stage_clock[12]) begin
    product_low <= {8'd0, stage11_baseline[7:0]} * {8'd0, stage11_interval};
    product_high <= {8'd0, stage11_baseline[15:8]} * {8'd0, stage11_interval};
  end

  // The divider leaves current * interval = CHARGE * 4096 - remainder, so the
  // excess times the interval needs no multiply after the division. A saturated
  // current stands for 0xffff * interval instead.
  assign scale_term = stage12_overflow ? {2'd0, stage12_interval, 16'd0} : {14'd0, charge, 12'd0};
  assign offset_term = stage12_overflow ? {18'd0, stage12_interval} : 42'd0;
  assign charge_term = stage12_open ? {14'd0, stage12_charge, 12'd0} : 42'd0;

  always_ff @(posedge stage_clock[13]) begin
    accumulated <= scale_term - offset_term + charge_term - {10'd0, product_low} - {2'd0, product_high, 8'd0};
  end

  // Subtract the remainder and saturate the new pulse charge
  assign excess = 30'((accumulated - (stage13_overflow ? 42'd0 : {18'd0, remainder})) >> 12);

  always_ff @(posedge stage_clock[14]) begin
    charge_next <= (|excess[29:16]) ? 16'hffff : excess[15:0];
  end

endmodule
