// Pipeline context registers
module qrec_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_config,
  input  logic [1:0]  issue_op,
  input  logic [10:0] issue_pixel,
  input  logic [35:0] issue_time,
  input  logic        issue_late,

  input  logic [3:0][63:0] record_capture,
  input  logic [3:0][27:0] baseline_capture,
  input  logic [3:0][31:0] pulse_capture,

  output logic [15:5] stage_clock,

  output logic        stage4_valid,
  output logic        stage4_config,
  output logic [1:0]  stage4_op,
  output logic [10:0] stage4_pixel,
  output logic [35:0] stage4_payload,
  output logic [35:0] stage4_last,

  output logic        stage5_valid,
  output logic        stage5_config,
  output logic [1:0]  stage5_op,
  output logic [19:0] stage5_payload,

  output logic        stage8_config,
  output logic [1:0]  stage8_op,
  output logic [35:0] stage8_last,
  output logic [15:0] stage8_baseline,
  output logic [11:0] stage8_threshold,
  output logic [15:0] stage8_start,

  output logic        stage9_valid,
  output logic [15:0] stage9_baseline,
  output logic        stage9_config,
  output logic [1:0]  stage9_op,
  output logic [19:0] stage9_payload,

  output logic        stage11_valid,
  output logic        stage11_config,
  output logic [1:0]  stage11_op,
  output logic [19:0] stage11_payload,
  output logic [15:0] stage11_baseline,

  output logic        stage12_open,
  output logic [15:0] stage12_charge,

  output logic [7:0]  stage13_resets,
  output logic        stage13_open,
  output logic [15:0] stage13_peak,

  output logic        stage14_valid,
  output logic        stage14_config,
  output logic [1:0]  stage14_op,
  output logic [10:0] stage14_pixel,
  output logic [35:0] stage14_payload,
  output logic        stage14_arrival_late,
  output logic [7:0]  stage14_resets,
  output logic        stage14_open,
  output logic        stage14_late,
  output logic [15:0] stage14_peak,
  output logic [15:0] stage14_baseline,
  output logic [15:0] stage14_charge
);

  logic [14:1] stage_valid;
  logic [15:1] stage_entry;
  logic [15:1] gated_clock;
  logic [1:0]  record_bank;
  logic [1:0]  side_bank;

  // Advance the valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[13:1], issue_valid};
    end
  end

  // Gate each stage on the operation entering it
  assign stage_entry = {stage_valid[14:1], issue_valid};

  for (genvar k = 1; k <= 15; k++) begin : g_gate
    qrec_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_entry[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clock[k])
    );
  end

  assign stage_clock = gated_clock[15:5];

  // Operation fields, every stage
  for (genvar k = 1; k <= 14; k++) begin : g_operation
    logic        is_config;
    logic [1:0]  op;
    logic [10:0] pixel;
    logic [35:0] payload;
    logic        arrival_late;

    if (k == 1) begin : g_take
      always_ff @(posedge gated_clock[1]) begin
        is_config <= issue_config;
        op <= issue_op;
        pixel <= issue_pixel;
        payload <= issue_time;
        arrival_late <= issue_late;
      end
    end else begin : g_take
      always_ff @(posedge gated_clock[k]) begin
        is_config <= g_operation[k-1].is_config;
        op <= g_operation[k-1].op;
        pixel <= g_operation[k-1].pixel;
        payload <= g_operation[k-1].payload;
        arrival_late <= g_operation[k-1].arrival_late;
      end
    end
  end

  // Record fields, from the record select on
  assign record_bank = g_operation[3].pixel[10:9];

  for (genvar k = 4; k <= 14; k++) begin : g_record
    logic [7:0]  resets;
    logic        open;
    logic        late;
    logic [15:0] peak;

    if (k == 4) begin : g_take
      always_ff @(posedge gated_clock[4]) begin
        resets <= record_capture[record_bank][43:36];
        open <= record_capture[record_bank][44];
        late <= record_capture[record_bank][45];
        peak <= record_capture[record_bank][63:48];
      end
    end else begin : g_take
      always_ff @(posedge gated_clock[k]) begin
        resets <= g_record[k-1].resets;
        open <= g_record[k-1].open;
        late <= g_record[k-1].late;
        peak <= g_record[k-1].peak;
      end
    end
  end

  for (genvar k = 4; k <= 8; k++) begin : g_last
    logic [35:0] last;

    if (k == 4) begin : g_take
      always_ff @(posedge gated_clock[4]) begin
        last <= record_capture[record_bank][35:0];
      end
    end else begin : g_take
      always_ff @(posedge gated_clock[k]) begin
        last <= g_last[k-1].last;
      end
    end
  end

  // Baseline and pulse fields, from their select on
  assign side_bank = g_operation[7].pixel[10:9];

  always_ff @(posedge gated_clock[8]) begin
    stage8_threshold <= baseline_capture[side_bank][27:16];
    stage8_start <= pulse_capture[side_bank][31:16];
  end

  for (genvar k = 8; k <= 14; k++) begin : g_side
    logic [15:0] baseline;
    logic [15:0] charge;

    if (k == 8) begin : g_take
      always_ff @(posedge gated_clock[8]) begin
        baseline <= baseline_capture[side_bank][15:0];
        charge <= pulse_capture[side_bank][15:0];
      end
    end else begin : g_take
      always_ff @(posedge gated_clock[k]) begin
        baseline <= g_side[k-1].baseline;
        charge <= g_side[k-1].charge;
      end
    end
  end

  // Stage outputs
  assign stage4_valid = stage_valid[4];
  assign stage4_config = g_operation[4].is_config;
  assign stage4_op = g_operation[4].op;
  assign stage4_pixel = g_operation[4].pixel;
  assign stage4_payload = g_operation[4].payload;
  assign stage4_last = g_last[4].last;

  assign stage5_valid = stage_valid[5];
  assign stage5_config = g_operation[5].is_config;
  assign stage5_op = g_operation[5].op;
  assign stage5_payload = g_operation[5].payload[19:0];

  assign stage8_config = g_operation[8].is_config;
  assign stage8_op = g_operation[8].op;
  assign stage8_last = g_last[8].last;
  assign stage8_baseline = g_side[8].baseline;

  assign stage9_valid = stage_valid[9];
  assign stage9_config = g_operation[9].is_config;
  assign stage9_op = g_operation[9].op;
  assign stage9_payload = g_operation[9].payload[19:0];
  assign stage9_baseline = g_side[9].baseline;

  assign stage11_valid = stage_valid[11];
  assign stage11_config = g_operation[11].is_config;
  assign stage11_op = g_operation[11].op;
  assign stage11_payload = g_operation[11].payload[19:0];
  assign stage11_baseline = g_side[11].baseline;

  assign stage12_open = g_record[12].open;
  assign stage12_charge = g_side[12].charge;

  assign stage13_resets = g_record[13].resets;
  assign stage13_open = g_record[13].open;
  assign stage13_peak = g_record[13].peak;

  assign stage14_valid = stage_valid[14];
  assign stage14_config = g_operation[14].is_config;
  assign stage14_op = g_operation[14].op;
  assign stage14_pixel = g_operation[14].pixel;
  assign stage14_payload = g_operation[14].payload;
  assign stage14_arrival_late = g_operation[14].arrival_late;
  assign stage14_resets = g_record[14].resets;
  assign stage14_open = g_record[14].open;
  assign stage14_late = g_record[14].late;
  assign stage14_peak = g_record[14].peak;
  assign stage14_baseline = g_side[14].baseline;
  assign stage14_charge = g_side[14].charge;

endmodule
