// Charge contribution
module qrec_multiplier (
  input  logic [14:10] stage_clock,

  input  logic [15:0] stage9_baseline,
  input  logic [23:0] stage9_interval,

  input  logic [23:0] stage10_interval,
  input  logic        stage10_overflow,
  input  logic [15:0] charge,

  input  logic        stage12_open,
  input  logic [15:0] stage12_charge,

  input  logic        stage13_overflow,
  input  logic [23:0] remainder,

  output logic [15:0] charge_next
);

  logic [3:0][27:0] product_nibble;
  logic [31:0]      product_low;
  logic [31:0]      product_high;
  logic [39:0]      scale;
  logic [41:0]      partial;
  logic [41:0]      accumulated;
  logic [29:0]      excess;

  // Multiply baseline by interval, four baseline bits per partial product
  always_ff @(posedge stage_clock[10]) begin
    for (int i = 0; i < 4; i++) begin
      product_nibble[i] <= {24'd0, stage9_baseline[4*i +: 4]} * {4'd0, stage9_interval};
    end
  end

  // Pair the partial products and form the scale. The divider leaves current * interval equal
  // to CHARGE * 4096 - remainder, so the excess times the interval needs no multiply after the
  // division. A saturated current stands for 0xffff * interval instead.
  always_ff @(posedge stage_clock[11]) begin
    product_low <= {4'd0, product_nibble[0]} + {product_nibble[1], 4'd0};
    product_high <= {4'd0, product_nibble[2]} + {product_nibble[3], 4'd0};
    if (stage10_overflow) begin
      scale <= {stage10_interval, 16'd0} - {16'd0, stage10_interval};
    end else begin
      scale <= {12'd0, charge, 12'd0};
    end
  end

  // Subtract baseline times interval
  always_ff @(posedge stage_clock[12]) begin
    partial <= {2'd0, scale} - {10'd0, product_low} - {2'd0, product_high, 8'd0};
  end

  // Add the open pulse's charge
  always_ff @(posedge stage_clock[13]) begin
    accumulated <= partial + (stage12_open ? {14'd0, stage12_charge, 12'd0} : 42'd0);
  end

  // Subtract the remainder and saturate the new pulse charge
  assign excess = 30'((accumulated - (stage13_overflow ? 42'd0 : {18'd0, remainder})) >> 12);

  always_ff @(posedge stage_clock[14]) begin
    charge_next <= (|excess[29:16]) ? 16'hffff : excess[15:0];
  end

endmodule
