// Reorder window entry
module qrec_reorder_entry #(
  parameter bit FIRST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [35:0] key_time,
  input  logic [10:0] key_pixel,
  input  logic        insert,
  input  logic        release_head,

  input  logic        previous_valid,
  input  logic        previous_ahead,
  input  logic [35:0] previous_time,
  input  logic [10:0] previous_pixel,
  input  logic        next_valid,
  input  logic        next_ahead,
  input  logic [35:0] next_time,
  input  logic [10:0] next_pixel,

  output logic        valid,
  output logic        ahead,
  output logic [35:0] time_value,
  output logic [10:0] pixel
);

  logic        valid_q;
  logic [35:0] time_q;
  logic [10:0] pixel_q;

  logic        load_key;
  logic        take_previous;
  logic        take_next;
  logic        enable;
  logic        gated_clk;

  // Sign of the 36-bit difference, so that the order holds across the wrap
  function automatic logic earlier(input logic [35:0] first, input logic [35:0] second);
    return 1'((first - second) >> 35);
  endfunction

  // Compare with the arriving key. An entry equal to the key stays ahead
  // of it, so that a new event goes behind equal times.
  assign ahead = valid_q && !earlier(key_time, time_q);

  // Decide locally from the neighbours' results
  assign take_next = release_head && valid_q && (!insert || next_ahead);
  assign load_key = insert && (release_head ? (!next_ahead && (FIRST || ahead))
                                            : (!ahead && (FIRST || previous_ahead)));
  assign take_previous = insert && !release_head && !ahead && !FIRST
                         && previous_valid && !previous_ahead;
  assign enable = load_key || take_next || take_previous || !rst_n;

  // Clock the entry only when it moves. The gate also opens in reset, so
  // that the entry clears at a clock edge where a reset held low from power-up
  // gives an edge-triggered flop model no falling edge.
  qrec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      time_q <= '0;
      pixel_q <= '0;
    end else if (load_key) begin
      valid_q <= 1'b1;
      time_q <= key_time;
      pixel_q <= key_pixel;
    end else if (take_next) begin
      valid_q <= next_valid;
      time_q <= next_time;
      pixel_q <= next_pixel;
    end else begin
      valid_q <= previous_valid;
      time_q <= previous_time;
      pixel_q <= previous_pixel;
    end
  end

  assign valid = valid_q;
  assign time_value = time_q;
  assign pixel = pixel_q;

endmodule
