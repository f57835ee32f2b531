// Reorder window entry
module qrec_reorder_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [35:0] key_time,
  input  logic [10:0] key_pixel,
  input  logic        insert,
  input  logic        release_head,

  input  logic        head,
  input  logic        previous_head,
  input  logic        previous_valid,
  input  logic        previous_ahead,
  input  logic [35:0] previous_time,
  input  logic [10:0] previous_pixel,

  output logic        valid,
  output logic        ahead,
  output logic [35:0] time_value,
  output logic [10:0] pixel
);

  logic        valid_q;
  logic [35:0] time_q;
  logic [10:0] pixel_q;

  logic        leaving;
  logic        new_head;
  logic        stays_ahead;
  logic        load_key;
  logic        take_previous;
  logic        enable;
  logic        gated_clk;

  // Sign of the 36-bit difference, so that the order holds across the wrap
  function automatic logic earlier(input logic [35:0] first, input logic [35:0] second);
    return 1'((first - second) >> 35);
  endfunction

  // Compare with the arriving key. An entry equal to the key stays ahead
  // of it, so that a new event goes behind equal times.
  assign ahead = valid_q && !earlier(key_time, time_q);

  // Leave the released head out of the insert, and move the head on
  assign leaving = release_head && head;
  assign new_head = release_head ? previous_head : head;
  assign stays_ahead = ahead && !leaving;

  // Decide locally from the previous entry's result. Entries behind the
  // insert point move one place on, the rest stay where they are. The
  // entry after a released head becomes the head and loads the key or
  // stays ahead, so the released entry needs no exception as a previous one.
  assign load_key = insert && !stays_ahead && (new_head || previous_ahead);
  assign take_previous = insert && !stays_ahead && previous_valid && !previous_ahead;
  assign enable = load_key || take_previous || leaving || !rst_n;

  // Clock the entry only when it changes. The gate also opens in reset, so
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
    end else if (take_previous) begin
      valid_q <= 1'b1;
      time_q <= previous_time;
      pixel_q <= previous_pixel;
    end else if (leaving) begin
      valid_q <= 1'b0;
    end
  end

  assign valid = valid_q;
  assign time_value = time_q;
  assign pixel = pixel_q;

endmodule
