// SRAM macro shells and pin taps
package qrec_macro_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Port slots: record 0-3, baseline 4-7, pulse 8-11, hit FIFO write port
  // of the low and high macro 12-13, and their read port 14-15
  localparam int SLOTS      = 16;
  localparam int FIFO_WRITE = 12;
  localparam int FIFO_READ  = 14;

  // Pins of every port, as last sampled
  bit          placed [SLOTS];
  logic        enable [SLOTS];
  logic        write [SLOTS];
  logic        read [SLOTS];
  logic        test [SLOTS];
  logic [8:0]  address [SLOTS];
  logic [63:0] mask [SLOTS];
  logic [63:0] data [SLOTS];
  string       unplaced [$];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find the slot of a macro port from its instance path, -1 if unknown
  function automatic int slot_of(input string path, input bit port_b);
    int bank;
    bank = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[" && path.getc(i + 7) >= 8'h30 && path.getc(i + 7) <= 8'h33) begin
        bank = int'(path.getc(i + 7)) - 'h30;
      end
    end
    if (contains(path, "u_fifo.u_sram_low")) begin
      return port_b ? FIFO_READ : FIFO_WRITE;
    end
    if (contains(path, "u_fifo.u_sram_high")) begin
      return port_b ? FIFO_READ + 1 : FIFO_WRITE + 1;
    end
    if (bank < 0 || port_b) begin
      return -1;
    end
    if (contains(path, "u_bank.u_record")) begin
      return bank;
    end
    if (contains(path, "u_bank.u_baseline")) begin
      return 4 + bank;
    end
    if (contains(path, "u_bank.u_pulse")) begin
      return 8 + bank;
    end
    return -1;
  endfunction

  function automatic string slot_name(input int slot);
    string kinds [3] = '{"record", "baseline", "pulse"};
    if (slot < 12) begin
      return $sformatf("%s %0d", kinds[slot / 4], slot % 4);
    end
    return $sformatf("hit FIFO %s port %s", (slot % 2 == 0) ? "low" : "high", (slot < FIFO_READ) ? "A" : "B");
  endfunction

endpackage

// Pins of one macro port, published for the access checks
module qrec_macro_pins #(
  parameter int WIDTH  = 32,
  parameter bit PORT_B = 1'b0
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic             read,
  input logic [8:0]       address,
  input logic [WIDTH-1:0] mask,
  input logic [WIDTH-1:0] data,
  input logic             test
);

  int slot = -1;

  initial begin
    slot = qrec_macro_pkg::slot_of($sformatf("%m"), PORT_B);
    if (slot < 0 || qrec_macro_pkg::placed[slot]) begin
      qrec_macro_pkg::unplaced.push_back($sformatf("%m"));
      slot = -1;
    end else begin
      qrec_macro_pkg::placed[slot] = 1'b1;
    end
  end

  // Sample half a cycle ahead of the edge that acts on the pins, away from
  // any race with the registers that drive them
  always @(negedge clk) begin
    if (slot >= 0) begin
      qrec_macro_pkg::enable[slot] = enable;
      qrec_macro_pkg::write[slot] = write;
      qrec_macro_pkg::read[slot] = read;
      qrec_macro_pkg::test[slot] = test;
      qrec_macro_pkg::address[slot] = address;
      qrec_macro_pkg::mask[slot] = 64'(mask);
      qrec_macro_pkg::data[slot] = 64'(data);
    end
  end

endmodule

// Each macro's memory is the kit's behavioural core, read from the installed
// kit. The bench may not reach inside the design, so the pin taps need a module
// of the macro's name: each shell connects the core as the kit's FUNCTIONAL
// view does and adds the taps.

// Single-port 512x64 SRAM
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK (A_CLK),
    .A_MEN (A_MEN),
    .A_WEN (A_WEN),
    .A_REN (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN (A_DIN),
    .A_DLY (A_DLY),
    .A_DOUT (A_DOUT),
    .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM)
  );

  qrec_macro_pins #(.WIDTH(64)) u_access_pins (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .mask (A_BM), .data (A_DIN),
    .test (A_BIST_EN)
  );

endmodule

// Single-port 512x32 SRAM
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK (A_CLK),
    .A_MEN (A_MEN),
    .A_WEN (A_WEN),
    .A_REN (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN (A_DIN),
    .A_DLY (A_DLY),
    .A_DOUT (A_DOUT),
    .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM)
  );

  qrec_macro_pins #(.WIDTH(32)) u_access_pins (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .mask (A_BM), .data (A_DIN),
    .test (A_BIST_EN)
  );

endmodule

// Two-port 512x32 SRAM
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK (A_CLK),
    .A_MEN (A_MEN),
    .A_WEN (A_WEN),
    .A_REN (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN (A_DIN),
    .A_DLY (A_DLY),
    .A_DOUT (A_DOUT),
    .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM (A_BIST_BM),
    .B_CLK (B_CLK),
    .B_MEN (B_MEN),
    .B_WEN (B_WEN),
    .B_REN (B_REN),
    .B_ADDR (B_ADDR),
    .B_DIN (B_DIN),
    .B_DLY (B_DLY),
    .B_DOUT (B_DOUT),
    .B_BM (B_BM),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN (B_BIST_DIN),
    .B_BIST_BM (B_BIST_BM)
  );

  qrec_macro_pins #(.WIDTH(32)) u_access_pins (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .mask (A_BM), .data (A_DIN),
    .test (A_BIST_EN)
  );

  qrec_macro_pins #(.WIDTH(32), .PORT_B(1'b1)) u_access_pins_b (
    .clk (B_CLK), .enable (B_MEN), .write (B_WEN), .read (B_REN), .address (B_ADDR), .mask (B_BM), .data (B_DIN),
    .test (B_BIST_EN)
  );

endmodule
