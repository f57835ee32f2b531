// Ingress, time base and reorder window
module qrec_front #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][31:0] ev_data,
  input  logic [3:0]       ev_valid,
  output logic [3:0]       ev_ready,

  input  logic             accept_enable,
  input  logic [3:0]       stream_enable,
  input  logic [15:0]      skew_limit,
  input  logic [15:0]      epoch,
  output logic [15:0]      base_epoch,

  output logic             ord_valid,
  input  logic             ord_ready,
  output logic [35:0]      ord_time,
  output logic [10:0]      ord_pixel,
  output logic             ord_late,

  output logic             cfg_valid,
  input  logic             cfg_ready,
  output logic [28:0]      cfg_word,

  output logic             late_event,
  output logic [3:0]       drop_event
);

  logic [3:0]       fresh_valid;
  logic [3:0][19:0] fresh_stamp;
  logic [35:0]      unwrap_base;
  logic [15:0]      unwrap_upper_plus;
  logic [15:0]      unwrap_upper_minus;

  logic [3:0]       event_valid;
  logic [3:0]       event_sync;
  logic [3:0][35:0] event_time;
  logic [3:0][8:0]  event_pixel;
  logic [3:0]       event_grant;

  logic [3:0]       stream_cfg_valid;
  logic [3:0][28:0] stream_cfg_word;

  // Streams
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    qrec_ingress #(
      .STREAM (stream)
    ) u_ingress (
      .clk                (clk),
      .rst_n              (rst_n),
      .ev_data            (ev_data[stream]),
      .ev_valid           (ev_valid[stream]),
      .ev_ready           (ev_ready[stream]),
      .accept_enable      (accept_enable),
      .fresh_valid        (fresh_valid[stream]),
      .fresh_stamp        (fresh_stamp[stream]),
      .unwrap_base        (unwrap_base),
      .unwrap_upper_plus  (unwrap_upper_plus),
      .unwrap_upper_minus (unwrap_upper_minus),
      .event_valid        (event_valid[stream]),
      .event_sync         (event_sync[stream]),
      .event_time         (event_time[stream]),
      .event_pixel        (event_pixel[stream]),
      .event_grant        (event_grant[stream]),
      .cfg_valid          (stream_cfg_valid[stream]),
      .cfg_ready          (stream == 0 ? cfg_ready : 1'b0),
      .cfg_word           (stream_cfg_word[stream]),
      .drop_event         (drop_event[stream])
    );
  end

  // Configuration words come from stream 0 only
  assign cfg_valid = stream_cfg_valid[0];
  assign cfg_word = stream_cfg_word[0];

  qrec_time_base u_time_base (
    .clk                (clk),
    .rst_n              (rst_n),
    .epoch              (epoch),
    .load_valid         (fresh_valid),
    .load_stamp         (fresh_stamp),
    .unwrap_base        (unwrap_base),
    .unwrap_upper_plus  (unwrap_upper_plus),
    .unwrap_upper_minus (unwrap_upper_minus),
    .base_epoch         (base_epoch)
  );

  qrec_reorder #(
    .DEPTH (DEPTH)
  ) u_reorder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .event_valid   (event_valid),
    .event_sync    (event_sync),
    .event_time    (event_time),
    .event_pixel   (event_pixel),
    .event_grant   (event_grant),
    .stream_enable (stream_enable),
    .skew_limit    (skew_limit),
    .ord_valid     (ord_valid),
    .ord_ready     (ord_ready),
    .ord_time      (ord_time),
    .ord_pixel     (ord_pixel),
    .ord_late      (ord_late),
    .late_event    (late_event)
  );

endmodule
