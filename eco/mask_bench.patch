--- a/tb/qrec_tb.sv
+++ b/tb/qrec_tb.sv
@@ -108,6 +108,7 @@
 
   // Run settings
   string test_name = "";
+  string case_names [$];
   int unsigned seed = 1;
   int gap_percent [4] = '{0, 0, 0, 0};
   int gap_min [4] = '{1, 1, 1, 1};
@@ -162,6 +163,13 @@
   int segment_accepted [$];
   int measure_segment = -1;
   int measure_first = 0;
+  int measure_from = 0;
+
+  // Masks as written on stream 0 since the last core reset, and the reset
+  // words of masked pixels counted in the rate window
+  bit masked_pixel [PIXELS];
+  bit mask_rate = 1'b0;
+  int masked_measured = 0;
   real measure_start_ns = 0.0;
   real measure_end_ns = 0.0;
 
@@ -256,9 +264,15 @@
     if (stream == 0 && word[31:29] == 3'd2 && word[27]) begin
       reads_accepted++;
     end
+    if (stream == 0 && word[31:29] == 3'd2 && word[28:27] == 2'd2) begin
+      masked_pixel[word[26:16]] = word[11:0] == 12'hfff;
+    end
     if (word[31:29] == 3'd0) begin
       reset_words_accepted++;
       segment_accepted[segment]++;
+      if (segment == measure_segment && masked_pixel[{stream[1:0], word[28:20]}]) begin
+        masked_measured++;
+      end
       if (segment == measure_segment && segment_accepted[segment] == measure_first) begin
         measure_start_ns = now_ns();
       end
@@ -398,6 +412,7 @@
     silent = 1'b0;
     if (!rst_core_n) begin
       base_loaded = 1'b0;
+      masked_pixel = '{default: 1'b0};
     end
     for (int s = 0; s < 4; s++) begin
       if (ev_valid[s] && !offer_open[s]) begin
@@ -484,7 +499,7 @@
         link_low_percent = 10;
         link_low_max = 8;
       end
-      "late", "wrap36", "leakage", "link_hold",
+      "late", "wrap36", "leakage", "link_hold", "mask_basic", "mask_edges",
       "reset_core", "reset_link", "reset_both": begin
         for (int s = 0; s < 4; s++) begin
           gap_percent[s] = 25;
@@ -498,6 +513,34 @@
         fail($sformatf("unknown test '%s'", test_name));
       end
     endcase
+
+    // The mask cases follow runs of the same settings, each behind a reset
+    // of both domains. The workload's rate is taken in the masked workload.
+    case (test_name)
+      "workload": case_names = '{"workload", "mask_workload"};
+      "wrap36": case_names = '{"wrap36", "mask_basic"};
+      "late": case_names = '{"late", "mask_edges"};
+      default: case_names = '{test_name};
+    endcase
+    mask_rate = test_name == "workload";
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
@@ -586,10 +629,6 @@
     int queue;
     int index;
 
-    for (int q = 0; q <= PIXELS; q++) begin
-      queue_first[q] = -1;
-      queue_last[q] = -1;
-    end
     for (int i = 0; i < EXPECT_DEPTH; i++) begin
       expected[i] = '1;
     end
@@ -600,7 +639,7 @@
     end
     expect_count = int'(expected[0]);
 
-    section = 0;
+    section = breaks_total;
     for (int i = 1; i <= expect_count; i++) begin
       tag = expected[i][263:256];
       mask = expected[i][255:128];
@@ -649,11 +688,11 @@
     end
   endfunction
 
-  // Pick the segment with the most reset words for the rate
+  // Pick the segment of the last case with the most reset words for the rate
   function automatic void choose_measure_window();
     int best;
     best = 0;
-    for (int g = 0; g < segment_resets.size(); g++) begin
+    for (int g = measure_from; g < segment_resets.size(); g++) begin
       if (segment_resets[g] > best) begin
         best = segment_resets[g];
         measure_segment = g;
@@ -1147,6 +1186,12 @@
         $display("rate: %0d reset words from %.3f to %.3f ns, %.4f per us, %.1f%% of one every two cycles",
                  segment_resets[measure_segment] - measure_first, measure_start_ns, measure_end_ns, rate,
                  100.0 * rate * 2.0 * core_period_ns / 1000.0);
+        if (mask_rate) begin
+          $display("rate: %0d reset words of masked pixels in the window", masked_measured);
+          if (masked_measured == 0) begin
+            fail("no reset word of a masked pixel in the rate window");
+          end
+        end
         if (print_figure) begin
           $display("FIGURE events_per_us %.4f", rate);
         end
@@ -1205,15 +1250,26 @@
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
+      measure_from = segment_resets.size();
+      load_stimulus(stim_path);
+      load_expected(expect_path);
     end
-    load_stimulus(stim_path);
-    load_expected(expect_path);
     for (int q = 0; q <= PIXELS; q++) begin
       reach_first[q] = queue_first[q];
     end
