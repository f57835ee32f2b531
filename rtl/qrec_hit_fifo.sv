// Hit FIFO storage and crossings
module qrec_hit_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_link,
  input  logic        link_rst_n,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [8:0]  write_gray,
  output logic [8:0]  read_gray_core,
  output logic        link_up,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,
  input  logic [8:0]  read_gray,
  output logic [8:0]  write_gray_link,
  output logic        core_up
);

  logic core_running;
  logic link_running;

  // Copy each reset into a register of its own domain, so that the other
  // domain synchronizes a register and not a reset net
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_running <= 1'b0;
    end else begin
      link_running <= 1'b1;
    end
  end

  // Bring each reset into the other domain
  qrec_sync #(
    .RESET_VALUE (1'b0)
  ) u_link_reset_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_running),
    .q     (link_up)
  );

  qrec_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (core_running),
    .q     (core_up)
  );

  // Bring each record pointer into the other domain
  qrec_sync_bus #(
    .WIDTH       (9),
    .RESET_VALUE (1'b0)
  ) u_write_pointer_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (write_gray),
    .q     (write_gray_link)
  );

  qrec_sync_bus #(
    .WIDTH       (9),
    .RESET_VALUE (1'b0)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  // Store bits 31:0 and 63:32 of each word
  qrec_sram_2p_512x32 u_sram_low (
    .write_clk     (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_clk      (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  qrec_sram_2p_512x32 u_sram_high (
    .write_clk     (clk_core),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_clk      (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

endmodule
