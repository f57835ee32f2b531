// Charge per reset over the interval
module qrec_divider (
  input  logic [13:6] stage_clock,
  input  logic [23:0] interval,
  input  logic [15:0] charge,

  output logic [23:0] stage9_interval,
  output logic [23:0] stage10_interval,
  output logic        stage10_overflow,
  output logic        stage13_overflow,
  output logic [15:0] current,
  output logic [23:0] remainder
);

  // One radix-4 step: the three trial remainders are formed side by side. The bits of a
  // remainder above the width kept at its stage are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [25:0] divide_step(
    input logic [23:0] partial,
    input logic [1:0]  bits,
    input logic [23:0] divisor,
    input logic [25:0] triple
  );
    logic [26:0] shifted;
    logic [26:0] less_one;
    logic [26:0] less_two;
    logic [26:0] less_three;
    shifted = {1'b0, partial, bits};
    less_one = shifted - {3'd0, divisor};
    less_two = shifted - {2'd0, divisor, 1'b0};
    less_three = shifted - {1'b0, triple};
    if (!less_three[26]) begin
      divide_step = {2'd3, less_three[23:0]};
    end else if (!less_two[26]) begin
      divide_step = {2'd2, less_two[23:0]};
    end else if (!less_one[26]) begin
      divide_step = {2'd1, less_one[23:0]};
    end else begin
      divide_step = {2'd0, shifted[23:0]};
    end
  endfunction

  logic [26:0] first_shifted;
  logic [26:0] first_less_one;
  logic [26:0] first_less_two;
  logic [26:0] first_less_three;
  logic [25:0] first_step;

  // Start from CHARGE * 4096 >> 16. A quotient of 2^16 or more saturates, which is
  // the case exactly when CHARGE >> 4 is not below the interval.
  assign first_shifted = {13'd0, charge[15:2]};
  assign first_less_one = first_shifted - {3'd0, interval};
  assign first_less_two = first_shifted - {2'd0, interval, 1'b0};
  assign first_less_three = first_shifted - {3'd0, interval} - {2'd0, interval, 1'b0};

  always_comb begin
    if (!first_less_three[26]) begin
      first_step = {2'd3, first_less_three[23:0]};
    end else if (!first_less_two[26]) begin
      first_step = {2'd2, first_less_two[23:0]};
    end else if (!first_less_one[26]) begin
      first_step = {2'd1, first_less_one[23:0]};
    end else begin
      first_step = {2'd0, first_shifted[23:0]};
    end
  end

  // The partial remainder after step j stays below 2^(12+2j), so the early steps keep fewer bits.
  // Bit 0 of three times the divisor is bit 0 of the divisor and is not kept twice.
  for (genvar j = 1; j <= 8; j++) begin : g_stage
    localparam int WIDTH = (12 + 2 * j < 24) ? 12 + 2 * j : 24;

    logic [2*j-1:0]   quotient;
    logic [WIDTH-1:0] partial;
    logic             overflow;

    if (j == 1) begin : g_first
      logic [23:0] divisor;
      logic [25:1] triple;
      logic [1:0]  charge_low;

      always_ff @(posedge stage_clock[6]) begin
        quotient <= first_step[25:24];
        partial <= first_step[WIDTH-1:0];
        overflow <= {12'd0, charge[15:4]} >= interval;
        divisor <= interval;
        triple <= 25'(({2'd0, interval} + {1'b0, interval, 1'b0}) >> 1);
        charge_low <= charge[1:0];
      end
    end else if (j < 8) begin : g_middle
      logic [23:0] divisor;
      logic [25:1] triple;
      logic [25:0] step;
      logic [1:0]  bits;

      if (j == 2) begin : g_bits
        assign bits = g_stage[1].g_first.charge_low;
        assign step = divide_step(24'(g_stage[1].partial), bits, g_stage[1].g_first.divisor,
                                  {g_stage[1].g_first.triple, g_stage[1].g_first.divisor[0]});
      end else begin : g_bits
        assign bits = 2'd0;
        assign step = divide_step(24'(g_stage[j-1].partial), bits, g_stage[j-1].g_middle.divisor,
                                  {g_stage[j-1].g_middle.triple, g_stage[j-1].g_middle.divisor[0]});
      end

      always_ff @(posedge stage_clock[5+j]) begin
        quotient <= {g_stage[j-1].quotient, step[25:24]};
        partial <= step[WIDTH-1:0];
        overflow <= g_stage[j-1].overflow;
      end

      if (j == 2) begin : g_carry
        always_ff @(posedge stage_clock[5+j]) begin
          divisor <= g_stage[1].g_first.divisor;
          triple <= g_stage[1].g_first.triple;
        end
      end else begin : g_carry
        always_ff @(posedge stage_clock[5+j]) begin
          divisor <= g_stage[j-1].g_middle.divisor;
          triple <= g_stage[j-1].g_middle.triple;
        end
      end
    end else begin : g_last
      logic [25:0] step;

      assign step = divide_step(g_stage[7].partial, 2'd0, g_stage[7].g_middle.divisor,
                                {g_stage[7].g_middle.triple, g_stage[7].g_middle.divisor[0]});

      always_ff @(posedge stage_clock[13]) begin
        quotient <= g_stage[7].overflow ? 16'hffff : {g_stage[7].quotient, step[25:24]};
        partial <= step[23:0];
        overflow <= g_stage[7].overflow;
      end
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

  // Stage outputs
  assign stage9_interval = g_stage[4].g_middle.divisor;
  assign stage10_interval = g_stage[5].g_middle.divisor;
  assign stage10_overflow = g_stage[5].overflow;
  assign stage13_overflow = g_stage[8].overflow;
  assign current = g_stage[8].quotient;
  assign remainder = g_stage[8].partial;

endmodule
