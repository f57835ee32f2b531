// Macro access checks
module qrec_macro_checks
  import qrec_tb_pkg::*;
  import qrec_macro_pkg::*;
(
  input logic             clk_core,
  input logic             clk_link,
  input logic             rst_core_n,
  input logic             rst_link_n,
  input logic [3:0][31:0] ev_data,
  input logic [3:0]       ev_valid,
  input logic [3:0]       ev_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  // The init sweep's first write reaches the pins at this rising edge after
  // rst_core_n is released: two edges of the reset synchronizer, one to load
  // the pin registers, one to write
  localparam int SWEEP_START_EDGE = 4;

  // Record write and side reads after the record read, in edges
  localparam int SIDE_READ_DELAY = 4;
  localparam int WRITE_DELAY     = 15;
  localparam int HISTORY         = 16;

  typedef enum int {
    STATE_RESET,
    STATE_SWEEP,
    STATE_RUN
  } state_t;

  // Core side state
  longint core_edges = 0;
  logic   core_reset_sample = 1'b0;
  bit     reset_cleared = 1'b0;
  int     edges_since_release = 0;
  state_t state = STATE_RESET;
  int     sweep_index = 0;
  longint run_edge = 0;
  bit          read_seen [4][HISTORY];
  logic [8:0]  read_address [4][HISTORY];

  // Words accepted at the ports since the last core reset, by pixel
  int reset_words [4][512];
  int pixel_reads [4][512];
  int threshold_writes [4][512];

  // Hit FIFO write port
  bit         word0_pending = 1'b0;
  logic [8:0] word0_address = '0;
  int         last_record = -1;

  // Hit FIFO read port
  longint     link_edges = 0;
  logic       link_reset_sample = 1'b0;
  bit         core_reset_between = 1'b1;
  int         last_read = -1;

  // Counts for the summary
  longint edges_checked = 0;
  int     sweeps = 0;
  longint record_reads = 0;
  longint record_writes = 0;
  longint side_reads = 0;
  longint threshold_seen = 0;
  longint pixel_reads_seen = 0;
  longint fifo_writes = 0;
  longint fifo_reads = 0;
  bit     placement_checked = 1'b0;

  always @(negedge clk_core) begin
    core_reset_sample = rst_core_n;
  end

  always @(negedge clk_link) begin
    link_reset_sample = rst_link_n;
    if (!rst_core_n) begin
      core_reset_between = 1'b1;
    end
  end

  // Check that all 14 macros were found
  function automatic void check_placement();
    int count;
    placement_checked = 1'b1;
    foreach (unplaced[i]) begin
      fail($sformatf("macro checks: no slot for %s", unplaced[i]));
    end
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (placed[s]) begin
        count++;
      end else begin
        fail($sformatf("macro checks: %s not found", slot_name(s)));
      end
    end
    note($sformatf("macro checks: %0d macro ports found, 12 bank macros and 2 hit FIFO macros", count));
  endfunction

  // Count a word accepted at an event port by the pixel that it names
  function automatic void count_word(input int stream, input logic [31:0] word);
    int bank;
    int pixel;
    if (word[31:29] == 3'd0) begin
      reset_words[stream][word[28:20]]++;
    end else if (stream == 0 && word[31:29] == 3'd2) begin
      bank = int'(word[26:25]);
      pixel = int'(word[24:16]);
      if (word[28:27] == 2'd2) begin
        threshold_writes[bank][pixel]++;
      end else if (word[28:27] == 2'd3) begin
        pixel_reads[bank][pixel]++;
      end
    end
  endfunction

  function automatic void clear_core();
    state = STATE_RESET;
    edges_since_release = 0;
    word0_pending = 1'b0;
    last_record = -1;
    if (!reset_cleared) begin
      reset_cleared = 1'b1;
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 512; p++) begin
          reset_words[b][p] = 0;
          pixel_reads[b][p] = 0;
          threshold_writes[b][p] = 0;
        end
      end
    end
  endfunction

  // Every bank macro written at the sweep address with the sweep's word
  function automatic void check_sweep(input int index);
    for (int s = 0; s < 12; s++) begin
      if (enable[s] !== 1'b1 || write[s] !== 1'b1 || read[s] !== 1'b0 || address[s] !== 9'(index)) begin
        fail($sformatf("macro checks: %s pins en %b we %b re %b address %h in sweep step %0d", slot_name(s),
                       enable[s], write[s], read[s], address[s], index));
      end else if (s < 4 && (mask[s] !== '1 || data[s] !== '0)) begin
        fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s], mask[s], index));
      end else if (s >= 4 && s < 8 && (mask[s][31:0] !== 32'h0fff_ffff || data[s][31:28] !== 4'd0
                                       || data[s][15:0] !== 16'd0)) begin
        fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s][31:0],
                       mask[s][31:0], index));
      end else if (s >= 8 && (mask[s][31:0] !== '1 || data[s][31:0] !== '0)) begin
        fail($sformatf("macro checks: %s sweep word %h mask %h at %0d", slot_name(s), data[s][31:0],
                       mask[s][31:0], index));
      end
    end
  endfunction

  // One bank in one edge of operation
  function automatic void check_bank(input int bank, input longint edge_index);
    int record;
    int baseline;
    int pulse;
    int now;
    int side_slot;
    int write_slot;
    bit read_phase;
    bit record_read;
    bit record_write;
    bit baseline_read;
    bit baseline_write;
    bit pulse_read;
    bit pulse_write;
    bit side_expected;
    bit write_expected;
    logic [8:0] write_pixel;

    record = bank;
    baseline = 4 + bank;
    pulse = 8 + bank;
    read_phase = (edge_index % 2) == 0;
    now = int'(edge_index % HISTORY);
    side_slot = int'((edge_index + HISTORY - SIDE_READ_DELAY) % HISTORY);
    write_slot = int'((edge_index + HISTORY - WRITE_DELAY) % HISTORY);
    side_expected = edge_index >= SIDE_READ_DELAY && read_seen[bank][side_slot];
    write_expected = edge_index >= WRITE_DELAY && read_seen[bank][write_slot];
    write_pixel = read_address[bank][write_slot];

    // Pins known whenever they matter
    for (int s = bank; s < 12; s += 4) begin
      if ($isunknown(enable[s]) || (enable[s] && ($isunknown(write[s]) || $isunknown(address[s])))) begin
        fail($sformatf("macro checks: %s pins unknown (en %b we %b address %h)", slot_name(s), enable[s],
                       write[s], address[s]));
        return;
      end
      if (enable[s] && read[s] !== !write[s]) begin
        fail($sformatf("macro checks: %s read pin %b with write pin %b", slot_name(s), read[s], write[s]));
      end
    end

    record_read = enable[record] && !write[record];
    record_write = enable[record] && write[record];
    baseline_read = enable[baseline] && !write[baseline];
    baseline_write = enable[baseline] && write[baseline];
    pulse_read = enable[pulse] && !write[pulse];
    pulse_write = enable[pulse] && write[pulse];

    // Record reads on read edges, one for each accepted word that asks for one
    read_seen[bank][now] = record_read;
    read_address[bank][now] = address[record];
    if (record_read) begin
      record_reads++;
      if (!read_phase) begin
        fail($sformatf("macro checks: %s read at %h on a write edge", slot_name(record), address[record]));
      end else if (reset_words[bank][address[record]] + pixel_reads[bank][address[record]] == 0) begin
        fail($sformatf("macro checks: %s read at %h, but no reset word or pixel read for pixel %0d is waiting",
                       slot_name(record), address[record], bank * 512 + int'(address[record])));
      end
    end

    // Record writes 15 edges after the read of a reset word
    if (record_write) begin
      record_writes++;
      if (read_phase) begin
        fail($sformatf("macro checks: %s written at %h on a read edge", slot_name(record), address[record]));
      end else if (!write_expected || write_pixel !== address[record]) begin
        fail($sformatf("macro checks: %s written at %h without a read of that address %0d edges before",
                       slot_name(record), address[record], WRITE_DELAY));
      end else if (reset_words[bank][address[record]] == 0) begin
        fail($sformatf("macro checks: %s written at %h, but no reset word for pixel %0d is waiting",
                       slot_name(record), address[record], bank * 512 + int'(address[record])));
      end else begin
        reset_words[bank][address[record]]--;
      end
      if (mask[record] !== '1) begin
        fail($sformatf("macro checks: %s write mask %h", slot_name(record), mask[record]));
      end
    end else if (write_expected) begin
      if (pixel_reads[bank][write_pixel] == 0) begin
        fail($sformatf("macro checks: %s read at %h was not written back, but no pixel read for pixel %0d is waiting",
                       slot_name(record), write_pixel, bank * 512 + int'(write_pixel)));
      end else begin
        pixel_reads[bank][write_pixel]--;
        pixel_reads_seen++;
      end
    end

    // Baseline and pulse reads together, 4 edges after the record read
    if (baseline_read != pulse_read || (baseline_read && address[baseline] !== address[pulse])) begin
      fail($sformatf("macro checks: %s read %b at %h against %s read %b at %h", slot_name(baseline), baseline_read,
                     address[baseline], slot_name(pulse), pulse_read, address[pulse]));
    end
    if (baseline_read) begin
      side_reads++;
      if (!side_expected || read_address[bank][side_slot] !== address[baseline]) begin
        fail($sformatf("macro checks: %s read at %h without a record read of that address %0d edges before",
                       slot_name(baseline), address[baseline], SIDE_READ_DELAY));
      end
    end else if (side_expected) begin
      fail($sformatf("macro checks: %s read at %h, but baseline and pulse were not read %0d edges later",
                     slot_name(record), read_address[bank][side_slot], SIDE_READ_DELAY));
    end

    // Pulse writes only beside a record write
    if (pulse_write) begin
      if (!record_write || address[pulse] !== address[record]) begin
        fail($sformatf("macro checks: %s written at %h without a record write there", slot_name(pulse),
                       address[pulse]));
      end
      if (mask[pulse][15:0] !== 16'hffff || !(mask[pulse][31:16] inside {16'h0000, 16'hffff})) begin
        fail($sformatf("macro checks: %s write mask %h", slot_name(pulse), mask[pulse][31:0]));
      end
    end

    // Baseline writes beside a record write, or alone for a threshold write
    if (baseline_write) begin
      if (record_write) begin
        if (address[baseline] !== address[record] || mask[baseline][31:0] !== 32'h0000_ffff) begin
          fail($sformatf("macro checks: %s written at %h mask %h beside a record write at %h",
                         slot_name(baseline), address[baseline], mask[baseline][31:0], address[record]));
        end
      end else if (read_phase || mask[baseline][31:0] !== 32'h0fff_0000) begin
        fail($sformatf("macro checks: %s written at %h mask %h alone, on a %s edge", slot_name(baseline),
                       address[baseline], mask[baseline][31:0], read_phase ? "read" : "write"));
      end else if (threshold_writes[bank][address[baseline]] == 0) begin
        fail($sformatf("macro checks: %s threshold written at %h, but no threshold write for pixel %0d is waiting",
                       slot_name(baseline), address[baseline], bank * 512 + int'(address[baseline])));
      end else begin
        threshold_writes[bank][address[baseline]]--;
        threshold_seen++;
      end
    end

    // Spare bits tied low
    if (enable[baseline] && (mask[baseline][31:28] !== 4'd0 || data[baseline][31:28] !== 4'd0)) begin
      fail($sformatf("macro checks: %s spare bits mask %h data %h", slot_name(baseline), mask[baseline][31:28],
                     data[baseline][31:28]));
    end
  endfunction

  // Hit FIFO write port: both macros alike, word 0 and word 1 of one record
  // on consecutive edges, records in order or from 0 again
  function automatic void check_fifo_write();
    int low;
    int high;
    int record_index;
    low = FIFO_WRITE;
    high = FIFO_WRITE + 1;
    if ($isunknown(enable[low]) || enable[low] !== enable[high]
        || (enable[low] && (write[low] !== write[high] || address[low] !== address[high]))) begin
      fail($sformatf("macro checks: hit FIFO write ports differ (en %b %b, address %h %h)", enable[low],
                     enable[high], address[low], address[high]));
      return;
    end
    if (enable[low] && (write[low] !== 1'b1 || read[low] !== 1'b0 || $isunknown(address[low]))) begin
      fail($sformatf("macro checks: hit FIFO write port enabled with we %b re %b address %h", write[low],
                     read[low], address[low]));
      return;
    end
    if (word0_pending) begin
      word0_pending = 1'b0;
      if (!enable[low] || address[low] !== word0_address + 9'd1) begin
        fail($sformatf("macro checks: hit FIFO word 0 at %h not followed by word 1", word0_address));
      end
      return;
    end
    if (!enable[low]) begin
      return;
    end
    fifo_writes++;
    if (address[low][0]) begin
      fail($sformatf("macro checks: hit FIFO word 1 written at %h without its word 0", address[low]));
      return;
    end
    record_index = int'(address[low][8:1]);
    if (last_record >= 0 && record_index != (last_record + 1) % 256 && record_index != 0) begin
      fail($sformatf("macro checks: hit FIFO record %0d written after record %0d", record_index, last_record));
    end
    last_record = record_index;
    word0_pending = 1'b1;
    word0_address = address[low];
  endfunction

  function automatic void check_core_edge();
    if (!placement_checked) begin
      check_placement();
    end
    edges_checked++;

    // BIST port unused
    for (int s = 0; s < SLOTS; s++) begin
      if (test[s] !== 1'b0) begin
        fail($sformatf("macro checks: %s BIST enable %b", slot_name(s), test[s]));
      end
    end

    // Idle in reset
    if (!core_reset_sample || !rst_core_n) begin
      if (!core_reset_sample) begin
        for (int s = 0; s < FIFO_READ; s++) begin
          if (enable[s] !== 1'b0) begin
            fail($sformatf("macro checks: %s enable %b while rst_core_n is asserted", slot_name(s), enable[s]));
          end
        end
      end
      clear_core();

      // Count this edge when the release came after the last sample
      if (rst_core_n) begin
        edges_since_release = 1;
      end
      return;
    end
    reset_cleared = 1'b0;
    edges_since_release++;

    check_fifo_write();

    case (state)
      STATE_RESET: begin
        if (enable[0] === 1'b1 || edges_since_release >= SWEEP_START_EDGE) begin
          if (edges_since_release != SWEEP_START_EDGE) begin
            fail($sformatf("macro checks: init sweep starts at edge %0d after the core reset, not %0d",
                           edges_since_release, SWEEP_START_EDGE));
          end
          check_sweep(0);
          state = STATE_SWEEP;
          sweep_index = 1;
        end else begin
          for (int s = 0; s < 12; s++) begin
            if (enable[s] !== 1'b0) begin
              fail($sformatf("macro checks: %s enable %b before the init sweep", slot_name(s), enable[s]));
            end
          end
        end
      end
      STATE_SWEEP: begin
        check_sweep(sweep_index);
        sweep_index++;
        if (sweep_index == SWEEP_CYCLES) begin
          state = STATE_RUN;
          run_edge = 0;
          sweeps++;
          for (int b = 0; b < 4; b++) begin
            for (int h = 0; h < HISTORY; h++) begin
              read_seen[b][h] = 1'b0;
            end
          end
          note($sformatf("macro checks: init sweep %0d written on the 12 bank macros", sweeps));
        end
      end
      default: begin
        for (int b = 0; b < 4; b++) begin
          check_bank(b, run_edge);
        end
        run_edge++;
      end
    endcase
  endfunction

  // Count accepted words and check the core side at every rising edge
  always @(posedge clk_core) begin
    core_edges++;
    if (rst_core_n) begin
      for (int s = 0; s < 4; s++) begin
        if (ev_valid[s] && ev_ready[s]) begin
          count_word(s, ev_data[s]);
        end
      end
    end

    // Pins are first sampled before the second edge
    if (core_edges > 1) begin
      check_core_edge();
    end
  end

  // Hit FIFO read port: both macros alike, addresses in order, or from 0
  // again after a core reset
  always @(posedge clk_link) begin
    int low;
    int high;
    low = FIFO_READ;
    high = FIFO_READ + 1;
    link_edges++;
    if (link_edges > 1) begin
      if ($isunknown(enable[low]) || enable[low] !== enable[high]
          || (enable[low] && address[low] !== address[high])) begin
        fail($sformatf("macro checks: hit FIFO read ports differ (en %b %b, address %h %h)", enable[low],
                       enable[high], address[low], address[high]));
      end else if (!link_reset_sample) begin
        if (enable[low] !== 1'b0) begin
          fail("macro checks: hit FIFO read port enabled while rst_link_n is asserted");
        end
        last_read = -1;
      end else if (enable[low]) begin
        fifo_reads++;
        if (read[low] !== 1'b1 || write[low] !== 1'b0 || $isunknown(address[low])) begin
          fail($sformatf("macro checks: hit FIFO read port enabled with re %b we %b address %h", read[low],
                         write[low], address[low]));
        end else if (last_read >= 0 && int'(address[low]) != (last_read + 1) % 512
                     && !(address[low] == 9'd0 && core_reset_between)) begin
          fail($sformatf("macro checks: hit FIFO read at %h after a read at %h", address[low], 9'(last_read)));
        end
        last_read = int'(address[low]);
        core_reset_between = 1'b0;
      end
    end
  end

  // Summary, and a failure if the rule was never exercised
  function automatic void finish();
    $display("summary: macro pins checked on %0d core edges: %0d init sweeps, %0d record reads, %0d record writes, %0d side reads, %0d threshold writes, %0d pixel reads, %0d FIFO records, %0d FIFO word reads",
             edges_checked, sweeps, record_reads, record_writes, side_reads, threshold_seen, pixel_reads_seen,
             fifo_writes, fifo_reads);
    if (!placement_checked || sweeps == 0 || record_reads == 0 || record_writes == 0 || fifo_writes == 0
        || fifo_reads == 0) begin
      fail("macro checks: the access rule was not exercised");
    end
  endfunction

endmodule
