// Four-state reset check
`timescale 1ns/1ps

module qrec_xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real LINK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 3000;
  localparam int READ_CYCLES = 600;
  localparam int REPORTED = 3;

  // Register read of CHARGE and pixel read of pixel 5, with their records
  localparam logic [31:0] READ_CHARGE = 32'h4802_0000;
  localparam logic [31:0] READ_PIXEL = 32'h5805_0000;
  localparam logic [63:0] EXPECTED [4] = '{
    64'h4000_0000_0002_1000, 64'h0,
    64'h8000_0050_0040_0000, 64'h0
  };

  logic clk_core;
  logic clk_link;
  logic rst_core_n;
  logic rst_link_n;
  logic [31:0] ev0_data;
  logic ev0_valid;
  wire ev0_ready;
  wire ev1_ready;
  wire ev2_ready;
  wire ev3_ready;
  wire [63:0] hit_tdata;
  wire hit_tvalid;
  wire hit_tlast;
  wire [7:0] scan_out;

  qrec dut (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .ev0_data   (ev0_data),
    .ev0_valid  (ev0_valid),
    .ev0_ready  (ev0_ready),
    .ev1_data   (32'bx),
    .ev1_valid  (1'b0),
    .ev1_ready  (ev1_ready),
    .ev2_data   (32'bx),
    .ev2_valid  (1'b0),
    .ev2_ready  (ev2_ready),
    .ev3_data   (32'bx),
    .ev3_valid  (1'b0),
    .ev3_ready  (ev3_ready),
    .hit_tdata  (hit_tdata),
    .hit_tvalid (hit_tvalid),
    .hit_tlast  (hit_tlast),
    .hit_tready (1'b1),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'bx),
    .scan_out   (scan_out)
  );

  // Watch every macro port
  bind RM_IHPSG13_1P_512x64_c2_bm_bist qrec_xcheck_macro u_watch_a (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN),
    .enable      (A_MEN),
    .write       (A_WEN),
    .read        (A_REN),
    .address     (A_ADDR)
  );

  bind RM_IHPSG13_1P_512x32_c2_bm_bist qrec_xcheck_macro u_watch_a (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN),
    .enable      (A_MEN),
    .write       (A_WEN),
    .read        (A_REN),
    .address     (A_ADDR)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist qrec_xcheck_macro u_watch_a (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN),
    .enable      (A_MEN),
    .write       (A_WEN),
    .read        (A_REN),
    .address     (A_ADDR)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist qrec_xcheck_macro u_watch_b (
    .clk         (B_CLK),
    .bist_enable (B_BIST_EN),
    .enable      (B_MEN),
    .write       (B_WEN),
    .read        (B_REN),
    .address     (B_ADDR)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  // Checks
  logic in_reset = 1'b0;
  logic watching = 1'b0;
  int core_cycles = 0;
  int link_cycles = 0;
  int errors = 0;
  int errors_by_kind [string];
  int words = 0;

  // Count every error, and print the first few of each kind
  task automatic fail(string kind, string message);
    errors++;
    if (!errors_by_kind.exists(kind)) begin
      errors_by_kind[kind] = 0;
    end
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= REPORTED) begin
      $display("xcheck: %t: %s", $realtime, message);
    end
  endtask

  // Every ready is low in reset and known after it
  always @(negedge clk_core) begin
    if (in_reset && {ev3_ready, ev2_ready, ev1_ready, ev0_ready} !== 4'b0) begin
      fail("reset", $sformatf("ev_ready is %b in reset", {ev3_ready, ev2_ready, ev1_ready, ev0_ready}));
    end
    if (watching) begin
      core_cycles++;
      if ($isunknown({ev3_ready, ev2_ready, ev1_ready, ev0_ready})) begin
        fail("ready", $sformatf("ev_ready is %b, core cycle %0d after reset",
                                {ev3_ready, ev2_ready, ev1_ready, ev0_ready}, core_cycles));
      end
    end
  end

  // The hit stream's controls, and its data while valid
  always @(negedge clk_link) begin
    if (in_reset && hit_tvalid !== 1'b0) begin
      fail("reset", $sformatf("hit_tvalid is %b in reset", hit_tvalid));
    end
    if (watching) begin
      link_cycles++;
      if ($isunknown({hit_tvalid, hit_tlast})) begin
        fail("hit", $sformatf("hit_tvalid is %b and hit_tlast %b, link cycle %0d after reset",
                              hit_tvalid, hit_tlast, link_cycles));
      end else if (hit_tvalid) begin
        if ($isunknown(hit_tdata)) begin
          fail("data", $sformatf("hit_tdata is %h while valid, link cycle %0d after reset", hit_tdata, link_cycles));
        end else if (words >= 4) begin
          fail("record", $sformatf("unexpected word %h", hit_tdata));
        end else if (hit_tdata !== EXPECTED[words] || hit_tlast !== words[0]) begin
          fail("record", $sformatf("word %0d is %h with hit_tlast %b, expected %h",
                                   words, hit_tdata, hit_tlast, EXPECTED[words]));
        end
        words++;
      end
    end
  end

  // Send one word on stream 0 and wait until it is taken
  task automatic send(logic [31:0] word);
    int waited;
    logic taken;
    ev0_data = word;
    ev0_valid = 1'b1;
    waited = 0;
    do begin
      taken = ev0_ready === 1'b1;
      @(negedge clk_core);
      waited++;
    end while (!taken && waited < READ_CYCLES);
    if (!taken) begin
      fail("stream", $sformatf("stream 0 did not take %h", word));
    end
    ev0_data = 32'bx;
    ev0_valid = 1'b0;
  endtask

  initial begin
    ev0_data = 32'bx;
    ev0_valid = 1'b0;

    // Apply both resets from the unknown start for the minimum length
    $timeformat(-9, 3, " ns", 12);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    $display("xcheck: both resets low for %0d clk_link cycles", RESET_CYCLES);

    // Check the readies and hit_tvalid ahead of the first clock edge, since they fall at once
    #1;
    if ({ev3_ready, ev2_ready, ev1_ready, ev0_ready, hit_tvalid} !== 5'b0) begin
      fail("reset", $sformatf("ev_ready is %b and hit_tvalid %b before the first clock edge",
                              {ev3_ready, ev2_ready, ev1_ready, ev0_ready}, hit_tvalid));
    end
    @(posedge clk_link);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk_link);
    @(negedge clk_link);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    in_reset = 1'b0;
    watching = 1'b1;

    // Watch the idle block
    repeat (IDLE_CYCLES) @(negedge clk_core);
    $display("xcheck: %0d clk_core and %0d clk_link cycles idle after reset, %0d errors", core_cycles, link_cycles,
             errors);
    if ({ev3_ready, ev2_ready, ev1_ready, ev0_ready} !== 4'b1111) begin
      fail("stream", "a stream is not ready after the init sweep");
    end

    // Read a register and a pixel, so that records cross the hit FIFO
    send(READ_CHARGE);
    send(READ_PIXEL);
    repeat (READ_CYCLES) @(negedge clk_core);
    $display("xcheck: %0d hit words after two reads, %0d clk_core cycles in all", words, core_cycles);
    if (words != 4) begin
      fail("record", $sformatf("%0d hit words, expected 4", words));
    end

    foreach (errors_by_kind[kind]) begin
      $display("xcheck: %0d errors of kind %s", errors_by_kind[kind], kind);
    end
    if (errors > 0) begin
      $fatal(1, "xcheck: FAIL, %0d errors", errors);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
