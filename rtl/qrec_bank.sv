// Bank of one front end
module qrec_bank
  import qrec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sweep_active,
  input  logic [8:0]  sweep_address,

  input  logic        record_read,
  input  logic [8:0]  record_read_address,
  input  logic        side_read,
  input  logic [8:0]  side_read_address,

  input  logic        record_write,
  input  logic        baseline_write,
  input  logic        pulse_write,
  input  logic [8:0]  write_address,
  // Bits [47:46] of the record word are zero and reach the macro as ties
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] record_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0] baseline_write_data,
  input  logic [1:0]  baseline_write_fields,
  input  logic [31:0] pulse_write_data,
  input  logic        pulse_write_start,

  output logic [63:0] record_data,
  output logic [27:0] baseline_data,
  output logic [31:0] pulse_data
);

  logic        record_pin_clock;
  logic        side_pin_clock;
  logic        record_capture_clock;
  logic        side_capture_clock;

  logic        record_enable;
  logic        record_write_pin;
  logic [8:0]  record_address;
  logic [61:0] record_din;
  logic [61:0] record_capture;
  logic        record_reading;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] record_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        baseline_enable;
  logic        baseline_write_pin;
  logic [8:0]  baseline_address;
  logic [27:0] baseline_din;
  logic [1:0]  baseline_fields;
  // Bits [31:28] of the baseline word are spare and not captured in this revision
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] baseline_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        pulse_enable;
  logic        pulse_write_pin;
  logic [8:0]  pulse_address;
  logic [31:0] pulse_din;
  logic        pulse_start;
  logic [31:0] pulse_dout;

  logic        side_reading;
  logic        side_access;

  // Record macro pins
  qrec_clock_gate u_record_pin_gate (
    .clk         (clk),
    .enable      (sweep_active || record_read || record_write),
    .test_enable (scan_en),
    .gated_clk   (record_pin_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_enable <= 1'b0;
      record_write_pin <= 1'b0;
    end else begin
      record_enable <= sweep_active || record_read || record_write;
      record_write_pin <= sweep_active || record_write;
    end
  end

  always_ff @(posedge record_pin_clock) begin
    if (sweep_active) begin
      record_address <= sweep_address;
      record_din <= 62'd0;
    end else if (record_write) begin
      record_address <= write_address;
      record_din <= {record_write_data[63:48], record_write_data[45:0]};
    end else begin
      record_address <= record_read_address;
    end
  end

  // Baseline and pulse macro pins
  assign side_access = sweep_active || side_read || baseline_write || pulse_write;

  qrec_clock_gate u_side_pin_gate (
    .clk         (clk),
    .enable      (side_access),
    .test_enable (scan_en),
    .gated_clk   (side_pin_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_enable <= 1'b0;
      baseline_write_pin <= 1'b0;
      pulse_enable <= 1'b0;
      pulse_write_pin <= 1'b0;
    end else begin
      baseline_enable <= sweep_active || side_read || baseline_write;
      baseline_write_pin <= sweep_active || baseline_write;
      pulse_enable <= sweep_active || side_read || pulse_write;
      pulse_write_pin <= sweep_active || pulse_write;
    end
  end

  always_ff @(posedge side_pin_clock) begin
    if (sweep_active) begin
      baseline_address <= sweep_address;
      baseline_din <= {SWEEP_THRESHOLD, 16'd0};
      baseline_fields <= 2'b11;
      pulse_address <= sweep_address;
      pulse_din <= 32'd0;
      pulse_start <= 1'b1;
    end else if (baseline_write || pulse_write) begin
      baseline_address <= write_address;
      baseline_din <= baseline_write_data;
      baseline_fields <= baseline_write_fields;
      pulse_address <= write_address;
      pulse_din <= pulse_write_data;
      pulse_start <= pulse_write_start;
    end else begin
      baseline_address <= side_read_address;
      pulse_address <= side_read_address;
    end
  end

  // Macros
  qrec_sram_1p_512x64 u_record (
    .clk        (clk),
    .enable     (record_enable),
    .write      (record_write_pin),
    .address    (record_address),
    .write_data ({record_din[61:46], 2'd0, record_din[45:0]}),
    .write_mask ({64{1'b1}}),
    .read_data  (record_dout)
  );

  // Bits [31:28] of the baseline word are spare: their data and mask stay tied low.
  qrec_sram_1p_512x32 u_baseline (
    .clk        (clk),
    .enable     (baseline_enable),
    .write      (baseline_write_pin),
    .address    (baseline_address),
    .write_data ({4'd0, baseline_din}),
    .write_mask ({4'd0, {12{baseline_fields[1]}}, {16{baseline_fields[0]}}}),
    .read_data  (baseline_dout)
  );

  qrec_sram_1p_512x32 u_pulse (
    .clk        (clk),
    .enable     (pulse_enable),
    .write      (pulse_write_pin),
    .address    (pulse_address),
    .write_data (pulse_din),
    .write_mask ({{16{pulse_start}}, 16'hffff}),
    .read_data  (pulse_dout)
  );

  // Capture read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_reading <= 1'b0;
      side_reading <= 1'b0;
    end else begin
      record_reading <= record_enable && !record_write_pin;
      side_reading <= baseline_enable && !baseline_write_pin;
    end
  end

  qrec_clock_gate u_record_capture_gate (
    .clk         (clk),
    .enable      (record_reading),
    .test_enable (scan_en),
    .gated_clk   (record_capture_clock)
  );

  qrec_clock_gate u_side_capture_gate (
    .clk         (clk),
    .enable      (side_reading),
    .test_enable (scan_en),
    .gated_clk   (side_capture_clock)
  );

  always_ff @(posedge record_capture_clock) begin
    record_capture <= {record_dout[63:48], record_dout[45:0]};
  end

  assign record_data = {record_capture[61:46], 2'd0, record_capture[45:0]};

  always_ff @(posedge side_capture_clock) begin
    baseline_data <= baseline_dout[27:0];
    pulse_data <= pulse_dout;
  end

endmodule
