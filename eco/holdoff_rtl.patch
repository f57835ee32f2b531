--- a/rtl/qrec_bank.sv
+++ b/rtl/qrec_bank.sv
@@ -24,11 +24,13 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [27:0] baseline_write_data,
   input  logic [1:0]  baseline_write_fields,
+  input  logic [3:0]  count_write_data,
+  input  logic        count_write_field,
   input  logic [31:0] pulse_write_data,
   input  logic        pulse_write_start,
 
   output logic [63:0] record_data,
-  output logic [27:0] baseline_data,
+  output logic [31:0] baseline_data,
   output logic [31:0] pulse_data
 );
 
@@ -52,10 +54,9 @@
   logic [8:0]  baseline_address;
   logic [27:0] baseline_din;
   logic [1:0]  baseline_fields;
-  // Bits [31:28] of the baseline word are spare and not captured in this revision
-  /* verilator lint_off UNUSEDSIGNAL */
+  logic [3:0]  count_din;
+  logic        count_field;
   logic [31:0] baseline_dout;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic        pulse_enable;
   logic        pulse_write_pin;
@@ -126,6 +127,8 @@
       baseline_address <= sweep_address;
       baseline_din <= {SWEEP_THRESHOLD, 16'd0};
       baseline_fields <= 2'b11;
+      count_din <= 4'd0;
+      count_field <= 1'b1;
       pulse_address <= sweep_address;
       pulse_din <= 32'd0;
       pulse_start <= 1'b1;
@@ -133,6 +136,8 @@
       baseline_address <= write_address;
       baseline_din <= baseline_write_data;
       baseline_fields <= baseline_write_fields;
+      count_din <= count_write_data;
+      count_field <= count_write_field;
       pulse_address <= write_address;
       pulse_din <= pulse_write_data;
       pulse_start <= pulse_write_start;
@@ -153,14 +158,14 @@
     .read_data  (record_dout)
   );
 
-  // Bits [31:28] of the baseline word are spare: their data and mask stay tied low.
+  // Bits [31:28] of the baseline word hold the remaining holdoff count
   qrec_sram_1p_512x32 u_baseline (
     .clk        (clk),
     .enable     (baseline_enable),
     .write      (baseline_write_pin),
     .address    (baseline_address),
-    .write_data ({4'd0, baseline_din}),
-    .write_mask ({4'd0, {12{baseline_fields[1]}}, {16{baseline_fields[0]}}}),
+    .write_data ({count_din, baseline_din}),
+    .write_mask ({{4{count_field}}, {12{baseline_fields[1]}}, {16{baseline_fields[0]}}}),
     .read_data  (baseline_dout)
   );
 
@@ -206,7 +211,7 @@
   assign record_data = {record_capture[61:46], 2'd0, record_capture[45:0]};
 
   always_ff @(posedge side_capture_clock) begin
-    baseline_data <= baseline_dout[27:0];
+    baseline_data <= baseline_dout;
     pulse_data <= pulse_dout;
   end
 
--- a/rtl/qrec_context.sv
+++ b/rtl/qrec_context.sv
@@ -12,7 +12,7 @@
   input  logic        issue_late,
 
   input  logic [3:0][63:0] record_capture,
-  input  logic [3:0][27:0] baseline_capture,
+  input  logic [3:0][31:0] baseline_capture,
   input  logic [3:0][31:0] pulse_capture,
 
   output logic [15:5] stage_clock,
@@ -66,7 +66,8 @@
   output logic        stage14_late,
   output logic [15:0] stage14_peak,
   output logic [15:0] stage14_baseline,
-  output logic [15:0] stage14_charge
+  output logic [15:0] stage14_charge,
+  output logic [3:0]  stage14_count
 );
 
   logic [14:1] stage_valid;
@@ -190,6 +191,22 @@
     end
   end
 
+  // Remaining holdoff count. Operations issue every second cycle, so a register at every
+  // second stage holds each operation's count long enough.
+  for (genvar k = 8; k <= 14; k += 2) begin : g_count
+    logic [3:0] count;
+
+    if (k == 8) begin : g_take
+      always_ff @(posedge gated_clock[8]) begin
+        count <= baseline_capture[side_bank][31:28];
+      end
+    end else begin : g_take
+      always_ff @(posedge gated_clock[k]) begin
+        count <= g_count[k-2].count;
+      end
+    end
+  end
+
   // Stage outputs
   assign stage4_valid = stage_valid[4];
   assign stage4_config = g_operation[4].is_config;
@@ -239,5 +256,6 @@
   assign stage14_peak = g_record[14].peak;
   assign stage14_baseline = g_side[14].baseline;
   assign stage14_charge = g_side[14].charge;
+  assign stage14_count = g_count[14].count;
 
 endmodule
--- a/rtl/qrec_pipeline.sv
+++ b/rtl/qrec_pipeline.sv
@@ -96,6 +96,7 @@
   logic [15:0] stage14_peak;
   logic [15:0] stage14_baseline;
   logic [15:0] stage14_charge;
+  logic [3:0]  stage14_count;
 
   logic [23:0] interval;
   logic [23:0] stage9_interval;
@@ -119,9 +120,11 @@
   logic [1:0]  baseline_fields;
   logic [31:0] pulse_word;
   logic        pulse_start_field;
+  logic [3:0]  count_word;
+  logic        count_field;
 
   logic [3:0][63:0] record_capture;
-  logic [3:0][27:0] baseline_capture;
+  logic [3:0][31:0] baseline_capture;
   logic [3:0][31:0] pulse_capture;
 
   // Issue
@@ -237,7 +240,8 @@
     .stage14_late         (stage14_late),
     .stage14_peak         (stage14_peak),
     .stage14_baseline     (stage14_baseline),
-    .stage14_charge       (stage14_charge)
+    .stage14_charge       (stage14_charge),
+    .stage14_count        (stage14_count)
   );
 
   // Banks, one a front end
@@ -266,6 +270,8 @@
       .record_write_data     (record_word),
       .baseline_write_data   (baseline_word),
       .baseline_write_fields (baseline_fields),
+      .count_write_data      (count_word),
+      .count_write_field     (count_field),
       .pulse_write_data      (pulse_word),
       .pulse_write_start     (pulse_start_field),
       .record_data           (record_capture[b]),
@@ -353,6 +359,7 @@
     .stage14_peak         (stage14_peak),
     .stage14_baseline     (stage14_baseline),
     .stage14_charge       (stage14_charge),
+    .stage14_count        (stage14_count),
     .above                (above),
     .baseline_next        (baseline_next),
     .threshold            (threshold),
@@ -367,6 +374,8 @@
     .baseline_fields      (baseline_fields),
     .pulse_word           (pulse_word),
     .pulse_start_field    (pulse_start_field),
+    .count_word           (count_word),
+    .count_field          (count_field),
     .rec_valid            (rec_valid),
     .rec_data             (rec_data)
   );
--- a/rtl/qrec_pulse.sv
+++ b/rtl/qrec_pulse.sv
@@ -31,6 +31,7 @@
   input  logic [15:0]  stage14_peak,
   input  logic [15:0]  stage14_baseline,
   input  logic [15:0]  stage14_charge,
+  input  logic [3:0]   stage14_count,
   input  logic         above,
   input  logic [15:0]  baseline_next,
   input  logic [11:0]  threshold,
@@ -46,6 +47,8 @@
   output logic [1:0]   baseline_fields,
   output logic [31:0]  pulse_word,
   output logic         pulse_start_field,
+  output logic [3:0]   count_word,
+  output logic         count_field,
 
   output logic         rec_valid,
   output logic [127:0] rec_data
@@ -72,6 +75,13 @@
   logic        close;
   logic        hit;
   logic [7:0]  resets_next;
+  logic        holdoff_write;
+  logic        holdoff_read;
+  logic [3:0]  holdoff;
+  logic        frozen;
+  logic [3:0]  count_next;
+  logic [3:0]  write_count;
+  logic [15:0] register_word;
   logic        late_next;
   logic [15:0] peak_kept;
   logic [3:0]  bank;
@@ -89,6 +99,7 @@
   logic [1:0]  record_kind;
   logic [48:0] record_low;
   logic [63:0] record_high;
+  logic [3:0]  record_count_bits;
 
   // Time since the pulse opened, and its full start time. The start field holds the low
   // 16 bits only, which is enough because an open pulse is never older than 0xffff ticks.
@@ -143,6 +154,35 @@
   assign close = close_forced || close_normal;
   assign hit = event_op && close;
 
+  // Hold HOLDOFF where every operation passes in issue order
+  assign holdoff_write = stage14_config && (stage14_op == OP_WRITE_REG) && (stage14_payload[19:16] == REG_HOLDOFF);
+  assign holdoff_read = register_read && (stage14_payload[19:16] == REG_HOLDOFF);
+
+  // Clock HOLDOFF freely, because the stage clock is closed in reset and an
+  // asynchronous reset that is already low at power-up gives no edge to act on.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      holdoff <= 4'd0;
+    end else if (stage14_valid && holdoff_write) begin
+      holdoff <= stage14_payload[3:0];
+    end
+  end
+
+  // Count the holdoff down, and load it when a pulse closes
+  assign frozen = stage14_count != 4'd0;
+
+  always_comb begin
+    if (pixel_read) begin
+      count_next = stage14_count;
+    end else if (close_normal) begin
+      count_next = holdoff;
+    end else if (close_forced || !frozen) begin
+      count_next = 4'd0;
+    end else begin
+      count_next = stage14_count - 4'd1;
+    end
+  end
+
   always_comb begin
     if (close_forced) begin
       resets_next = 8'd1;
@@ -185,7 +225,7 @@
       word1 = {stage14_peak, 2'd0, stage14_late, stage14_open, stage14_resets, start_time[14]};
     end else if (register_read) begin
       kind = KIND_READ_REG;
-      word0 = {29'd0, stage14_payload[19:0]};
+      word0 = {29'd0, stage14_payload[19:16], register_word};
       word1 = 64'd0;
     end else begin
       kind = KIND_HIT;
@@ -194,6 +234,14 @@
     end
   end
 
+  // Read HOLDOFF back where it is kept. The read carries zero from issue in its place.
+  always_comb begin
+    register_word = stage14_payload[15:0];
+    if (holdoff_read) begin
+      register_word[3:0] = holdoff;
+    end
+  end
+
   // Register the writes and the record
   assign record_retire = stage14_valid && (event_op || register_read || pixel_read);
 
@@ -211,7 +259,7 @@
     end else begin
       rec_valid <= stage14_valid && (hit || register_read || pixel_read);
       record_write <= (stage14_valid && event_op) ? bank : 4'd0;
-      baseline_write <= (stage14_valid && (threshold_write || (event_op && ((stage14_resets == 8'd1) || track)))) ? bank : 4'd0;
+      baseline_write <= (stage14_valid && (threshold_write || event_op)) ? bank : 4'd0;
       pulse_write <= (stage14_valid && event_op && (open_new || extend)) ? bank : 4'd0;
     end
   end
@@ -225,7 +273,8 @@
     write_peak <= peak_kept;
     write_baseline <= baseline_next;
     write_charge <= charge_next;
-    baseline_fields <= {threshold_write, event_op};
+    baseline_fields <= {threshold_write, event_op && ((stage14_resets == 8'd1) || track) && !frozen};
+    write_count <= count_next;
     pulse_start_field <= open_new;
     record_kind <= kind;
     record_low <= word0;
@@ -233,10 +282,15 @@
   end
 
   // Share the write-stage registers between the three words. Bits [61:49] of word 0 are zero
-  // in every kind of record.
+  // in every kind of record. A pixel read shows its count in bits [31:28] of word 0.
+  assign record_count_bits = (record_kind == KIND_READ_PIXEL) ? write_count : record_low[31:28];
   assign record_word = {write_peak, 2'd0, write_late, write_open, write_resets, write_time};
   assign baseline_word = {write_time[11:0], write_baseline};
   assign pulse_word = {write_time[15:0], write_charge};
-  assign rec_data = {record_high, record_kind, 13'd0, record_low};
+  // A baseline write is either a threshold write or a reset word, so the spare mask is set
+  // exactly when the threshold field's is clear.
+  assign count_word = write_count;
+  assign count_field = !baseline_fields[1];
+  assign rec_data = {record_high, record_kind, 13'd0, record_low[48:32], record_count_bits, record_low[27:0]};
 
 endmodule
