// Pixel pipeline
module qrec_pipeline
  import qrec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ord_valid,
  output logic         ord_ready,
  input  logic [35:0]  ord_time,
  input  logic [10:0]  ord_pixel,
  input  logic         ord_late,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [28:0]  cfg_word,

  input  logic         late_event,
  input  logic [3:0]   drop_event,
  input  logic [15:0]  base_epoch,

  output logic         accept_enable,
  output logic [3:0]   stream_enable,
  output logic [15:0]  skew_limit,
  output logic [15:0]  epoch,

  input  logic [8:0]   fifo_free,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  logic        sweep_active;
  logic [8:0]  sweep_address;

  logic        issue_valid;
  logic        issue_config;
  logic [1:0]  issue_op;
  logic [10:0] issue_pixel;
  logic [35:0] issue_time;
  logic        issue_late;
  logic        register_write;
  logic [15:0] register_value;
  logic [3:0]  record_read;
  logic [8:0]  record_address;
  logic        record_retire;

  logic [15:0] divider_charge;
  logic [15:0] report_epoch;
  logic [15:0] max_duration;
  logic [15:0] product_charge;
  logic [2:0]  baseline_shift;

  logic [15:5] stage_clock;
  logic        stage4_valid;
  logic        stage5_valid;
  logic        stage9_valid;
  logic [15:0] stage9_baseline;
  logic        stage11_valid;
  logic        stage14_valid;

  logic        stage4_config;
  logic [1:0]  stage4_op;
  logic [10:0] stage4_pixel;
  logic [35:0] stage4_payload;
  logic [35:0] stage4_last;
  logic        stage5_config;
  logic [1:0]  stage5_op;
  logic [19:0] stage5_payload;
  logic        stage8_config;
  logic [1:0]  stage8_op;
  logic [35:0] stage8_last;
  logic [15:0] stage8_baseline;
  logic [11:0] stage8_threshold;
  logic [15:0] stage8_start;
  logic        stage9_config;
  logic [1:0]  stage9_op;
  logic [19:0] stage9_payload;
  logic        stage11_config;
  logic [1:0]  stage11_op;
  logic [19:0] stage11_payload;
  logic [15:0] stage11_baseline;
  logic        stage12_open;
  logic [15:0] stage12_charge;
  logic [7:0]  stage13_resets;
  logic        stage13_open;
  logic [15:0] stage13_peak;
  logic        stage14_config;
  logic [1:0]  stage14_op;
  logic [10:0] stage14_pixel;
  logic [35:0] stage14_payload;
  logic        stage14_arrival_late;
  logic [7:0]  stage14_resets;
  logic        stage14_open;
  logic        stage14_late;
  logic [15:0] stage14_peak;
  logic [15:0] stage14_baseline;
  logic [15:0] stage14_charge;

  logic [23:0] interval;
  logic [23:0] stage9_interval;
  logic [23:0] stage10_interval;
  logic        stage10_overflow;
  logic        stage13_overflow;
  logic [15:0] current;
  logic [23:0] remainder;
  logic [15:0] charge_next;
  logic        above;
  logic [15:0] baseline_next;
  logic [11:0] threshold;

  logic [3:0]  side_read;
  logic [3:0]  record_write;
  logic [3:0]  baseline_write;
  logic [3:0]  pulse_write;
  logic [8:0]  write_address;
  logic [63:0] record_word;
  logic [27:0] baseline_word;
  logic [1:0]  baseline_fields;
  logic [31:0] pulse_word;
  logic        pulse_start_field;

  logic [3:0][63:0] record_capture;
  logic [3:0][27:0] baseline_capture;
  logic [3:0][31:0] pulse_capture;

  // Issue
  qrec_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .ord_valid      (ord_valid),
    .ord_ready      (ord_ready),
    .ord_time       (ord_time),
    .ord_pixel      (ord_pixel),
    .ord_late       (ord_late),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_word       (cfg_word),
    .fifo_free      (fifo_free),
    .register_value (register_value),
    .record_retire  (record_retire),
    .accept_enable  (accept_enable),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .issue_valid    (issue_valid),
    .issue_config   (issue_config),
    .issue_op       (issue_op),
    .issue_pixel    (issue_pixel),
    .issue_time     (issue_time),
    .issue_late     (issue_late),
    .register_write (register_write),
    .record_read    (record_read),
    .record_address (record_address)
  );

  // Configuration
  qrec_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .register_write   (register_write),
    .register_address (cfg_word[19:16]),
    .register_data    (cfg_word[15:0]),
    .register_value   (register_value),
    .late_event       (late_event),
    .drop_event       (drop_event),
    .divider_write    (stage5_valid && stage5_config && (stage5_op == OP_WRITE_REG)),
    .divider_word     (stage5_payload),
    .report_write     (stage9_valid && stage9_config && (stage9_op == OP_WRITE_REG)),
    .report_word      (stage9_payload),
    .product_write    (stage11_valid && stage11_config && (stage11_op == OP_WRITE_REG)),
    .product_word     (stage11_payload),
    .stream_enable    (stream_enable),
    .skew_limit       (skew_limit),
    .epoch            (epoch),
    .divider_charge   (divider_charge),
    .report_epoch     (report_epoch),
    .max_duration     (max_duration),
    .product_charge   (product_charge),
    .baseline_shift   (baseline_shift)
  );

  // Operation context
  qrec_context u_context (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_config         (issue_config),
    .issue_op             (issue_op),
    .issue_pixel          (issue_pixel),
    .issue_time           (issue_time),
    .issue_late           (issue_late),
    .record_capture       (record_capture),
    .baseline_capture     (baseline_capture),
    .pulse_capture        (pulse_capture),
    .stage_clock          (stage_clock),
    .stage4_valid         (stage4_valid),
    .stage4_config        (stage4_config),
    .stage4_op            (stage4_op),
    .stage4_pixel         (stage4_pixel),
    .stage4_payload       (stage4_payload),
    .stage4_last          (stage4_last),
    .stage5_valid         (stage5_valid),
    .stage5_config        (stage5_config),
    .stage5_op            (stage5_op),
    .stage5_payload       (stage5_payload),
    .stage8_config        (stage8_config),
    .stage8_op            (stage8_op),
    .stage8_last          (stage8_last),
    .stage8_baseline      (stage8_baseline),
    .stage8_threshold     (stage8_threshold),
    .stage8_start         (stage8_start),
    .stage9_valid         (stage9_valid),
    .stage9_baseline      (stage9_baseline),
    .stage9_config        (stage9_config),
    .stage9_op            (stage9_op),
    .stage9_payload       (stage9_payload),
    .stage11_valid        (stage11_valid),
    .stage11_config       (stage11_config),
    .stage11_op           (stage11_op),
    .stage11_payload      (stage11_payload),
    .stage11_baseline     (stage11_baseline),
    .stage12_open         (stage12_open),
    .stage12_charge       (stage12_charge),
    .stage13_resets       (stage13_resets),
    .stage13_open         (stage13_open),
    .stage13_peak         (stage13_peak),
    .stage14_valid        (stage14_valid),
    .stage14_config       (stage14_config),
    .stage14_op           (stage14_op),
    .stage14_pixel        (stage14_pixel),
    .stage14_payload      (stage14_payload),
    .stage14_arrival_late (stage14_arrival_late),
    .stage14_resets       (stage14_resets),
    .stage14_open         (stage14_open),
    .stage14_late         (stage14_late),
    .stage14_peak         (stage14_peak),
    .stage14_baseline     (stage14_baseline),
    .stage14_charge       (stage14_charge)
  );

  // Banks, one a front end
  always_comb begin
    side_read = 4'd0;
    if (stage4_valid && (!stage4_config || (stage4_op == OP_READ_PIXEL))) begin
      side_read[stage4_pixel[10:9]] = 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    qrec_bank u_bank (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .sweep_active          (sweep_active),
      .sweep_address         (sweep_address),
      .record_read           (record_read[b]),
      .record_read_address   (record_address),
      .side_read             (side_read[b]),
      .side_read_address     (stage4_pixel[8:0]),
      .record_write          (record_write[b]),
      .baseline_write        (baseline_write[b]),
      .pulse_write           (pulse_write[b]),
      .write_address         (write_address),
      .record_write_data     (record_word),
      .baseline_write_data   (baseline_word),
      .baseline_write_fields (baseline_fields),
      .pulse_write_data      (pulse_word),
      .pulse_write_start     (pulse_start_field),
      .record_data           (record_capture[b]),
      .baseline_data         (baseline_capture[b]),
      .pulse_data            (pulse_capture[b])
    );
  end

  // Interval and division
  qrec_interval u_interval (
    .clock      (stage_clock[5]),
    .reset_time (stage4_payload),
    .last_time  (stage4_last),
    .interval   (interval)
  );

  qrec_divider u_divider (
    .stage_clock      (stage_clock[13:6]),
    .interval         (interval),
    .charge           (divider_charge),
    .stage9_interval  (stage9_interval),
    .stage10_interval (stage10_interval),
    .stage10_overflow (stage10_overflow),
    .stage13_overflow (stage13_overflow),
    .current          (current),
    .remainder        (remainder)
  );

  // Charge contribution
  qrec_multiplier u_multiplier (
    .stage_clock      (stage_clock[14:10]),
    .stage9_baseline  (stage9_baseline),
    .stage9_interval  (stage9_interval),
    .stage10_interval (stage10_interval),
    .stage10_overflow (stage10_overflow),
    .charge           (product_charge),
    .stage12_open     (stage12_open),
    .stage12_charge   (stage12_charge),
    .stage13_overflow (stage13_overflow),
    .remainder        (remainder),
    .charge_next      (charge_next)
  );

  // Baseline
  qrec_baseline u_baseline (
    .stage_clock      (stage_clock[14:9]),
    .stage8_config    (stage8_config),
    .stage8_op        (stage8_op),
    .stage8_baseline  (stage8_baseline),
    .stage8_threshold (stage8_threshold),
    .stage11_baseline (stage11_baseline),
    .baseline_shift   (baseline_shift),
    .current          (current),
    .stage13_resets   (stage13_resets),
    .above            (above),
    .baseline_next    (baseline_next),
    .threshold        (threshold)
  );

  // Pulse, write-back and records
  qrec_pulse u_pulse (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stage_clock          (stage_clock[15:9]),
    .stage14_valid        (stage14_valid),
    .stage8_config        (stage8_config),
    .stage8_op            (stage8_op),
    .stage8_last          (stage8_last),
    .stage8_start         (stage8_start),
    .stage9_interval      (stage9_interval),
    .report_epoch         (report_epoch),
    .base_epoch           (base_epoch),
    .max_duration         (max_duration),
    .current              (current),
    .stage13_open         (stage13_open),
    .stage13_peak         (stage13_peak),
    .stage14_config       (stage14_config),
    .stage14_op           (stage14_op),
    .stage14_pixel        (stage14_pixel),
    .stage14_payload      (stage14_payload),
    .stage14_arrival_late (stage14_arrival_late),
    .stage14_resets       (stage14_resets),
    .stage14_open         (stage14_open),
    .stage14_late         (stage14_late),
    .stage14_peak         (stage14_peak),
    .stage14_baseline     (stage14_baseline),
    .stage14_charge       (stage14_charge),
    .above                (above),
    .baseline_next        (baseline_next),
    .threshold            (threshold),
    .charge_next          (charge_next),
    .record_retire        (record_retire),
    .record_write         (record_write),
    .baseline_write       (baseline_write),
    .pulse_write          (pulse_write),
    .write_address        (write_address),
    .record_word          (record_word),
    .baseline_word        (baseline_word),
    .baseline_fields      (baseline_fields),
    .pulse_word           (pulse_word),
    .pulse_start_field    (pulse_start_field),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data)
  );

endmodule
