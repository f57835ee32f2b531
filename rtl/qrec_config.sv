// Configuration registers
module qrec_config
  import qrec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        register_write,
  input  logic [3:0]  register_address,
  input  logic [15:0] register_data,
  output logic [15:0] register_value,

  input  logic        late_event,
  input  logic [3:0]  drop_event,

  input  logic        divider_write,
  input  logic [19:0] divider_word,
  input  logic        report_write,
  input  logic [19:0] report_word,
  input  logic        product_write,
  input  logic [19:0] product_word,

  output logic [3:0]  stream_enable,
  output logic [15:0] skew_limit,
  output logic [15:0] epoch,

  output logic [15:0] divider_charge,
  output logic [15:0] report_epoch,
  output logic [15:0] max_duration,
  output logic [15:0] product_charge,
  output logic [2:0]  baseline_shift
);

  logic        register_clock;
  logic        copy_clock;
  logic [15:0] charge;
  logic [15:0] issue_max_duration;
  logic [2:0]  issue_baseline_shift;
  logic [15:0] late_count;
  logic [15:0] drop_count;
  logic [16:0] drop_sum;

  // Registers as seen at issue. Both gates also open while reset is held, so that the
  // registers take their reset values even where reset never sees a falling edge.
  qrec_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= RESET_STREAM_ENABLE;
      epoch <= 16'd0;
      charge <= RESET_CHARGE;
      skew_limit <= RESET_SKEW_LIMIT;
      issue_max_duration <= RESET_MAX_DURATION;
      issue_baseline_shift <= RESET_BASELINE_SHIFT;
    end else begin
      case (register_address)
        REG_STREAM_ENABLE:  stream_enable <= register_data[3:0];
        REG_EPOCH:          epoch <= register_data;
        REG_CHARGE:         charge <= register_data;
        REG_SKEW_LIMIT:     skew_limit <= register_data;
        REG_MAX_DURATION:   issue_max_duration <= register_data;
        REG_BASELINE_SHIFT: issue_baseline_shift <= register_data[2:0];
        default: ;
      endcase
    end
  end

  // Count late and dropped words
  assign drop_sum = {1'b0, drop_count}
                  + {16'd0, drop_event[0]}
                  + {16'd0, drop_event[1]}
                  + {16'd0, drop_event[2]}
                  + {16'd0, drop_event[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      if (late_event && (late_count != 16'hffff)) begin
        late_count <= late_count + 16'd1;
      end
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

  // Read back
  always_comb begin
    case (register_address)
      REG_STREAM_ENABLE:  register_value = {12'd0, stream_enable};
      REG_EPOCH:          register_value = epoch;
      REG_CHARGE:         register_value = charge;
      REG_SKEW_LIMIT:     register_value = skew_limit;
      REG_MAX_DURATION:   register_value = issue_max_duration;
      REG_BASELINE_SHIFT: register_value = {13'd0, issue_baseline_shift};
      REG_LATE_COUNT:     register_value = late_count;
      REG_DROP_COUNT:     register_value = drop_count;
      default:            register_value = 16'd0;
    endcase
  end

  // Copies at the stages that use them. Each copy is loaded when the register write passes
  // its stage, so every operation sees exactly the writes issued before it.
  qrec_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (divider_write || report_write || product_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      divider_charge <= RESET_CHARGE;
      report_epoch <= 16'd0;
      max_duration <= RESET_MAX_DURATION;
      product_charge <= RESET_CHARGE;
      baseline_shift <= RESET_BASELINE_SHIFT;
    end else begin
      if (divider_write && (divider_word[19:16] == REG_CHARGE)) begin
        divider_charge <= divider_word[15:0];
      end
      if (report_write && (report_word[19:16] == REG_EPOCH)) begin
        report_epoch <= report_word[15:0];
      end
      if (report_write && (report_word[19:16] == REG_MAX_DURATION)) begin
        max_duration <= report_word[15:0];
      end
      if (product_write && (product_word[19:16] == REG_CHARGE)) begin
        product_charge <= product_word[15:0];
      end
      if (product_write && (product_word[19:16] == REG_BASELINE_SHIFT)) begin
        baseline_shift <= product_word[2:0];
      end
    end
  end

endmodule
