// Reorder window against release 1.0.1, in lockstep
module reorder_lockstep;

  localparam int CYCLES_DEFAULT = 400000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [3:0]       event_valid = '0;
  logic [3:0]       event_sync = '0;
  logic [3:0][35:0] event_time = '0;
  logic [3:0][8:0]  event_pixel = '0;
  logic [3:0]       stream_enable = 4'hf;
  logic [15:0]      skew_limit = 16'd64;
  logic             ord_ready = 1'b1;
  logic             differ;

  equiv_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_valid   (event_valid),
    .event_sync    (event_sync),
    .event_time    (event_time),
    .event_pixel   (event_pixel),
    .stream_enable (stream_enable),
    .skew_limit    (skew_limit),
    .ord_ready     (ord_ready),
    .differ        (differ)
  );

  always #5 clk = ~clk;

  int unsigned cycles;
  int unsigned seed;
  int unsigned releases;
  int unsigned late_events;
  int unsigned full_cycles;
  int unsigned partial_releases;
  int unsigned head_inserts;
  int unsigned resets;
  int unsigned mismatches;
  logic [35:0] base;
  int unsigned spread;
  int unsigned valid_percent;
  int unsigned ready_percent;

  // Pick a new traffic phase: spread of times, load, output stalls, limits
  task automatic new_phase();
    spread = 1 << ($urandom % 13);
    valid_percent = ($urandom % 2 == 0) ? 1 + $urandom % 10 : 10 + $urandom % 91;
    ready_percent = 5 + $urandom % 96;
    skew_limit = 16'(1 << ($urandom % 16));
    stream_enable = ($urandom % 4 == 0) ? 4'($urandom) : 4'hf;
    if ($urandom % 8 == 0) begin
      base = 36'hf_ffff_ffff - 36'($urandom % 20000);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = CYCLES_DEFAULT;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    base = 36'($urandom);
    new_phase();
    $display("lockstep: reorder window, %0d cycles, seed %0d", cycles, seed);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    // Drive on the falling edge, away from the registers' edge
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Advance the time base one tick every fourth cycle
      if (cycle % 4 == 0) base <= base + 1;

      if ($urandom % 2000 == 0) new_phase();

      // Offer events near the time base, later streams lagging by up to
      // the phase's spread
      for (int stream = 0; stream < 4; stream++) begin
        event_valid[stream] <= ($urandom % 100) < valid_percent;
        event_sync[stream] <= ($urandom % 10) == 0;
        event_time[stream] <= base - 36'($urandom % spread) + 36'($urandom % 3);
        event_pixel[stream] <= 9'($urandom);
      end
      ord_ready <= ($urandom % 100) < ready_percent;

      // Reset now and then, for one to three cycles, and sometimes start
      // the times again at the skew limit, where the first threshold is zero
      if ($urandom % 5000 == 0) begin
        rst_n <= 1'b0;
        resets++;
        if ($urandom % 2 == 0) begin
          base <= 36'(skew_limit);
          spread = 1;
        end
        repeat (1 + $urandom % 3) @(negedge clk);
        rst_n <= 1'b1;
      end
    end

    $display("lockstep: %0d releases, %0d of them from a window not full, %0d late, %0d cycles with a full window, %0d inserts at the head, %0d resets",
             releases, partial_releases, late_events, full_cycles, head_inserts, resets);
    if (mismatches != 0 || releases == 0 || partial_releases == 0 || full_cycles == 0 || head_inserts == 0
        || late_events == 0 || resets == 0) begin
      $display("lockstep: FAIL, %0d cycles with different outputs", mismatches);
      $fatal(1);
    end
    $display("lockstep: PASS, outputs equal in every cycle");
    $finish;
  end

  // Compare the outputs before each rising edge, once the inputs have
  // settled, and count what the run covered
  always @(negedge clk) begin
    #2;
    if (differ) begin
      if (mismatches < 5) begin
        $display("lockstep: outputs differ at %0t: grant %h %h, valid %b %b, time %h %h, pixel %h %h, late %b %b %b %b",
                 $time, u_pair.ref_event_grant, u_pair.new_event_grant, u_pair.ref_ord_valid,
                 u_pair.new_ord_valid, u_pair.ref_ord_time, u_pair.new_ord_time, u_pair.ref_ord_pixel,
                 u_pair.new_ord_pixel, u_pair.ref_ord_late, u_pair.new_ord_late, u_pair.ref_late_event,
                 u_pair.new_late_event);
      end
      mismatches++;
    end
    if (rst_n) begin
      releases += int'(u_pair.u_ref.release_head);
      late_events += int'(u_pair.u_ref.late_event_q);
      full_cycles += int'(u_pair.u_ref.entry_valid[30]);
      partial_releases += int'(u_pair.u_ref.release_head && !u_pair.u_ref.entry_valid[30]);
      head_inserts += int'(u_pair.u_ref.insert && !u_pair.u_ref.entry_ahead[0] && u_pair.u_ref.entry_valid[0]);
    end
  end

endmodule
