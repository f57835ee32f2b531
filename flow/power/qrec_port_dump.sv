// Port dump of a bench run
module qrec_port_dump;

  timeunit 1ns;
  timeprecision 1ps;

  qrec_tb bench ();

  string path;
  real until_ns;

  // Dump the block's ports alone, from time zero so that the reset is in the file
  initial begin
    if (!$value$plusargs("port_vcd=%s", path)) begin
      path = "ports.vcd";
    end
    if (!$value$plusargs("port_vcd_until_ns=%f", until_ns)) begin
      until_ns = 0.0;
    end
    $display("port dump: %s, ports of %m.bench.dut, until %.1f ns", path, until_ns);
    $dumpfile(path);
    $dumpvars(0, bench.dut.clk_core, bench.dut.clk_link, bench.dut.rst_core_n, bench.dut.rst_link_n);
    $dumpvars(0, bench.dut.ev0_data, bench.dut.ev0_valid, bench.dut.ev0_ready);
    $dumpvars(0, bench.dut.ev1_data, bench.dut.ev1_valid, bench.dut.ev1_ready);
    $dumpvars(0, bench.dut.ev2_data, bench.dut.ev2_valid, bench.dut.ev2_ready);
    $dumpvars(0, bench.dut.ev3_data, bench.dut.ev3_valid, bench.dut.ev3_ready);
    $dumpvars(0, bench.dut.hit_tdata, bench.dut.hit_tvalid, bench.dut.hit_tlast, bench.dut.hit_tready);
    $dumpvars(0, bench.dut.scan_en, bench.dut.scan_mode, bench.dut.scan_in, bench.dut.scan_out);

    // End the run once the window is written
    if (until_ns > 0.0) begin
      #(until_ns * 1ns);
      $dumpflush;
      $display("port dump: stopped at %.1f ns", $realtime);
      $finish;
    end
  end

endmodule
