--- a/tb/qrec_macro_checks.sv
+++ b/tb/qrec_macro_checks.sv
@@ -47,6 +47,12 @@
   int pixel_reads [4][512];
   int threshold_writes [4][512];
 
+  // Holdoff count as last written to each baseline word, and the HOLDOFF
+  // values written since the last core reset
+  logic [3:0] held_count [4][512];
+  bit         holdoff_written [16];
+  longint     counts_checked = 0;
+
   // Hit FIFO write port
   bit         word0_pending = 1'b0;
   logic [8:0] word0_address = '0;
@@ -112,6 +118,8 @@
         threshold_writes[bank][pixel]++;
       end else if (word[28:27] == 2'd3) begin
         pixel_reads[bank][pixel]++;
+      end else if (word[28:27] == 2'd0 && word[19:16] == 4'd6) begin
+        holdoff_written[word[3:0]] = 1'b1;
       end
     end
   endfunction
@@ -130,6 +138,9 @@
           threshold_writes[b][p] = 0;
         end
       end
+      for (int v = 0; v < 16; v++) begin
+        holdoff_written[v] = 1'b0;
+      end
     end
   endfunction
 
@@ -141,7 +152,7 @@
                        enable[s], write[s], read[s], address[s], index));
       end else if (s < 4 && (mask[s] !== '1 || data[s] !== '0)) begin
         fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s], mask[s], index));
-      end else if (s >= 4 && s < 8 && (mask[s][31:0] !== 32'h0fff_ffff || data[s][31:28] !== 4'd0
+      end else if (s >= 4 && s < 8 && (mask[s][31:0] !== 32'hffff_ffff || data[s][31:28] !== 4'd0
                                        || data[s][15:0] !== 16'd0)) begin
         fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s][31:0],
                        mask[s][31:0], index));
@@ -149,7 +160,30 @@
         fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s][31:0],
                        mask[s][31:0], index));
       end
+      if (s >= 4 && s < 8) begin
+        held_count[s - 4][index] = data[s][31:28];
+      end
+    end
+  endfunction
+
+  // Check the holdoff count that a reset word writes against the one held:
+  // the count less one, 0, or a HOLDOFF value for a close. The baseline field
+  // may only be written with no count running.
+  function automatic void check_count(input int bank, input logic [8:0] pixel, input logic [3:0] count,
+                                      input bit moves);
+    logic [3:0] held;
+    held = held_count[bank][pixel];
+    counts_checked++;
+    if ($isunknown(count) || $isunknown(held)) begin
+      fail($sformatf("macro checks: baseline %0d count %h written at %h over %h", bank, count, pixel, held));
+    end else if (moves && held != 4'd0) begin
+      fail($sformatf("macro checks: baseline %0d field written at %h with a holdoff count of %0d", bank, pixel,
+                     held));
+    end else if (count != 4'd0 && !(held != 4'd0 && count == held - 4'd1) && !holdoff_written[count]) begin
+      fail($sformatf("macro checks: baseline %0d count %0d written at %h after %0d, and HOLDOFF was never %0d",
+                     bank, count, pixel, held, count));
     end
+    held_count[bank][pixel] = count;
   endfunction
 
   // One bank in one edge of operation
@@ -268,12 +302,20 @@
       end
     end
 
-    // Baseline writes beside a record write, or alone for a threshold write
+    // Baseline writes beside every record write, with the holdoff count and
+    // the baseline field or without it, or alone for a threshold write
+    if (record_write && !baseline_write) begin
+      fail($sformatf("macro checks: %s written at %h without its holdoff count in %s", slot_name(record),
+                     address[record], slot_name(baseline)));
+    end
     if (baseline_write) begin
       if (record_write) begin
-        if (address[baseline] !== address[record] || mask[baseline][31:0] !== 32'h0000_ffff) begin
+        if (address[baseline] !== address[record]
+            || !(mask[baseline][31:0] inside {32'hf000_0000, 32'hf000_ffff})) begin
           fail($sformatf("macro checks: %s written at %h mask %h beside a record write at %h",
                          slot_name(baseline), address[baseline], mask[baseline][31:0], address[record]));
+        end else begin
+          check_count(bank, address[baseline], data[baseline][31:28], mask[baseline][0]);
         end
       end else if (read_phase || mask[baseline][31:0] !== 32'h0fff_0000) begin
         fail($sformatf("macro checks: %s written at %h mask %h alone, on a %s edge", slot_name(baseline),
@@ -286,12 +328,6 @@
         threshold_seen++;
       end
     end
-
-    // Spare bits tied low
-    if (enable[baseline] && (mask[baseline][31:28] !== 4'd0 || data[baseline][31:28] !== 4'd0)) begin
-      fail($sformatf("macro checks: %s spare bits mask %h data %h", slot_name(baseline), mask[baseline][31:28],
-                     data[baseline][31:28]));
-    end
   endfunction
 
   // Hit FIFO write port: both macros alike, word 0 and word 1 of one record
@@ -469,8 +505,9 @@
     $display("summary: macro pins checked on %0d core edges: %0d init sweeps, %0d record reads, %0d record writes, %0d side reads, %0d threshold writes, %0d pixel reads, %0d FIFO records, %0d FIFO word reads",
              edges_checked, sweeps, record_reads, record_writes, side_reads, threshold_seen, pixel_reads_seen,
              fifo_writes, fifo_reads);
+    $display("summary: %0d holdoff counts checked at the baseline macros", counts_checked);
     if (!placement_checked || sweeps == 0 || record_reads == 0 || record_writes == 0 || fifo_writes == 0
-        || fifo_reads == 0) begin
+        || fifo_reads == 0 || counts_checked == 0) begin
       fail("macro checks: the access rule was not exercised");
     end
   endfunction
--- a/tb/qrec_tb.sv
+++ b/tb/qrec_tb.sv
@@ -108,6 +108,7 @@
 
   // Run settings
   string test_name = "";
+  string case_names [$];
   int unsigned seed = 1;
   int gap_percent [4] = '{0, 0, 0, 0};
   int gap_min [4] = '{1, 1, 1, 1};
@@ -470,7 +471,7 @@
         link_low_max = 24;
         fifo_holds = 1'b1;
       end
-      "config": begin
+      "config", "holdoff_config": begin
         for (int s = 0; s < 4; s++) begin
           gap_percent[s] = 25;
           gap_max[s] = 8;
@@ -484,7 +485,7 @@
         link_low_percent = 10;
         link_low_max = 8;
       end
-      "late", "wrap36", "leakage", "link_hold",
+      "late", "wrap36", "leakage", "link_hold", "holdoff_basic", "holdoff_edges",
       "reset_core", "reset_link", "reset_both": begin
         for (int s = 0; s < 4; s++) begin
           gap_percent[s] = 25;
@@ -498,6 +499,34 @@
         fail($sformatf("unknown test '%s'", test_name));
       end
     endcase
+
+    // Run config reads the records of the holdoff revision, in which address
+    // 6 is HOLDOFF. The other holdoff cases follow paced runs of the same
+    // settings, each behind a reset of both domains.
+    case (test_name)
+      "config": case_names = '{"holdoff_config"};
+      "wrap36": case_names = '{"wrap36", "holdoff_basic"};
+      "late": case_names = '{"late", "holdoff_edges"};
+      default: case_names = '{test_name};
+    endcase
+  endfunction
+
+  // End the case loaded last with a barrier instead of END, and reset both
+  // domains before the next case, so that it starts from the init sweep
+  function automatic void join_case();
+    int length;
+    length = int'($ceil(real'(MIN_RESET_SLOW_CYCLES + 4) * link_period_ns / core_period_ns));
+    sync_command[$][35:32] = CMD_BARRIER;
+    for (int s = 0; s < 4; s++) begin
+      stream_items[s].push_back({ITEM_SYNC, 32'(sync_command.size())});
+    end
+    sync_command.push_back({CMD_RESET, 24'(length), 8'h03});
+    segment_resets.push_back(0);
+    segment_reads.push_back(0);
+    segment_accepted.push_back(0);
+    reset_commands++;
+    reset_total += length;
+    breaks_total++;
   endfunction
 
   function automatic void load_stimulus(input string path);
@@ -586,10 +615,6 @@
     int queue;
     int index;
 
-    for (int q = 0; q <= PIXELS; q++) begin
-      queue_first[q] = -1;
-      queue_last[q] = -1;
-    end
     for (int i = 0; i < EXPECT_DEPTH; i++) begin
       expected[i] = '1;
     end
@@ -600,7 +625,7 @@
     end
     expect_count = int'(expected[0]);
 
-    section = 0;
+    section = breaks_total;
     for (int i = 1; i <= expect_count; i++) begin
       tag = expected[i][263:256];
       mask = expected[i][255:128];
@@ -1205,15 +1230,25 @@
       end
     join_none
 
-    // Load the case
-    stim_path = {"tests/cases/", test_name, "/stim.hex"};
-    expect_path = {"tests/cases/", test_name, "/expect.hex"};
-    if (!file_exists(stim_path) || !file_exists(expect_path)) begin
-      fail($sformatf("missing %s or %s", stim_path, expect_path));
-      finish_run();
+    // Load the cases one after the other
+    for (int q = 0; q <= PIXELS; q++) begin
+      queue_first[q] = -1;
+      queue_last[q] = -1;
+    end
+    foreach (case_names[c]) begin
+      stim_path = {"tests/cases/", case_names[c], "/stim.hex"};
+      expect_path = {"tests/cases/", case_names[c], "/expect.hex"};
+      if (!file_exists(stim_path) || !file_exists(expect_path)) begin
+        fail($sformatf("missing %s or %s", stim_path, expect_path));
+        finish_run();
+      end
+      if (c > 0) begin
+        join_case();
+      end
+      note($sformatf("case %s from sync point %0d, section %0d", case_names[c], sync_command.size(), breaks_total));
+      load_stimulus(stim_path);
+      load_expected(expect_path);
     end
-    load_stimulus(stim_path);
-    load_expected(expect_path);
     for (int q = 0; q <= PIXELS; q++) begin
       reach_first[q] = queue_first[q];
     end
