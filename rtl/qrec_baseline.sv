// Baseline tracker
module qrec_baseline
  import qrec_pkg::*;
(
  input  logic [14:9] stage_clock,

  input  logic        stage8_config,
  input  logic [1:0]  stage8_op,
  input  logic [15:0] stage8_baseline,
  input  logic [11:0] stage8_threshold,

  input  logic [15:0] stage11_baseline,
  input  logic [2:0]  baseline_shift,

  input  logic [15:0] current,
  input  logic [7:0]  stage13_resets,

  output logic        above,
  output logic [15:0] baseline_next,
  output logic [11:0] threshold
);

  logic [16:0]        pulse_limit;
  logic [22:0]        blend_early;
  logic [22:0]        blend;
  logic [23:0]        blend_sum;

  // Form the pulse limit. A pixel read carries its threshold here instead.
  for (genvar k = 9; k <= 13; k++) begin : g_limit
    logic [16:0] limit;

    if (k == 9) begin : g_take
      always_ff @(posedge stage_clock[9]) begin
        if (stage8_config && (stage8_op == OP_READ_PIXEL)) begin
          limit <= {5'd0, stage8_threshold};
        end else begin
          limit <= {1'b0, stage8_baseline} + {5'd0, stage8_threshold};
        end
      end
    end else begin : g_take
      always_ff @(posedge stage_clock[k]) begin
        limit <= g_limit[k-1].limit;
      end
    end
  end

  assign pulse_limit = g_limit[13].limit;

  always_ff @(posedge stage_clock[14]) begin
    threshold <= pulse_limit[11:0];
  end

  // Baseline times (2^shift - 1), so that the update needs one add and a shift:
  // b + floor((c - b) / 2^s) = floor((c + b * (2^s - 1)) / 2^s).
  always_ff @(posedge stage_clock[12]) begin
    blend_early <= ({7'd0, stage11_baseline} << baseline_shift) - {7'd0, stage11_baseline};
  end

  always_ff @(posedge stage_clock[13]) begin
    blend <= blend_early;
  end

  // Compare with the limit and move the baseline
  assign blend_sum = {8'd0, current} + {1'b0, blend};

  always_ff @(posedge stage_clock[14]) begin
    above <= {1'b0, current} > pulse_limit;
    if (stage13_resets == 8'd1) begin
      baseline_next <= current;
    end else begin
      baseline_next <= 16'(blend_sum >> baseline_shift);
    end
  end

endmodule
