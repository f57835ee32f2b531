// Port protocol checks
module qrec_port_checks
  import qrec_tb_pkg::*;
(
  input logic            clk_core,
  input logic            clk_link,
  input logic            rst_core_n,
  input logic            rst_link_n,
  input logic [3:0][31:0] ev_data,
  input logic [3:0]      ev_valid,
  input logic [3:0]      ev_ready,
  input logic [63:0]     hit_tdata,
  input logic            hit_tvalid,
  input logic            hit_tlast,
  input logic            hit_tready,
  input logic [7:0]      scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Core side state
  int core_edges = 0;
  int core_since_release = 0;
  logic [3:0] event_held = 4'b0;
  logic [3:0][31:0] event_held_data;

  // Link side state
  int link_edges = 0;
  int link_since_release = 0;
  logic hit_held = 1'b0;
  logic [63:0] hit_held_data;
  logic hit_held_last;
  logic link_reset_between = 1'b0;
  int hit_word = 0;

  // Count of checked cycles, printed in the summary
  longint core_checked = 0;
  longint link_checked = 0;

  // Check the event ports on every core edge
  always @(posedge clk_core) begin
    core_edges++;
    if (!rst_core_n) begin
      core_since_release = 0;
    end else begin
      core_since_release++;
    end

    // Judge nothing before the first edge in reset has cleared the block
    if (core_edges > 1) begin
      core_checked++;
      if ($isunknown(ev_ready)) begin
        fail($sformatf("ev_ready is unknown (%b)", ev_ready));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is unknown (%b)", scan_out));
      end
      if (ev_ready != 4'b0 && !rst_core_n) begin
        fail($sformatf("ev_ready %b high while rst_core_n is asserted", ev_ready));
      end
      if (ev_ready != 4'b0 && rst_core_n && core_since_release <= SWEEP_CYCLES) begin
        fail($sformatf("ev_ready %b high %0d cycles after the core reset, before the init sweep can end",
                       ev_ready, core_since_release));
      end
      for (int s = 0; s < 4; s++) begin
        if (event_held[s] && (!ev_valid[s] || ev_data[s] !== event_held_data[s])) begin
          fail($sformatf("stream %0d: word %h withdrawn or changed before it was accepted", s, event_held_data[s]));
        end
      end
    end
    event_held = ev_valid & ~ev_ready;
    event_held_data = ev_data;
  end

  // Check that ready falls with the core reset
  always @(negedge rst_core_n) begin
    #(1ps);
    if (core_edges > 1 && ev_ready !== 4'b0) begin
      fail($sformatf("ev_ready %b still high after rst_core_n fell", ev_ready));
    end
  end

  // Check the hit stream on every link edge
  always @(posedge clk_link) begin
    link_edges++;
    if (!rst_link_n) begin
      link_since_release = 0;
    end else begin
      link_since_release++;
    end

    if (link_edges > 1) begin
      link_checked++;
      if ($isunknown(hit_tvalid)) begin
        fail("hit_tvalid is unknown");
      end
      if ($isunknown(hit_tlast)) begin
        fail("hit_tlast is unknown");
      end
      if ($isunknown(hit_tdata)) begin
        fail($sformatf("hit_tdata %h has unknown bits", hit_tdata));
      end

      // The link side stays in reset for two edges after rst_link_n rises
      if (hit_tvalid && !rst_link_n) begin
        fail("hit_tvalid high while rst_link_n is asserted");
      end
      if (hit_tvalid && rst_link_n && link_since_release <= 2) begin
        fail($sformatf("hit_tvalid high %0d edges after the link reset, while the link side is in reset",
                       link_since_release));
      end

      // Offered words stay until accepted, except across a link reset
      if (hit_held && !link_reset_between) begin
        if (!hit_tvalid) begin
          fail($sformatf("hit_tvalid dropped before word %h was accepted", hit_held_data));
        end else if (hit_tdata !== hit_held_data || hit_tlast !== hit_held_last) begin
          fail($sformatf("hit word changed from %h (last %b) to %h (last %b) before it was accepted",
                         hit_held_data, hit_held_last, hit_tdata, hit_tlast));
        end
      end

      // Framing of two words a record
      if (hit_tvalid && hit_tlast !== (hit_word == 1)) begin
        fail($sformatf("hit_tlast is %b on word %0d of a record", hit_tlast, hit_word));
      end
      if (hit_tvalid && hit_tready) begin
        hit_word = 1 - hit_word;
      end
    end
    hit_held = hit_tvalid && !hit_tready && rst_link_n;
    hit_held_data = hit_tdata;
    hit_held_last = hit_tlast;
    link_reset_between = 1'b0;
  end

  // Check that the link reset withdraws the offer at once and restarts framing
  always @(negedge rst_link_n) begin
    link_reset_between = 1'b1;
    hit_word = 0;
    #(1ps);
    if (link_edges > 1 && hit_tvalid !== 1'b0) begin
      fail("hit_tvalid still high after rst_link_n fell");
    end
  end

endmodule
