// Pulse finder and write-back
module qrec_pulse
  import qrec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:9]  stage_clock,
  input  logic         stage14_valid,

  input  logic         stage8_config,
  input  logic [1:0]   stage8_op,
  input  logic [35:0]  stage8_last,
  input  logic [15:0]  stage8_start,
  input  logic [23:0]  stage9_interval,
  input  logic [15:0]  report_epoch,
  input  logic [15:0]  base_epoch,
  input  logic [15:0]  max_duration,

  input  logic [15:0]  current,
  input  logic         stage13_open,
  input  logic [15:0]  stage13_peak,

  input  logic         stage14_config,
  input  logic [1:0]   stage14_op,
  input  logic [10:0]  stage14_pixel,
  input  logic [35:0]  stage14_payload,
  input  logic         stage14_arrival_late,
  input  logic [7:0]   stage14_resets,
  input  logic         stage14_open,
  input  logic         stage14_late,
  input  logic [15:0]  stage14_peak,
  input  logic [15:0]  stage14_baseline,
  input  logic [15:0]  stage14_charge,
  input  logic         above,
  input  logic [15:0]  baseline_next,
  input  logic [11:0]  threshold,
  input  logic [15:0]  charge_next,

  output logic         record_retire,
  output logic [3:0]   record_write,
  output logic [3:0]   baseline_write,
  output logic [3:0]   pulse_write,
  output logic [8:0]   write_address,
  output logic [63:0]  record_word,
  output logic [27:0]  baseline_word,
  output logic [1:0]   baseline_fields,
  output logic [31:0]  pulse_word,
  output logic         pulse_start_field,

  output logic         rec_valid,
  output logic [127:0] rec_data
);

  logic [15:0]       elapsed;
  logic [35:0]       opened;
  logic [24:0]       duration;
  logic [14:10][35:0] start_time;
  logic [14:11][15:0] duration_field;
  logic [14:11]      forced;
  logic [15:0]       peak_next;

  logic        event_op;
  logic        register_read;
  logic        pixel_read;
  logic        threshold_write;
  logic        mature;
  logic        close_forced;
  logic        close_normal;
  logic        extend;
  logic        open_new;
  logic        track;
  logic        close;
  logic        hit;
  logic [7:0]  resets_next;
  logic        late_next;
  logic [15:0] peak_kept;
  logic [3:0]  bank;
  logic [1:0]  kind;
  logic [48:0] word0;
  logic [63:0] word1;

  logic [35:0] write_time;
  logic [7:0]  write_resets;
  logic        write_open;
  logic        write_late;
  logic [15:0] write_peak;
  logic [15:0] write_baseline;
  logic [15:0] write_charge;
  logic [1:0]  record_kind;
  logic [48:0] record_low;
  logic [63:0] record_high;

  // Time since the pulse opened, and its full start time. The start field holds the low
  // 16 bits only, which is enough because an open pulse is never older than 0xffff ticks.
  // A pixel read reports the last time instead, with the same EPOCH offset.
  always_ff @(posedge stage_clock[9]) begin
    elapsed <= stage8_last[15:0] - stage8_start;
    if (stage8_config && (stage8_op == OP_READ_PIXEL)) begin
      opened <= stage8_last;
    end else begin
      opened <= {stage8_last[35:16] - {19'd0, stage8_last[15:0] < stage8_start}, stage8_start};
    end
  end

  // Add the interval and the EPOCH offset
  always_ff @(posedge stage_clock[10]) begin
    duration <= {9'd0, elapsed} + {1'b0, stage9_interval};
    start_time[10] <= {opened[35:20] + report_epoch - base_epoch, opened[19:0]};
  end

  // Check the maximum duration
  always_ff @(posedge stage_clock[11]) begin
    forced[11] <= duration >= {9'd0, max_duration};
    duration_field[11] <= (|duration[24:16]) ? 16'hffff : duration[15:0];
    start_time[11] <= start_time[10];
  end

  for (genvar k = 12; k <= 14; k++) begin : g_carry
    always_ff @(posedge stage_clock[k]) begin
      forced[k] <= forced[k-1];
      duration_field[k] <= duration_field[k-1];
      start_time[k] <= start_time[k-1];
    end
  end

  // Track the peak
  always_ff @(posedge stage_clock[14]) begin
    peak_next <= (stage13_open && (current <= stage13_peak)) ? stage13_peak : current;
  end

  // Decide the pixel's next state
  assign event_op = !stage14_config;
  assign register_read = stage14_config && (stage14_op == OP_READ_REG);
  assign pixel_read = stage14_config && (stage14_op == OP_READ_PIXEL);
  assign threshold_write = stage14_config && (stage14_op == OP_WRITE_THRESH);

  assign mature = stage14_resets > 8'd1;
  assign close_forced = mature && stage14_open && forced[14];
  assign close_normal = mature && stage14_open && !forced[14] && !above;
  assign extend = mature && stage14_open && !forced[14] && above;
  assign open_new = mature && !stage14_open && above;
  assign track = mature && !stage14_open && !above;
  assign close = close_forced || close_normal;
  assign hit = event_op && close;

  always_comb begin
    if (close_forced) begin
      resets_next = 8'd1;
    end else if (stage14_resets == 8'hff) begin
      resets_next = 8'hff;
    end else begin
      resets_next = stage14_resets + 8'd1;
    end
  end

  // Collect lateness while the pulse is open and clear it when the pulse closes
  always_comb begin
    if (open_new) begin
      late_next = stage14_arrival_late;
    end else if (extend) begin
      late_next = stage14_late || stage14_arrival_late;
    end else if (close) begin
      late_next = 1'b0;
    end else begin
      late_next = stage14_late;
    end
  end

  // Keep a peak only while the pulse is open
  always_comb begin
    if (open_new || extend) begin
      peak_kept = peak_next;
    end else if (close) begin
      peak_kept = 16'd0;
    end else begin
      peak_kept = stage14_peak;
    end
  end

  // Form the record
  always_comb begin
    if (pixel_read) begin
      kind = KIND_READ_PIXEL;
      word0 = {2'd0, stage14_pixel, 8'd0, threshold, stage14_baseline};
      word1 = {stage14_peak, 2'd0, stage14_late, stage14_open, stage14_resets, start_time[14]};
    end else if (register_read) begin
      kind = KIND_READ_REG;
      word0 = {29'd0, stage14_payload[19:0]};
      word1 = 64'd0;
    end else begin
      kind = KIND_HIT;
      word0 = {close_forced, stage14_late, stage14_pixel, start_time[14]};
      word1 = {stage14_baseline, duration_field[14], stage14_peak, stage14_charge};
    end
  end

  // Register the writes and the record
  assign record_retire = stage14_valid && (event_op || register_read || pixel_read);

  always_comb begin
    bank = 4'd0;
    bank[stage14_pixel[10:9]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      record_write <= 4'd0;
      baseline_write <= 4'd0;
      pulse_write <= 4'd0;
    end else begin
      rec_valid <= stage14_valid && (hit || register_read || pixel_read);
      record_write <= (stage14_valid && event_op) ? bank : 4'd0;
      baseline_write <= (stage14_valid && (threshold_write || (event_op && ((stage14_resets == 8'd1) || track)))) ? bank : 4'd0;
      pulse_write <= (stage14_valid && event_op && (open_new || extend)) ? bank : 4'd0;
    end
  end

  always_ff @(posedge stage_clock[15]) begin
    write_address <= stage14_pixel[8:0];
    write_time <= stage14_payload;
    write_resets <= resets_next;
    write_open <= open_new || extend;
    write_late <= late_next;
    write_peak <= peak_kept;
    write_baseline <= baseline_next;
    write_charge <= charge_next;
    baseline_fields <= {threshold_write, event_op};
    pulse_start_field <= open_new;
    record_kind <= kind;
    record_low <= word0;
    record_high <= word1;
  end

  // Share the write-stage registers between the three words. Bits [61:49] of word 0 are zero
  // in every kind of record.
  assign record_word = {write_peak, 2'd0, write_late, write_open, write_resets, write_time};
  assign baseline_word = {write_time[11:0], write_baseline};
  assign pulse_word = {write_time[15:0], write_charge};
  assign rec_data = {record_high, record_kind, 13'd0, record_low};

endmodule
