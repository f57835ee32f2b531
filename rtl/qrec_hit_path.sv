// Hit writer, FIFO and link output
module qrec_hit_path (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_link,
  input  logic         link_rst_n,

  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic [8:0]   fifo_free,

  output logic [63:0]  hit_tdata,
  output logic         hit_tvalid,
  output logic         hit_tlast,
  input  logic         hit_tready
);

  logic        link_up;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [8:0]  taken_count;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_core;

  logic        core_up;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_data;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_link;

  // Core side
  qrec_hit_writer u_writer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .link_up       (link_up),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .taken_count   (taken_count),
    .write_gray    (write_gray)
  );

  qrec_hit_free u_free (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .link_up     (link_up),
    .taken_count (taken_count),
    .read_gray   (read_gray_core),
    .fifo_free   (fifo_free)
  );

  // Storage and crossings
  qrec_hit_fifo u_fifo (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .clk_link        (clk_link),
    .link_rst_n      (link_rst_n),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_gray      (write_gray),
    .read_gray_core  (read_gray_core),
    .link_up         (link_up),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_gray       (read_gray),
    .write_gray_link (write_gray_link),
    .core_up         (core_up)
  );

  // Link side
  qrec_hit_link u_link (
    .clk          (clk_link),
    .rst_n        (link_rst_n),
    .core_up      (core_up),
    .write_gray   (write_gray_link),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .read_gray    (read_gray),
    .hit_tdata    (hit_tdata),
    .hit_tvalid   (hit_tvalid),
    .hit_tlast    (hit_tlast),
    .hit_tready   (hit_tready)
  );

endmodule
