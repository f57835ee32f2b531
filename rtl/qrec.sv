// Charge reconstructor top level
module qrec #(
  parameter int REORDER_DEPTH = 31
) (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,

  input  logic [31:0] ev0_data,
  input  logic        ev0_valid,
  output logic        ev0_ready,
  input  logic [31:0] ev1_data,
  input  logic        ev1_valid,
  output logic        ev1_ready,
  input  logic [31:0] ev2_data,
  input  logic        ev2_valid,
  output logic        ev2_ready,
  input  logic [31:0] ev3_data,
  input  logic        ev3_valid,
  output logic        ev3_ready,

  output logic [63:0] hit_tdata,
  output logic        hit_tvalid,
  output logic        hit_tlast,
  input  logic        hit_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        link_rst_n;

  logic [3:0][31:0] ev_data;
  logic [3:0]  ev_valid;
  logic [3:0]  ev_ready;

  logic        accept_enable;
  logic [3:0]  stream_enable;
  logic [15:0] skew_limit;
  logic [15:0] epoch;
  logic [15:0] base_epoch;

  logic        ord_valid;
  logic        ord_ready;
  logic [35:0] ord_time;
  logic [10:0] ord_pixel;
  logic        ord_late;

  logic        cfg_valid;
  logic        cfg_ready;
  logic [28:0] cfg_word;

  logic        late_event;
  logic [3:0]  drop_event;

  logic [8:0]  fifo_free;
  logic        rec_valid;
  logic [127:0] rec_data;

  // Reset synchronizers
  qrec_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  qrec_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_rst_n)
  );

  // Event ports
  assign ev_data = {ev3_data, ev2_data, ev1_data, ev0_data};
  assign ev_valid = {ev3_valid, ev2_valid, ev1_valid, ev0_valid};
  assign ev0_ready = ev_ready[0];
  assign ev1_ready = ev_ready[1];
  assign ev2_ready = ev_ready[2];
  assign ev3_ready = ev_ready[3];

  // Ingress, time base and reorder window
  qrec_front #(
    .DEPTH (REORDER_DEPTH)
  ) u_front (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ev_data       (ev_data),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .accept_enable (accept_enable),
    .stream_enable (stream_enable),
    .skew_limit    (skew_limit),
    .epoch         (epoch),
    .base_epoch    (base_epoch),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_time      (ord_time),
    .ord_pixel     (ord_pixel),
    .ord_late      (ord_late),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_word      (cfg_word),
    .late_event    (late_event),
    .drop_event    (drop_event)
  );

  // Issue, configuration, banks and pixel pipeline
  qrec_pipeline u_pipeline (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_time      (ord_time),
    .ord_pixel     (ord_pixel),
    .ord_late      (ord_late),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_word      (cfg_word),
    .late_event    (late_event),
    .drop_event    (drop_event),
    .base_epoch    (base_epoch),
    .accept_enable (accept_enable),
    .stream_enable (stream_enable),
    .skew_limit    (skew_limit),
    .epoch         (epoch),
    .fifo_free     (fifo_free),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data)
  );

  // Hit writer, FIFO and link output
  qrec_hit_path u_hit_path (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .clk_link   (clk_link),
    .link_rst_n (link_rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .fifo_free  (fifo_free),
    .hit_tdata  (hit_tdata),
    .hit_tvalid (hit_tvalid),
    .hit_tlast  (hit_tlast),
    .hit_tready (hit_tready)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
