// SRAM macro models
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

  logic [63:0] memory [512];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) begin
        A_DOUT <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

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

  logic [31:0] memory [512];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) begin
        A_DOUT <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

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

  logic [31:0] memory [512];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_REN) begin
        A_DOUT <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (B_REN) begin
        B_DOUT <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      end
    end else if (B_MEN && B_REN) begin
      B_DOUT <= memory[B_ADDR];
    end
  end

  qrec_macro_pins #(.WIDTH(32)) u_access_pins (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .mask (A_BM), .data (A_DIN),
    .test (A_BIST_EN)
  );

  qrec_macro_pins #(.WIDTH(32), .PORT_B(1'b1)) u_access_pins_b (
    .clk (B_CLK), .enable (B_MEN), .write (B_WEN), .read (B_REN), .address (B_ADDR), .mask (B_BM), .data (B_DIN),
    .test (B_BIST_EN)
  );

endmodule
