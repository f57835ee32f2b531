// Charge reconstructor testbench
module qrec_tb;

  import qrec_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH   = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int MOMENTS      = 6;

  // A word held at its port must be accepted this many ticks behind the
  // bench's count of the time base, so that the nearest unwrap would miss it
  // by a whole period. The count may run one tick ahead of the block.
  localparam longint HELD_TICKS = (64'd1 << 19) + 2;

  // Port stall under a held hit_tready that shows the hit FIFO full
  localparam int FIFO_FULL_CYCLES = 2000;
  localparam longint FIFO_FULL_LIMIT = 100000;

  // Words counted as the full FIFO drains, with hit_tready high, and the
  // share of link cycles that must carry one
  localparam int DRAIN_WORDS = 2 * FIFO_RECORDS;
  localparam real DRAIN_RATE = 0.95;

  // Records in the link output may still start to leave for three link
  // cycles after rst_core_n falls, and the monitor sees a new word one edge
  // after it appears, so allow four link periods
  localparam int CORE_RESET_LINK_CYCLES = 4;

  // Cycles without any transfer, gap or hold that count as a hang
  localparam int HANG_CYCLES = 200000;

  // Clocks and resets
  real core_period_ns = 8.333;
  int core_period_ps = 8333;
  real link_period_ns = 10.0;
  real link_phase_ns  = 2.719;
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  // Event ports
  logic [3:0][31:0] ev_data = '0;
  logic [3:0] ev_valid = 4'b0;
  wire  [3:0] ev_ready;

  // Hit stream
  wire  [63:0] hit_tdata;
  wire         hit_tvalid;
  wire         hit_tlast;
  logic        hit_tready = 1'b0;
  wire  [7:0]  scan_out;

  qrec dut (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .ev0_data   (ev_data[0]),
    .ev0_valid  (ev_valid[0]),
    .ev0_ready  (ev_ready[0]),
    .ev1_data   (ev_data[1]),
    .ev1_valid  (ev_valid[1]),
    .ev1_ready  (ev_ready[1]),
    .ev2_data   (ev_data[2]),
    .ev2_valid  (ev_valid[2]),
    .ev2_ready  (ev_ready[2]),
    .ev3_data   (ev_data[3]),
    .ev3_valid  (ev_valid[3]),
    .ev3_ready  (ev_ready[3]),
    .hit_tdata  (hit_tdata),
    .hit_tvalid (hit_tvalid),
    .hit_tlast  (hit_tlast),
    .hit_tready (hit_tready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  qrec_port_checks u_checks (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .ev_data    (ev_data),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .hit_tdata  (hit_tdata),
    .hit_tvalid (hit_tvalid),
    .hit_tlast  (hit_tlast),
    .hit_tready (hit_tready),
    .scan_out   (scan_out)
  );

  qrec_macro_checks u_macro_checks (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .ev_data    (ev_data),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  int gap_percent [4] = '{0, 0, 0, 0};
  int gap_min [4] = '{1, 1, 1, 1};
  int gap_max [4] = '{1, 1, 1, 1};
  int link_low_percent = 0;
  int link_low_max = 1;
  bit measure_rate = 1'b0;
  bit print_figure = 1'b0;
  bit backlog_run = 1'b0;
  bit fifo_holds = 1'b0;
  bit fifo_filled = 1'b0;
  bit fifo_full_run = 1'b0;
  bit sweep_moments = 1'b0;

  // Random streams: 0 to 3 the event drivers, 4 the link sink, 5 the reset instants
  int unsigned random_state [6];

  function automatic int unsigned draw(input int channel);
    random_state[channel] = next_random(random_state[channel]);
    return random_state[channel];
  endfunction

  function automatic int draw_range(input int channel, input int low, input int high);
    return low + int'(draw(channel) % int'(high - low + 1));
  endfunction

  function automatic bit draw_percent(input int channel, input int percent);
    return int'(draw(channel) % 100) < percent;
  endfunction

  // Stimulus and expected records as read
  logic [47:0]  stim [STIM_DEPTH];
  logic [263:0] expected [EXPECT_DEPTH];
  int stim_count = 0;
  int expect_count = 0;

  // Stream lists and sync points
  logic [35:0] stream_items [4][$];
  logic [35:0] sync_command [$];
  int sync_reached [4] = '{0, 0, 0, 0};
  int sync_granted = 0;
  int stream_sends [4] = '{0, 0, 0, 0};
  int reset_commands = 0;
  longint gap_total = 0;
  longint barrier_total = 0;
  longint reset_total = 0;

  // Reset words and read requests of each segment, for the rate and the full FIFO
  int segment_resets [$];
  int segment_reads [$];
  int reads_accepted = 0;
  int segment_accepted [$];
  int measure_segment = -1;
  int measure_first = 0;
  real measure_start_ns = 0.0;
  real measure_end_ns = 0.0;

  // Expected records by queue
  logic [127:0] entry_record [$];
  logic [127:0] entry_mask [$];
  logic [7:0]   entry_tag [$];
  int           entry_section [$];
  int           entry_next [$];
  int           queue_first [PIXELS + 1];
  int           queue_last [PIXELS + 1];
  int required_total = 0;
  int optional_total = 0;
  int breaks_total = 0;

  // Progress
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  int accepted [4] = '{0, 0, 0, 0};
  int reset_words_accepted = 0;
  bit quiet_wait = 1'b0;
  bit run_done = 1'b0;

  // Resets as applied
  real reset_assert_ns [$];
  real reset_release_ns = 0.0;
  bit  reset_has_core [$];
  int  moments_seen [MOMENTS] = '{0, 0, 0, 0, 0, 0};

  // Records seen
  int records_seen = 0;
  int hits_seen = 0;
  int readbacks_seen = 0;
  int late_hits_seen = 0;
  int records_matched = 0;
  int records_split = 0;
  longint last_record_cycle = 0;

  // Link sink controls
  bit link_hold = 1'b0;
  int drain_words = DRAIN_WORDS;
  int drain_cycles = 0;
  int release_force = 0;
  int script_state = 0;
  int script_edge = -1;
  int script_wait = 0;
  bit script_timeout = 1'b0;
  int link_low_left = 0;

  // Driver state of each stream
  bit drivers_running = 1'b0;
  int item_position [4] = '{0, 0, 0, 0};
  int stream_segment [4] = '{0, 0, 0, 0};
  longint silent_left [4] = '{0, 0, 0, 0};
  bit word_pending [4] = '{0, 0, 0, 0};
  logic [31:0] pending_word [4];
  bit at_sync [4] = '{0, 0, 0, 0};
  int sync_index [4] = '{0, 0, 0, 0};
  bit after_reset [4] = '{1, 1, 1, 1};
  bit cut_gap [4] = '{0, 0, 0, 0};
  bit cutting [4] = '{0, 0, 0, 0};
  event sync_changed;

  // Port stalls, for the FIFO holds
  longint stream_stall_start [4] = '{0, 0, 0, 0};
  bit [3:0] stream_stalled = 4'b0;
  longint longest_stall = 0;
  int longest_stall_stream = 0;

  // Bench count of the time base: loaded by the first reset or sync word
  // after a core reset, one tick every fourth core cycle
  bit base_loaded = 1'b0;
  longint base_load_cycle = 0;
  logic [19:0] base_load_stamp = '0;

  // Cycle in which each stream's current word was first offered
  bit offer_open [4] = '{0, 0, 0, 0};
  longint offer_cycle [4] = '{0, 0, 0, 0};

  // Word that was furthest behind the time base when accepted
  longint deepest_behind = 0;
  longint deepest_wait = 0;
  int deepest_stream = 0;
  logic [31:0] deepest_word = '0;

  // Count an accepted word
  function automatic void note_accepted(input int stream, input logic [31:0] word);
    int segment;
    segment = stream_segment[stream];
    accepted[stream]++;
    last_progress_cycle = core_cycle;
    if (stream == 0 && word[31:29] == 3'd2 && word[27]) begin
      reads_accepted++;
    end
    if (word[31:29] == 3'd0) begin
      reset_words_accepted++;
      segment_accepted[segment]++;
      if (segment == measure_segment && segment_accepted[segment] == measure_first) begin
        measure_start_ns = now_ns();
      end
      if (segment == measure_segment && segment_accepted[segment] == segment_resets[segment]) begin
        measure_end_ns = now_ns();
      end
    end
  endfunction

  // Load the bench count of the time base, or measure how far behind it a
  // word was accepted. The word's distance at the offer is taken as the
  // nearest one, so a word offered too far behind never counts as held.
  function automatic void note_timing(input int stream, input logic [31:0] word);
    longint offered_ticks;
    longint accepted_ticks;
    logic [19:0] difference;
    longint ahead;
    longint behind;

    if (word[31:29] > 3'd1) begin
      return;
    end
    if (!base_loaded) begin
      base_loaded = 1'b1;
      base_load_cycle = core_cycle;
      base_load_stamp = word[19:0];
      return;
    end
    if (offer_cycle[stream] < base_load_cycle) begin
      return;
    end

    offered_ticks = (offer_cycle[stream] - base_load_cycle) / 4;
    accepted_ticks = (core_cycle - base_load_cycle) / 4;
    difference = word[19:0] - (base_load_stamp + 20'(offered_ticks));
    ahead = difference[19] ? longint'(difference) - (64'd1 << 20) : longint'(difference);
    behind = accepted_ticks - offered_ticks - ahead;
    if (behind > deepest_behind) begin
      deepest_behind = behind;
      deepest_wait = core_cycle - offer_cycle[stream];
      deepest_stream = stream;
      deepest_word = word;
    end
  endfunction

  // Choose what a stream offers in the next cycle, once its last word has
  // been accepted; returns 1 with the word to offer, 0 to stay silent
  function automatic bit next_word(input int stream, output logic [31:0] word);
    logic [35:0] item;
    word = '0;
    forever begin
      if (at_sync[stream]) begin
        if (sync_granted <= sync_index[stream]) begin
          return 1'b0;
        end
        at_sync[stream] = 1'b0;
        stream_segment[stream]++;
        if (sync_command[sync_index[stream]][35:32] == CMD_RESET) begin
          after_reset[stream] = 1'b1;
          cut_gap[stream] = sweep_moments;
        end
      end

      // End a cut gap in the cycle in which the reset is released, so that
      // a word stands at the port in the first cycle after the reset
      if (cutting[stream] && now_ns() + core_period_ns >= reset_release_ns) begin
        cutting[stream] = 1'b0;
        silent_left[stream] = 0;
      end
      if (silent_left[stream] > 0) begin
        silent_left[stream]--;
        if (silent_left[stream] > 0) begin
          return 1'b0;
        end
        cutting[stream] = 1'b0;
      end

      if (word_pending[stream]) begin
        word_pending[stream] = 1'b0;
        word = pending_word[stream];
        return 1'b1;
      end
      if (item_position[stream] >= stream_items[stream].size()) begin
        return 1'b0;
      end
      item = stream_items[stream][item_position[stream]];
      item_position[stream]++;
      case (item[35:32])
        CMD_SEND: begin
          cut_gap[stream] = 1'b0;
          if (!after_reset[stream] && gap_percent[stream] > 0 && draw_percent(stream, gap_percent[stream])) begin
            silent_left[stream] = draw_range(stream, gap_min[stream], gap_max[stream]);
            word_pending[stream] = 1'b1;
            pending_word[stream] = item[31:0];
            return 1'b0;
          end
          after_reset[stream] = 1'b0;
          word = item[31:0];
          return 1'b1;
        end
        CMD_GAP: begin
          if (item[31:0] != 0) begin
            silent_left[stream] = item[31:0];
            cutting[stream] = cut_gap[stream];
            cut_gap[stream] = 1'b0;
            if (!(cutting[stream] && now_ns() + core_period_ns >= reset_release_ns)) begin
              return 1'b0;
            end
            cutting[stream] = 1'b0;
            silent_left[stream] = 0;
          end
        end
        ITEM_SYNC: begin
          at_sync[stream] = 1'b1;
          sync_index[stream] = int'(item[31:0]);
          sync_reached[stream] = int'(item[31:0]) + 1;
          -> sync_changed;
          return 1'b0;
        end
        default: begin
          fail($sformatf("stream %0d: bad item %h", stream, item));
          return 1'b0;
        end
      endcase
    end
  endfunction

  // Count core cycles, drive the streams, track stalls and watch for hangs.
  // The ports change by nonblocking assignment at the edge, as a register
  // upstream of the block would.
  always @(posedge clk_core) begin
    logic [31:0] word;
    bit offer;
    bit silent;

    core_cycle++;
    silent = 1'b0;
    if (!rst_core_n) begin
      base_loaded = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      if (ev_valid[s] && !offer_open[s]) begin
        offer_open[s] = 1'b1;
        offer_cycle[s] = core_cycle;
      end
      if (ev_valid[s] && ev_ready[s]) begin
        note_accepted(s, ev_data[s]);
        note_timing(s, ev_data[s]);
      end
      if (!ev_valid[s] || ev_ready[s]) begin
        offer_open[s] = 1'b0;
      end
      if (ev_valid[s] && !ev_ready[s] && rst_core_n) begin
        if (!stream_stalled[s]) begin
          stream_stall_start[s] = core_cycle;
        end
        stream_stalled[s] = 1'b1;
        if (core_cycle - stream_stall_start[s] + 1 > longest_stall) begin
          longest_stall = core_cycle - stream_stall_start[s] + 1;
          longest_stall_stream = s;
        end
      end else begin
        stream_stalled[s] = 1'b0;
      end
      if (drivers_running && (!ev_valid[s] || ev_ready[s])) begin
        offer = next_word(s, word);
        ev_valid[s] <= offer;
        if (offer) begin
          ev_data[s] <= word;
        end
      end
      silent |= silent_left[s] > 0;
    end

    if (silent || quiet_wait || link_hold || !rst_core_n || !rst_link_n) begin
      last_progress_cycle = core_cycle;
    end
    if (!run_done && core_cycle - last_progress_cycle > HANG_CYCLES) begin
      fail($sformatf("no word accepted and no record sent for %0d core cycles", HANG_CYCLES));
      finish_run();
    end
  end

  // Read the run's settings and files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void configure_run();
    case (test_name)
      "workload", "same_pixel": begin
        measure_rate = 1'b1;
        print_figure = (test_name == "workload");
        link_low_percent = 3;
        link_low_max = 2;
      end
      "stalls": begin
        for (int s = 0; s < 4; s++) begin
          gap_percent[s] = 50;
          gap_max[s] = 24;
        end
        link_low_percent = 40;
        link_low_max = 24;
        fifo_holds = 1'b1;
      end
      "config": begin
        for (int s = 0; s < 4; s++) begin
          gap_percent[s] = 25;
          gap_max[s] = 8;
        end
        link_low_percent = 20;
        link_low_max = 8;
        fifo_full_run = 1'b1;
      end
      "wrap20": begin
        backlog_run = 1'b1;
        link_low_percent = 10;
        link_low_max = 8;
      end
      "late", "wrap36", "leakage", "link_hold",
      "reset_core", "reset_link", "reset_both": begin
        for (int s = 0; s < 4; s++) begin
          gap_percent[s] = 25;
          gap_max[s] = 8;
        end
        link_low_percent = 20;
        link_low_max = 8;
        sweep_moments = (test_name.substr(0, 5) == "reset_");
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
  endfunction

  function automatic void load_stimulus(input string path);
    logic [3:0] command;
    logic [3:0] stream;
    logic [31:0] argument;
    int segment_words;
    int read_words;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '1;
    end
    $readmemh(path, stim);
    if (stim[0] === '1 || $isunknown(stim[0]) || stim[0] >= 48'(STIM_DEPTH)) begin
      fail($sformatf("%s: no valid entry count", path));
      return;
    end
    stim_count = int'(stim[0]);

    segment_words = 0;
    read_words = 0;
    for (int i = 1; i <= stim_count; i++) begin
      command = stim[i][47:44];
      stream = stim[i][43:40];
      argument = stim[i][31:0];
      if (stim[i] === '1 || $isunknown(stim[i])) begin
        fail($sformatf("%s: entry %0d of %0d missing", path, i, stim_count));
        return;
      end
      case (command)
        CMD_SEND, CMD_GAP: begin
          if (stream > 3) begin
            fail($sformatf("%s: entry %0d names stream %0d", path, i, stream));
            return;
          end
          stream_items[stream].push_back({command, argument});
          if (command == CMD_SEND) begin
            stream_sends[stream]++;
            if (argument[31:29] == 3'd0) begin
              segment_words++;
            end
            if (stream == 0 && argument[31:29] == 3'd2 && argument[27]) begin
              read_words++;
            end
          end else begin
            gap_total += argument;
          end
        end
        CMD_BARRIER, CMD_RESET, CMD_END: begin
          for (int s = 0; s < 4; s++) begin
            stream_items[s].push_back({ITEM_SYNC, 32'(sync_command.size())});
          end
          sync_command.push_back({command, argument});
          segment_resets.push_back(segment_words);
          segment_reads.push_back(read_words);
          segment_accepted.push_back(0);
          segment_words = 0;
          read_words = 0;
          if (command == CMD_RESET) begin
            reset_commands++;
            reset_total += argument[31:8];
          end else begin
            barrier_total += argument;
          end
          if (command == CMD_END && i != stim_count) begin
            fail($sformatf("%s: END at entry %0d of %0d", path, i, stim_count));
            return;
          end
        end
        default: begin
          fail($sformatf("%s: entry %0d has unknown command %0d", path, i, command));
          return;
        end
      endcase
    end
    if (sync_command.size() == 0 || sync_command[$][35:32] != CMD_END) begin
      fail($sformatf("%s: does not end with END", path));
    end
  endfunction

  function automatic void load_expected(input string path);
    logic [7:0] tag;
    logic [127:0] record;
    logic [127:0] mask;
    int section;
    int queue;
    int index;

    for (int q = 0; q <= PIXELS; q++) begin
      queue_first[q] = -1;
      queue_last[q] = -1;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = '1;
    end
    $readmemh(path, expected);
    if (expected[0] === '1 || $isunknown(expected[0]) || expected[0] >= 264'(EXPECT_DEPTH)) begin
      fail($sformatf("%s: no valid entry count", path));
      return;
    end
    expect_count = int'(expected[0]);

    section = 0;
    for (int i = 1; i <= expect_count; i++) begin
      tag = expected[i][263:256];
      mask = expected[i][255:128];
      record = expected[i][127:0];
      if (expected[i] === '1 || $isunknown(expected[i])) begin
        fail($sformatf("%s: entry %0d of %0d missing", path, i, expect_count));
        return;
      end
      if (tag == TAG_BREAK) begin
        section++;
        breaks_total++;
        continue;
      end
      if (tag != TAG_REQUIRED && tag != TAG_OPTIONAL) begin
        fail($sformatf("%s: entry %0d has unknown tag %0d", path, i, tag));
        return;
      end
      if (mask[63:62] != 2'b11) begin
        fail($sformatf("%s: entry %0d does not compare the record kind", path, i));
        return;
      end
      if (record[63:62] == KIND_HIT && mask[46:36] != '1) begin
        fail($sformatf("%s: entry %0d is a hit whose pixel is not compared", path, i));
        return;
      end
      entry_record.push_back(record);
      entry_mask.push_back(mask);
      entry_tag.push_back(tag);
      entry_section.push_back(section);
      entry_next.push_back(-1);

      // Chain the entry into its pixel's queue or the read-back queue
      queue = (record[63:62] == KIND_HIT) ? int'(record[46:36]) : PIXELS;
      index = entry_record.size() - 1;
      if (queue_last[queue] < 0) begin
        queue_first[queue] = index;
      end else begin
        entry_next[queue_last[queue]] = index;
      end
      queue_last[queue] = index;
      if (tag == TAG_REQUIRED) begin
        required_total++;
      end else begin
        optional_total++;
      end
    end
  endfunction

  // Pick the segment with the most reset words for the rate
  function automatic void choose_measure_window();
    int best;
    best = 0;
    for (int g = 0; g < segment_resets.size(); g++) begin
      if (segment_resets[g] > best) begin
        best = segment_resets[g];
        measure_segment = g;
      end
    end
    // Skip the words that fill the skid buffers and the window at full speed
    measure_first = best / 8;
    if (measure_first < (print_figure ? 128 : 8)) begin
      measure_first = print_figure ? 128 : 8;
    end
    if (best < 4 * measure_first) begin
      fail($sformatf("only %0d reset words in one segment, too few to measure a steady rate", best));
      measure_segment = -1;
    end
  endfunction

  // Check the rule for records of an earlier section: one survives a core
  // reset only if it was already in the link output when the reset reached
  // the link side
  function automatic bit section_allows(input int unsigned index, input real offered_ns);
    if (entry_section[index] > reset_assert_ns.size()) begin
      return 1'b0;
    end
    for (int r = entry_section[index]; r < reset_assert_ns.size(); r++) begin
      if (reset_has_core[r] && offered_ns > reset_assert_ns[r] + CORE_RESET_LINK_CYCLES * link_period_ns) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Positions reachable in each queue: one held in reach_first, any further
  // ones in reach_extra as {queue, position}. A position is the index of the
  // next entry still to be matched, or -1 past the end.
  int reach_first [PIXELS + 1];
  longint reach_extra [$];

  function automatic void positions_of(input int queue, output int positions [$]);
    positions = {};
    positions.push_back(reach_first[queue]);
    for (int k = 0; k < reach_extra.size(); k++) begin
      if (int'(reach_extra[k] >> 32) == queue) begin
        positions.push_back(int'(reach_extra[k][31:0]));
      end
    end
  endfunction

  // Match a record against its queue. Identical records can stand both as
  // optional and as required entries, so every position that the records
  // seen so far can have reached is kept, not only the earliest.
  function automatic void check_record(input logic [127:0] record, input real offered_ns);
    int queue;
    int first;
    int blocked;
    bit known;
    int positions [$];
    int reached [$];
    longint kept [$];
    logic [1:0] kind;
    logic [10:0] pixel;
    string where;

    kind = record[63:62];
    pixel = record[46:36];
    records_seen++;
    last_record_cycle = core_cycle;
    last_progress_cycle = core_cycle;
    if (kind == KIND_HIT) begin
      hits_seen++;
      if (record[47]) begin
        late_hits_seen++;
      end
      queue = int'(pixel);
      where = $sformatf("hit of pixel %0d", pixel);
    end else if (kind == KIND_READ_REG || kind == KIND_READ_PIXEL) begin
      readbacks_seen++;
      queue = PIXELS;
      where = $sformatf("read-back of kind %0d", kind);
    end else begin
      fail($sformatf("record %h has kind 3", record));
      return;
    end

    // Step every reachable position past optional entries to a match
    blocked = -1;
    first = -1;
    positions_of(queue, positions);
    foreach (positions[k]) begin
      for (int j = positions[k]; j >= 0; j = entry_next[j]) begin
        if (((record ^ entry_record[j]) & entry_mask[j]) == '0) begin
          if (!section_allows(j, offered_ns)) begin
            blocked = j;
          end else begin
            known = 1'b0;
            foreach (reached[r]) begin
              known |= (reached[r] == entry_next[j]);
            end
            if (!known) begin
              reached.push_back(entry_next[j]);
            end
          end
        end
        if (entry_tag[j] == TAG_REQUIRED) begin
          if (first < 0 || j < first) begin
            first = j;
          end
          break;
        end
      end
    end

    if (reached.size() == 0) begin
      if (blocked >= 0) begin
        fail($sformatf("%s %h of section %0d was first offered at %.3f ns, after a core reset that must have flushed it",
                       where, record, entry_section[blocked], offered_ns));
      end else if (first >= 0) begin
        fail($sformatf("%s %h does not match the next required record %h under mask %h",
                       where, record, entry_record[first], entry_mask[first]));
      end else begin
        fail($sformatf("unexpected %s %h", where, record));
      end
      return;
    end

    // Keep the new positions
    reach_first[queue] = reached[0];
    foreach (reach_extra[k]) begin
      if (int'(reach_extra[k] >> 32) != queue) begin
        kept.push_back(reach_extra[k]);
      end
    end
    for (int r = 1; r < reached.size(); r++) begin
      kept.push_back({32'(queue), 32'(reached[r])});
    end
    reach_extra = kept;
    records_matched++;
  endfunction

  // Count the required records that the best reachable position still misses
  function automatic int missing_in(input int queue, input bit report);
    int best;
    int best_position;
    int count;
    int positions [$];
    best = -1;
    best_position = -1;
    positions_of(queue, positions);
    foreach (positions[k]) begin
      count = 0;
      for (int j = positions[k]; j >= 0; j = entry_next[j]) begin
        if (entry_tag[j] == TAG_REQUIRED) begin
          count++;
        end
      end
      if (best < 0 || count < best) begin
        best = count;
        best_position = positions[k];
      end
    end
    if (report && best > 0) begin
      for (int j = best_position; j >= 0; j = entry_next[j]) begin
        if (entry_tag[j] == TAG_REQUIRED) begin
          fail($sformatf("required %s never came: %h", queue == PIXELS ? "read-back" : $sformatf("hit of pixel %0d", queue),
                         entry_record[j]));
          break;
        end
      end
    end
    return best;
  endfunction

  // Collect records from the hit stream
  logic [63:0] word0 = '0;
  bit word0_taken = 1'b0;
  bit word_offered = 1'b0;
  real offered_ns = 0.0;
  real record_offered_ns = 0.0;

  always @(posedge clk_link) begin
    if (rst_link_n && hit_tvalid === 1'b1) begin
      if (!word_offered) begin
        offered_ns = now_ns();
      end
      word_offered = 1'b1;
      if (hit_tready) begin
        if (!word0_taken) begin
          word0 = hit_tdata;
          word0_taken = 1'b1;
          record_offered_ns = offered_ns;
        end else begin
          word0_taken = 1'b0;
          check_record({hit_tdata, word0}, record_offered_ns);
        end
        word_offered = 1'b0;
      end
    end else begin
      word_offered = 1'b0;
    end
  end

  // Drop a record that the link reset split
  always @(negedge rst_link_n) begin
    if (word0_taken) begin
      records_split++;
      note($sformatf("link reset split a record after word 0 %h", word0));
    end
    word0_taken = 1'b0;
    word_offered = 1'b0;
  end

  // Drive hit_tready: random stalls, long holds and the reset moment script
  always @(posedge clk_link) begin
    logic next_ready;
    next_ready = 1'b1;
    if (release_force > 0) begin
      release_force--;
    end else if (link_hold) begin
      next_ready = 1'b0;
    end else if (script_state == 1) begin
      // Let a record already half taken finish, then hold the next word 0
      next_ready = (hit_tvalid === 1'b1 && hit_tlast === 1'b1);
      if (rst_link_n && hit_tvalid === 1'b1 && hit_tlast === 1'b0 && !hit_tready) begin
        script_state = 2;
        script_edge = 0;
      end else begin
        script_wait++;
        if (script_wait > 4000) begin
          script_state = 0;
          script_timeout = 1'b1;
        end
      end
    end else if (script_state == 2) begin
      script_edge++;
      case (script_edge)
        1: next_ready = 1'b1;
        2: next_ready = 1'b0;
        3: next_ready = 1'b1;
        default: script_state = 0;
      endcase
    end else if (quiet_wait || drain_words < DRAIN_WORDS) begin
      link_low_left = 0;
    end else if (link_low_left > 0) begin
      next_ready = 1'b0;
      link_low_left--;
    end else if (link_low_percent > 0 && draw_percent(4, link_low_percent)) begin
      next_ready = 1'b0;
      link_low_left = draw_range(4, 1, link_low_max) - 1;
    end
    hit_tready <= next_ready;
  end

  // Accept a word in the first link cycle after the link reset ends
  always @(posedge rst_link_n) begin
    hit_tready = 1'b1;
    release_force = 4;
  end

  // Wait until every stream has reached sync point k
  task automatic wait_streams(input int k);
    while (sync_reached[0] <= k || sync_reached[1] <= k || sync_reached[2] <= k || sync_reached[3] <= k) begin
      @(sync_changed);
    end
  endtask

  // Wait until no record has left for a number of core cycles, with the
  // sink always ready so that a long random stall cannot pass for quiet
  task automatic wait_quiet(input longint cycles);
    longint start;
    longint left;
    wait (!link_hold);
    start = core_cycle;
    quiet_wait = 1'b1;
    left = cycles;
    while (left > 0) begin
      #(real'(left) * core_period_ns * 1ns);
      left = cycles - (core_cycle - ((last_record_cycle > start) ? last_record_cycle : start));
    end
    quiet_wait = 1'b0;
  endtask

  // Apply reset command number index at one of the moments of a record transfer
  task automatic apply_reset(input int index, input int k, input logic [31:0] argument);
    bit core;
    bit link;
    int length;
    int moment;
    real fraction;
    real slow_period_ns;
    string kind;

    core = argument[0];
    link = argument[1];
    length = int'(argument[31:8]);
    kind = core ? (link ? "both" : "core") : "link";
    if (!core && !link) begin
      fail($sformatf("reset %0d names no domain", index));
    end
    slow_period_ns = (core_period_ns > link_period_ns) ? core_period_ns : link_period_ns;
    if (real'(length) * core_period_ns < real'(MIN_RESET_SLOW_CYCLES) * slow_period_ns - 0.001) begin
      fail($sformatf("reset %0d lasts %0d core cycles, shorter than %0d cycles of the slower clock", index, length,
                     MIN_RESET_SLOW_CYCLES));
    end
    fraction = 0.1 + 0.8 * real'(draw(5) % 1000) / 1000.0;

    // Align to the chosen cycle of a record transfer
    moment = sweep_moments ? index % MOMENTS : 0;
    if (moment > 0) begin
      link_hold = 1'b0;
      script_wait = 0;
      script_timeout = 1'b0;
      script_edge = -1;
      script_state = 1;
      do begin
        @(posedge clk_link);
        #(fraction * link_period_ns * 1ns);
      end while (script_edge < moment - 1 && !script_timeout);
      if (script_timeout) begin
        note($sformatf("reset %0d: no record came to the link, so it is applied with the link idle", index));
        moment = 0;
      end
    end else begin
      @(posedge clk_link);
      #(fraction * link_period_ns * 1ns);
    end

    // Assert, let the streams go on, hold and release
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (link) begin
      rst_link_n = 1'b0;
    end
    reset_assert_ns.push_back(now_ns());
    reset_release_ns = now_ns() + real'(length) * core_period_ns;
    link_hold = 1'b0;
    reset_has_core.push_back(core);
    moments_seen[moment]++;
    note($sformatf("reset %0d (%s) asserted for %0d cycles at moment %0d", index, kind, length, moment));
    sync_granted = k + 1;
    -> sync_changed;
    #(real'(length) * core_period_ns * 1ns);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    note($sformatf("reset %0d released", index));
  endtask

  // Hold hit_tready low until a port has waited for FIFO_FULL_CYCLES, which
  // shows the hit FIFO full and issue waiting, or until every stream waits
  // at a sync point
  task automatic fill_fifo();
    longint hold_start;
    bit full;
    bit idle;

    wait (records_seen >= 16 || run_done);
    if (run_done) return;
    link_hold = 1'b1;
    hold_start = core_cycle;
    note($sformatf("hit_tready held low after %0d records to fill the hit FIFO", records_seen));
    full = 1'b0;
    idle = 1'b0;
    while (!full && !idle && core_cycle - hold_start < 64'd200000) begin
      #(100.0 * core_period_ns * 1ns);
      for (int s = 0; s < 4; s++) begin
        full |= stream_stalled[s] && stream_stall_start[s] >= hold_start
                && core_cycle - stream_stall_start[s] >= FIFO_FULL_CYCLES;
      end
      idle = sync_reached[0] > sync_granted && sync_reached[1] > sync_granted && sync_reached[2] > sync_granted
             && sync_reached[3] > sync_granted;
    end
    link_hold = 1'b0;
    fifo_filled = full;
    if (full) begin
      note($sformatf("hit_tready released after %0d core cycles, with the event ports stalled behind a full hit FIFO",
                     core_cycle - hold_start));
    end else begin
      note($sformatf("hit_tready released after %0d core cycles, before the hit FIFO filled", core_cycle - hold_start));
    end
  endtask

  function automatic bit has_full_section();
    foreach (segment_reads[g]) begin
      if (segment_reads[g] > FIFO_RECORDS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Hold hit_tready low through a section with more read requests than the
  // hit FIFO holds, until every event port has stalled behind it
  task automatic hold_full_fifo(input int segment);
    longint hold_start;
    bit full;
    int pending;

    hold_start = core_cycle;
    note($sformatf("hit_tready held low for section %0d with %0d read requests", segment, segment_reads[segment]));
    full = 1'b0;
    while (!full && core_cycle - hold_start < FIFO_FULL_LIMIT) begin
      #(100.0 * core_period_ns * 1ns);
      full = 1'b1;
      for (int s = 0; s < 4; s++) begin
        full &= stream_stalled[s] && stream_stall_start[s] >= hold_start
                && core_cycle - stream_stall_start[s] >= FIFO_FULL_CYCLES;
      end
    end
    pending = reads_accepted - readbacks_seen;
    drain_words = 0;
    drain_cycles = 0;
    link_hold = 1'b0;
    fifo_filled = full;
    if (!full) begin
      fail($sformatf("ports %b were not all stalled for %0d cycles after %0d cycles of a held hit_tready",
                     stream_stalled, FIFO_FULL_CYCLES, FIFO_FULL_LIMIT));
    end else if (pending < FIFO_RECORDS) begin
      fail($sformatf("every port stalled with only %0d read-backs in the block, fewer than the %0d records of the FIFO",
                     pending, FIFO_RECORDS));
    end else begin
      note($sformatf("hit_tready released after %0d core cycles, with every port stalled and %0d read-backs in the block",
                     core_cycle - hold_start, pending));
    end

    // Check that the stored records leave at one word a link cycle
    wait (drain_words >= DRAIN_WORDS);
    note($sformatf("hit FIFO drained %0d words in %0d link cycles", drain_words, drain_cycles));
    if (real'(drain_words) < DRAIN_RATE * real'(drain_cycles)) begin
      fail($sformatf("the full hit FIFO drained %0d words in %0d link cycles, below %.2f a cycle", drain_words,
                     drain_cycles, DRAIN_RATE));
    end
  endtask

  // Count the words of the drain from the first one sent
  always @(posedge clk_link) begin
    if (drain_words < DRAIN_WORDS && (drain_words > 0 || (hit_tvalid && hit_tready))) begin
      drain_cycles++;
      if (hit_tvalid && hit_tready) begin
        drain_words++;
      end
    end
  end

  // Final checks and summary
  function automatic void finish_run();
    int missing;
    real rate;

    run_done = 1'b1;
    missing = 0;
    for (int q = 0; q <= PIXELS; q++) begin
      missing += missing_in(q, missing < 5);
    end
    if (missing > 5) begin
      fail($sformatf("%0d required records never came in all", missing));
    end

    $display("summary: test %s, seed %0d, clk_core %.3f ns, %.3f us simulated", test_name, seed, core_period_ns,
             now_ns() / 1000.0);
    $display("summary: words accepted %0d %0d %0d %0d, reset words %0d", accepted[0], accepted[1], accepted[2],
             accepted[3], reset_words_accepted);
    $display("summary: %0d records (%0d hits, %0d late, %0d read-backs), required %0d of %0d, optional %0d of %0d",
             records_seen, hits_seen, late_hits_seen, readbacks_seen, required_total - missing, required_total,
             records_matched - (required_total - missing), optional_total);
    $display("summary: %0d resets at moments %0d %0d %0d %0d %0d %0d, %0d records split by a link reset",
             reset_assert_ns.size(), moments_seen[0], moments_seen[1], moments_seen[2], moments_seen[3],
             moments_seen[4], moments_seen[5], records_split);
    $display("summary: %0d core and %0d link cycles checked at the ports", u_checks.core_checked,
             u_checks.link_checked);
    u_macro_checks.finish();

    $display("summary: longest port stall %0d core cycles on stream %0d", longest_stall, longest_stall_stream);
    $display("summary: word %h of stream %0d waited %0d core cycles and was accepted %0d ticks behind the time base",
             deepest_word, deepest_stream, deepest_wait, deepest_behind);
    if (fifo_holds || fifo_full_run) begin
      if (fifo_filled) begin
        $display("summary: hit FIFO filled under the hold");
      end else begin
        $display("summary: hit FIFO did not fill under the hold");
      end
    end
    if (backlog_run && deepest_behind < HELD_TICKS) begin
      fail($sformatf("no word waited at its port until it was %0d ticks behind the time base (at most %0d)",
                     HELD_TICKS, deepest_behind));
    end

    if (measure_rate && measure_segment >= 0) begin
      if (measure_end_ns <= measure_start_ns) begin
        fail("the rate window was never closed");
      end else begin
        rate = real'(segment_resets[measure_segment] - measure_first) * 1000.0 / (measure_end_ns - measure_start_ns);
        $display("rate: %0d reset words from %.3f to %.3f ns, %.4f per us, %.1f%% of one every two cycles",
                 segment_resets[measure_segment] - measure_first, measure_start_ns, measure_end_ns, rate,
                 100.0 * rate * 2.0 * core_period_ns / 1000.0);
        if (print_figure) begin
          $display("FIGURE events_per_us %.4f", rate);
        end
      end
    end

    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("bench failed with %0d failures", fail_count);
      $finish;
    end
  endfunction

  // Main sequence
  initial begin : main
    string stim_path;
    string expect_path;
    real limit_ns;
    logic [35:0] command;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0);
    for (int c = 0; c < 6; c++) begin
      random_state[c] = seed_state(seed, c);
    end

    note($sformatf("test %s, seed %0d, clk_core %.3f ns, clk_link %.3f ns", test_name, seed, core_period_ns,
                   link_period_ns));
    configure_run();

    // Start both clocks
    fork
      begin : core_clock
        int high_ps;
        high_ps = core_period_ps / 2;
        forever begin
          #(real'(core_period_ps - high_ps) * 1ps);
          clk_core = 1'b1;
          #(real'(high_ps) * 1ps);
          clk_core = 1'b0;
        end
      end
      begin : link_clock
        #(link_phase_ns * 1ns);
        forever begin
          clk_link = 1'b1;
          #(link_period_ns * 0.5ns);
          clk_link = 1'b0;
          #(link_period_ns * 0.5ns);
        end
      end
    join_none

    // Load the case
    stim_path = {"tests/cases/", test_name, "/stim.hex"};
    expect_path = {"tests/cases/", test_name, "/expect.hex"};
    if (!file_exists(stim_path) || !file_exists(expect_path)) begin
      fail($sformatf("missing %s or %s", stim_path, expect_path));
      finish_run();
    end
    load_stimulus(stim_path);
    load_expected(expect_path);
    for (int q = 0; q <= PIXELS; q++) begin
      reach_first[q] = queue_first[q];
    end
    if (breaks_total != reset_commands) begin
      fail($sformatf("%0d section breaks expected against %0d resets in the stimulus", breaks_total, reset_commands));
    end
    if (measure_rate) begin
      choose_measure_window();
    end
    if (fifo_full_run && !has_full_section()) begin
      fail($sformatf("no section of %s has more than %0d read requests", stim_path, FIFO_RECORDS));
    end
    if (fail_count > 0) begin
      finish_run();
    end
    note($sformatf("stimulus: %0d commands, words %0d %0d %0d %0d, %0d resets, %0d sync points", stim_count,
                   stream_sends[0], stream_sends[1], stream_sends[2], stream_sends[3], reset_commands,
                   sync_command.size()));
    note($sformatf("expected: %0d required and %0d optional records, %0d section breaks", required_total,
                   optional_total, breaks_total));

    // Bound the run by the case's own length
    limit_ns = (200000.0 + 200.0 * real'(stream_sends[0] + stream_sends[1] + stream_sends[2] + stream_sends[3])
                + real'(gap_total) + real'(barrier_total) + 2000.0 * real'(sync_command.size())) * core_period_ns
               + 2.0 * real'(reset_total) * core_period_ns;
    if (fifo_holds) begin
      limit_ns += 200000.0 * core_period_ns;
    end
    if (fifo_full_run) begin
      limit_ns += real'(FIFO_FULL_LIMIT) * core_period_ns;
    end
    fork
      begin : watchdog
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: run still going after %.1f us", limit_ns / 1000.0));
        finish_run();
      end
    join_none

    // Start the drivers with both resets asserted from time zero
    drivers_running = 1'b1;
    if (fifo_holds) begin
      fork
        fill_fifo();
      join_none
    end
    note("initial reset");
    #(real'(MIN_RESET_SLOW_CYCLES + 4) * link_period_ns * 1ns);
    rst_link_n = 1'b1;
    #(3.3ns);
    rst_core_n = 1'b1;
    note("initial reset released");

    // Walk the sync points
    for (int k = 0; k < sync_command.size(); k++) begin
      command = sync_command[k];

      // Keep the records of a section that ends in a reset in the block, so
      // that the reset meets them in the FIFO and the link output
      if (sweep_moments && command[35:32] == CMD_RESET) begin
        link_hold = 1'b1;
      end
      wait_streams(k);
      note($sformatf("sync point %0d: every earlier word accepted (%0d %0d %0d %0d)", k, accepted[0], accepted[1],
                     accepted[2], accepted[3]));
      case (command[35:32])
        CMD_BARRIER: begin
          wait_quiet(command[31:0]);
          note($sformatf("barrier %0d: quiet for %0d cycles, %0d records so far", k, command[31:0], records_seen));
          if (fifo_full_run && segment_reads[k + 1] > FIFO_RECORDS) begin
            link_hold = 1'b1;
            fork
              hold_full_fifo(k + 1);
            join_none
          end
          sync_granted = k + 1;
          -> sync_changed;
        end
        CMD_RESET: begin
          apply_reset(reset_assert_ns.size(), k, command[31:0]);
        end
        default: begin
          wait_quiet(command[31:0]);
          note($sformatf("end: quiet for %0d cycles", command[31:0]));
          finish_run();
        end
      endcase
    end
  end

endmodule
