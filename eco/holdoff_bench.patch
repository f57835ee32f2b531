--- a/tb/qrec_macro_checks.sv
+++ b/tb/qrec_macro_checks.sv
@@ -25,6 +25,11 @@
   localparam int WRITE_DELAY     = 15;
   localparam int HISTORY         = 16;
 
+  // Hold a close this near a link reset, in edges, without the hit FIFO's
+  // order, because its hit may be dropped. The reset crosses a synchronizer
+  // to the core side, and a close in flight takes 16 more edges.
+  localparam int LINK_RESET_EDGES = 32;
+
   typedef enum int {
     STATE_RESET,
     STATE_SWEEP,
@@ -47,6 +52,53 @@
   int pixel_reads [4][512];
   int threshold_writes [4][512];
 
+  // Holdoff count and open flag of each pixel, as last written to its
+  // baseline and record words
+  logic [3:0] held_count [4][512];
+  bit         held_open [4][512];
+  longint     counts_checked = 0;
+  longint     closes_checked = 0;
+  longint     closes_bounded = 0;
+
+  // HOLDOFF writes accepted since the last core reset, and the number of them
+  // known to be issued, from a later threshold write seen at the macros or a
+  // later read-back record seen at the hit FIFO
+  logic [3:0] holdoff_values [$];
+  longint     holdoff_accepted [$];
+  int         holdoffs_before_macro = 0;
+  int         holdoffs_before_fifo = 0;
+  int         holdoff_earliest = -1;
+
+  // Configuration words that the macros or the hit FIFO show, in the order
+  // accepted on stream 0, each with the number of HOLDOFF writes ahead of it
+  typedef enum int {
+    CONFIG_READ_REGISTER,
+    CONFIG_THRESHOLD,
+    CONFIG_READ_PIXEL
+  } config_kind_t;
+
+  typedef struct {
+    config_kind_t kind;
+    int           target;
+    int           holdoffs;
+    bit           seen;
+  } config_word_t;
+
+  config_word_t config_words [$];
+
+  // Closes seen at the macros whose hit has not reached the hit FIFO yet
+  typedef struct {
+    int         pixel;
+    bit         forced;
+    logic [3:0] count;
+    int         issued_before;
+    int         accepted_before;
+    bit         link_reset;
+  } close_t;
+
+  close_t closes [$];
+  longint link_reset_edge = -1000;
+
   // Hit FIFO write port
   bit         word0_pending = 1'b0;
   logic [8:0] word0_address = '0;
@@ -110,10 +162,40 @@
       pixel = int'(word[24:16]);
       if (word[28:27] == 2'd2) begin
         threshold_writes[bank][pixel]++;
+        log_config(CONFIG_THRESHOLD, int'(word[26:16]));
       end else if (word[28:27] == 2'd3) begin
         pixel_reads[bank][pixel]++;
+        log_config(CONFIG_READ_PIXEL, int'(word[26:16]));
+      end else if (word[28:27] == 2'd1) begin
+        log_config(CONFIG_READ_REGISTER, int'(word[19:16]));
+      end else if (word[19:16] == 4'd6) begin
+        holdoff_values.push_back(word[3:0]);
+        holdoff_accepted.push_back(core_edges);
+      end
+    end
+  endfunction
+
+  // Log a configuration word that the macros or the hit FIFO will show
+  function automatic void log_config(input config_kind_t kind, input int target);
+    config_word_t entry;
+    entry.kind = kind;
+    entry.target = target;
+    entry.holdoffs = holdoff_values.size();
+    entry.seen = 1'b0;
+    config_words.push_back(entry);
+  endfunction
+
+  // Mark the oldest logged word of this kind and target as issued, and return
+  // the number of HOLDOFF writes issued before it. Taking the oldest can only
+  // give too few if a record was lost in a reset.
+  function automatic int issued_config(input config_kind_t kind, input int target);
+    foreach (config_words[i]) begin
+      if (!config_words[i].seen && config_words[i].kind == kind && config_words[i].target == target) begin
+        config_words[i].seen = 1'b1;
+        return config_words[i].holdoffs;
       end
     end
+    return 0;
   endfunction
 
   function automatic void clear_core();
@@ -130,6 +212,15 @@
           threshold_writes[b][p] = 0;
         end
       end
+      while (closes.size() > 0) begin
+        check_close(closes.pop_front(), 1'b0);
+      end
+      holdoff_values.delete();
+      holdoff_accepted.delete();
+      config_words.delete();
+      holdoffs_before_macro = 0;
+      holdoffs_before_fifo = 0;
+      holdoff_earliest = -1;
     end
   endfunction
 
@@ -141,7 +232,7 @@
                        enable[s], write[s], read[s], address[s], index));
       end else if (s < 4 && (mask[s] !== '1 || data[s] !== '0)) begin
         fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s], mask[s], index));
-      end else if (s >= 4 && s < 8 && (mask[s][31:0] !== 32'h0fff_ffff || data[s][31:28] !== 4'd0
+      end else if (s >= 4 && s < 8 && (mask[s][31:0] !== 32'hffff_ffff || data[s][31:28] !== 4'd0
                                        || data[s][15:0] !== 16'd0)) begin
         fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s][31:0],
                        mask[s][31:0], index));
@@ -149,7 +240,110 @@
         fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s][31:0],
                        mask[s][31:0], index));
       end
+      if (s >= 4 && s < 8) begin
+        held_count[s - 4][index] = data[s][31:28];
+      end else if (s < 4) begin
+        held_open[s][index] = data[s][44];
+      end
+    end
+  endfunction
+
+  // HOLDOFF value of write index, where -1 stands for the reset value
+  function automatic logic [3:0] holdoff_value(input int index);
+    return (index < 0) ? 4'd0 : holdoff_values[index];
+  endfunction
+
+  // Hold the count that a normal close loaded to HOLDOFF as the close's issue
+  // found it. The last write known to be issued before the close, or the
+  // reset value, is the earliest that can be in force. A write accepted too
+  // late to be issued before the close is the first that cannot. Between the
+  // two, issue order against the close is free, so any of those values is
+  // accepted. A close also shows that the write whose value it loaded was
+  // issued, so later closes may not go back to an earlier write.
+  function automatic void check_close(input close_t close, input bit fifo_seen);
+    int earliest;
+    int latest;
+    int loaded;
+    if (close.forced) begin
+      return;
+    end
+    earliest = close.issued_before - 1;
+    if (fifo_seen && !close.link_reset && holdoffs_before_fifo - 1 > earliest) begin
+      earliest = holdoffs_before_fifo - 1;
+      closes_bounded++;
+    end
+    if (holdoff_earliest > earliest) begin
+      earliest = holdoff_earliest;
+    end
+    latest = close.accepted_before - 1;
+    closes_checked++;
+    loaded = -2;
+    for (int i = earliest; i <= latest; i++) begin
+      if (loaded == -2 && holdoff_value(i) == close.count) begin
+        loaded = i;
+      end
+    end
+    if (loaded == -2) begin
+      fail($sformatf("macro checks: close of pixel %0d loaded count %0d, but HOLDOFF was %s", close.pixel,
+                     close.count, allowed_values(earliest, latest)));
+    end else begin
+      holdoff_earliest = loaded;
+    end
+  endfunction
+
+  function automatic string allowed_values(input int earliest, input int latest);
+    string text;
+    text = "";
+    for (int i = earliest; i <= latest; i++) begin
+      text = {text, (text == "") ? "" : " or ", $sformatf("%0d", holdoff_value(i))};
     end
+    return (text == "") ? "none of the writes" : text;
+  endfunction
+
+  // Check the count that a reset word writes against the one held: HOLDOFF
+  // for a normal close, 0 for a forced one, else the count less one down to
+  // 0. A close is read from the record word: open falls, and a forced close
+  // leaves resets at 1. The baseline field may only be written with no count
+  // running.
+  function automatic void check_count(input int bank, input logic [8:0] pixel, input logic [3:0] count,
+                                      input bit moves, input logic [63:0] record_word);
+    logic [3:0] held;
+    logic [3:0] expected;
+    close_t     close;
+    held = held_count[bank][pixel];
+    counts_checked++;
+    if ($isunknown(count) || $isunknown(held) || $isunknown(record_word[44:36])) begin
+      fail($sformatf("macro checks: baseline %0d count %h written at %h over %h", bank, count, pixel, held));
+    end else if (moves && held != 4'd0) begin
+      fail($sformatf("macro checks: baseline %0d field written at %h with a holdoff count of %0d", bank, pixel,
+                     held));
+    end else if (held_open[bank][pixel] && !record_word[44]) begin
+      close.pixel = bank * 512 + int'(pixel);
+      close.forced = record_word[43:36] == 8'd1;
+      close.count = count;
+      close.issued_before = holdoffs_before_macro;
+      // A write issues one edge after its acceptance at the earliest, and
+      // the close issued one edge before its record read
+      close.accepted_before = 0;
+      foreach (holdoff_accepted[i]) begin
+        if (holdoff_accepted[i] + 1 < core_edges - WRITE_DELAY - 1) begin
+          close.accepted_before = i + 1;
+        end
+      end
+      close.link_reset = core_edges - link_reset_edge <= LINK_RESET_EDGES;
+      closes.push_back(close);
+      if (close.forced && count != 4'd0) begin
+        fail($sformatf("macro checks: forced close of pixel %0d loaded count %0d", close.pixel, count));
+      end
+    end else begin
+      expected = (held == 4'd0) ? 4'd0 : held - 4'd1;
+      if (count != expected) begin
+        fail($sformatf("macro checks: baseline %0d count %0d written at %h over %0d with no close", bank, count,
+                       pixel, held));
+      end
+    end
+    held_count[bank][pixel] = count;
+    held_open[bank][pixel] = record_word[44];
   endfunction
 
   // One bank in one edge of operation
@@ -268,12 +462,20 @@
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
+          check_count(bank, address[baseline], data[baseline][31:28], mask[baseline][0], data[record]);
         end
       end else if (read_phase || mask[baseline][31:0] !== 32'h0fff_0000) begin
         fail($sformatf("macro checks: %s written at %h mask %h alone, on a %s edge", slot_name(baseline),
@@ -284,13 +486,38 @@
       end else begin
         threshold_writes[bank][address[baseline]]--;
         threshold_seen++;
+        holdoffs_before_macro = max_int(holdoffs_before_macro,
+                                        issued_config(CONFIG_THRESHOLD, bank * 512 + int'(address[baseline])));
       end
     end
+  endfunction
+
+  function automatic int max_int(input int a, input int b);
+    return (a > b) ? a : b;
+  endfunction
 
-    // Spare bits tied low
-    if (enable[baseline] && (mask[baseline][31:28] !== 4'd0 || data[baseline][31:28] !== 4'd0)) begin
-      fail($sformatf("macro checks: %s spare bits mask %h data %h", slot_name(baseline), mask[baseline][31:28],
-                     data[baseline][31:28]));
+  // Follow the records written to the hit FIFO, which are in issue order. A
+  // read-back shows that the HOLDOFF writes accepted ahead of its read were
+  // issued before every close whose hit comes later. A hit ends the wait of
+  // its close, and of any close ahead of it whose hit was lost.
+  function automatic void follow_record(input logic [63:0] word);
+    int pixel;
+    int found;
+    if (word[63:62] == KIND_READ_REG) begin
+      holdoffs_before_fifo = max_int(holdoffs_before_fifo, issued_config(CONFIG_READ_REGISTER, int'(word[19:16])));
+    end else if (word[63:62] == KIND_READ_PIXEL) begin
+      holdoffs_before_fifo = max_int(holdoffs_before_fifo, issued_config(CONFIG_READ_PIXEL, int'(word[46:36])));
+    end else if (word[63:62] == KIND_HIT) begin
+      pixel = int'(word[46:36]);
+      found = -1;
+      foreach (closes[i]) begin
+        if (found < 0 && closes[i].pixel == pixel && closes[i].forced == word[48]) begin
+          found = i;
+        end
+      end
+      for (int i = 0; i <= found; i++) begin
+        check_close(closes.pop_front(), i == found);
+      end
     end
   endfunction
 
@@ -335,6 +562,7 @@
     last_record = record_index;
     word0_pending = 1'b1;
     word0_address = address[low];
+    follow_record({data[high][31:0], data[low][31:0]});
   endfunction
 
   function automatic void check_core_edge();
@@ -369,8 +597,12 @@
     end
     reset_cleared = 1'b0;
     edges_since_release++;
-
-    check_fifo_write();
+    if (!rst_link_n) begin
+      link_reset_edge = core_edges;
+      foreach (closes[i]) begin
+        closes[i].link_reset = 1'b1;
+      end
+    end
 
     case (state)
       STATE_RESET: begin
@@ -412,6 +644,9 @@
         run_edge++;
       end
     endcase
+
+    // Write port after the banks, so that a close is logged before its hit
+    check_fifo_write();
   endfunction
 
   // Count accepted words and check the core side at every rising edge
@@ -469,8 +704,13 @@
     $display("summary: macro pins checked on %0d core edges: %0d init sweeps, %0d record reads, %0d record writes, %0d side reads, %0d threshold writes, %0d pixel reads, %0d FIFO records, %0d FIFO word reads",
              edges_checked, sweeps, record_reads, record_writes, side_reads, threshold_seen, pixel_reads_seen,
              fifo_writes, fifo_reads);
+    while (closes.size() > 0) begin
+      check_close(closes.pop_front(), 1'b0);
+    end
+    $display("summary: %0d holdoff counts checked at the baseline macros, %0d normal closes held to HOLDOFF, %0d of them bounded by a read-back",
+             counts_checked, closes_checked, closes_bounded);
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
