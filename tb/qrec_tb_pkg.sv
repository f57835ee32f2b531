// Testbench definitions
package qrec_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Stimulus commands
  localparam logic [3:0] CMD_SEND    = 4'd0;
  localparam logic [3:0] CMD_GAP     = 4'd1;
  localparam logic [3:0] CMD_BARRIER = 4'd2;
  localparam logic [3:0] CMD_RESET   = 4'd3;
  localparam logic [3:0] CMD_END     = 4'd4;

  // Stream item that stands for a barrier, reset or end in a stream's own list
  localparam logic [3:0] ITEM_SYNC = 4'd15;

  // Expected-record tags
  localparam logic [7:0] TAG_REQUIRED = 8'd0;
  localparam logic [7:0] TAG_OPTIONAL = 8'd1;
  localparam logic [7:0] TAG_BREAK    = 8'd2;

  // Record kinds
  localparam logic [1:0] KIND_HIT        = 2'd0;
  localparam logic [1:0] KIND_READ_REG   = 2'd1;
  localparam logic [1:0] KIND_READ_PIXEL = 2'd2;

  // Fixed figures of the block
  localparam int SWEEP_CYCLES = 512;
  localparam int PIXELS       = 2048;
  localparam int MIN_RESET_SLOW_CYCLES = 16;
  localparam int FIFO_RECORDS = 256;

  // Failure count
  int fail_count = 0;
  int fail_limit = 20;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void note(input string message);
    $display("[%12.3f ns] %s", now_ns(), message);
  endfunction

  // Stop at the failure limit so that a broken design does not flood the log
  function automatic void fail(input string message);
    fail_count++;
    $display("[%12.3f ns] FAIL %s", now_ns(), message);
    if (fail_count >= fail_limit) begin
      $display("stopped after %0d failures", fail_count);
      $display("BENCH FAIL");
      $error("bench failed");
      $finish;
    end
  endfunction

  // Xorshift generator, one state for each user, so that every simulator
  // draws the same numbers for the same seed
  function automatic int unsigned next_random(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(input int unsigned seed, input int unsigned channel);
    int unsigned state;
    state = seed * 32'h9e37_79b9 + channel * 32'h85eb_ca6b + 32'h2545_f491;
    if (state == 0) begin
      state = 32'h1234_5678;
    end
    repeat (8) begin
      state = next_random(state);
    end
    return state;
  endfunction

endpackage
