// Event stream ingress
module qrec_ingress
  import qrec_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] ev_data,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic        accept_enable,

  output logic        fresh_valid,
  output logic [19:0] fresh_stamp,
  input  logic [35:0] unwrap_base,
  input  logic [15:0] unwrap_upper_plus,
  input  logic [15:0] unwrap_upper_minus,

  output logic        event_valid,
  output logic        event_sync,
  output logic [35:0] event_time,
  output logic [8:0]  event_pixel,
  input  logic        event_grant,

  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic [28:0] cfg_word,

  output logic        drop_event
);

  logic        ready_q;
  logic        live_q;
  logic        fresh_live_q;
  logic        drop_q;
  logic [35:0] previous_q;
  logic        has_previous_q;

  // Head entry, offered downstream
  logic [28:0] head_word_q;
  logic [15:0] head_upper_q;
  logic        head_cfg_q;
  logic        head_raw_q;
  logic        head_event_q;
  logic        head_sync_q;

  // Skid entry, filled while the head waits. An event here is always the
  // stream's latest, so its upper time bits are those of previous_q.
  logic [28:0] skid_word_q;
  logic        skid_cfg_q;
  logic        skid_raw_q;
  logic        skid_event_q;
  logic        skid_sync_q;

  logic [28:0] head_word_d;
  logic [15:0] head_upper_d;
  logic        head_cfg_d;
  logic        head_raw_d;
  logic        head_event_d;
  logic        head_sync_d;
  logic [28:0] skid_word_d;
  logic        skid_cfg_d;
  logic        skid_raw_d;
  logic        skid_event_d;
  logic        skid_sync_d;
  logic        skid_valid_d;
  logic        live_d;

  logic        accept;
  logic [2:0]  word_type;
  logic        word_sync;
  logic        word_event;
  logic        word_cfg;
  logic        word_kept;
  logic        head_valid;
  logic        skid_valid;
  logic        head_pop;
  logic        head_free;

  logic [1:0]  base_position;
  logic [15:0] base_upper;
  logic        previous_behind;
  logic [15:0] previous_upper_plus;
  logic [15:0] forward_upper;
  logic        use_base;
  logic [15:0] fresh_upper;

  // Borrow and half-period bit of the 20-bit difference
  function automatic logic [1:0] wrap_position(input logic [19:0] stamp, input logic [19:0] base);
    return 2'(({1'b0, stamp} - {1'b0, base}) >> 19);
  endfunction

  // Decode the word at the port
  assign accept = ev_valid && ready_q;
  assign word_type = ev_data[31:29];
  assign word_sync = word_type == TYPE_SYNC;
  assign word_event = (word_type == TYPE_RESET) || word_sync;
  assign word_cfg = (STREAM == 0) && (word_type == TYPE_CONFIG);
  assign word_kept = word_event || word_cfg;

  assign head_valid = head_cfg_q || head_raw_q || head_event_q;
  assign skid_valid = skid_cfg_q || skid_raw_q || skid_event_q;
  assign head_pop = (head_event_q && event_grant) || (head_cfg_q && cfg_ready);
  assign head_free = !head_valid || head_pop;

  // Unwrap the event accepted in the previous cycle. The time base is
  // sampled one cycle after acceptance, as is its load, so the result is
  // the same as an unwrap in the acceptance cycle.
  assign fresh_valid = head_raw_q || skid_raw_q;
  assign fresh_stamp = head_raw_q ? head_word_q[19:0] : skid_word_q[19:0];

  // Unwrap nearest to the time base
  assign base_position = wrap_position(fresh_stamp, unwrap_base[19:0]);

  always_comb begin
    if (base_position[1] == base_position[0]) begin
      base_upper = unwrap_base[35:20];
    end else if (base_position[1]) begin
      base_upper = unwrap_upper_plus;
    end else begin
      base_upper = unwrap_upper_minus;
    end
  end

  // Unwrap forward from the previous timestamp
  assign previous_behind = fresh_stamp < previous_q[19:0];
  assign previous_upper_plus = previous_q[35:20] + 16'd1;
  assign forward_upper = previous_behind ? previous_upper_plus : previous_q[35:20];

  // Choose the time base when live or before the stream's first timestamp
  assign use_base = fresh_live_q || !has_previous_q;
  assign fresh_upper = use_base ? base_upper : forward_upper;

  // Two-entry skid buffer with the unwrap completed in place
  always_comb begin
    head_word_d = head_word_q;
    head_upper_d = head_upper_q;
    head_cfg_d = head_cfg_q;
    head_raw_d = 1'b0;
    head_event_d = head_event_q || head_raw_q;
    head_sync_d = head_sync_q;
    skid_word_d = skid_word_q;
    skid_cfg_d = skid_cfg_q;
    skid_raw_d = 1'b0;
    skid_event_d = skid_event_q || skid_raw_q;
    skid_sync_d = skid_sync_q;

    if (head_raw_q) begin
      head_upper_d = fresh_upper;
    end

    if (head_free && skid_valid) begin
      head_word_d = skid_word_q;
      head_upper_d = skid_raw_q ? fresh_upper : previous_q[35:20];
      head_cfg_d = skid_cfg_q;
      head_event_d = skid_event_d;
      head_sync_d = skid_sync_q;
      skid_cfg_d = 1'b0;
      skid_event_d = 1'b0;
    end else if (head_free) begin
      head_cfg_d = accept && word_cfg;
      head_raw_d = accept && word_event;
      head_event_d = 1'b0;
      if (accept) begin
        head_word_d = ev_data[28:0];
        head_sync_d = word_sync;
      end
    end else if (!skid_valid) begin
      skid_cfg_d = accept && word_cfg;
      skid_raw_d = accept && word_event;
      skid_event_d = 1'b0;
      if (accept) begin
        skid_word_d = ev_data[28:0];
        skid_sync_d = word_sync;
      end
    end
  end

  assign skid_valid_d = skid_cfg_d || skid_raw_d || skid_event_d;

  // Go live after an idle cycle with nothing held
  always_comb begin
    live_d = live_q;
    if (accept) begin
      live_d = 1'b0;
    end else if (ready_q && !ev_valid && !head_valid && !skid_valid) begin
      live_d = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      live_q <= 1'b1;
      fresh_live_q <= 1'b0;
      drop_q <= 1'b0;
      previous_q <= '0;
      has_previous_q <= 1'b0;
      head_word_q <= '0;
      head_upper_q <= '0;
      head_cfg_q <= 1'b0;
      head_raw_q <= 1'b0;
      head_event_q <= 1'b0;
      head_sync_q <= 1'b0;
      skid_word_q <= '0;
      skid_cfg_q <= 1'b0;
      skid_raw_q <= 1'b0;
      skid_event_q <= 1'b0;
      skid_sync_q <= 1'b0;
    end else begin
      ready_q <= accept_enable && !skid_valid_d;
      live_q <= live_d;
      drop_q <= accept && !word_kept;
      if (accept) begin
        fresh_live_q <= live_q;
      end
      if (fresh_valid) begin
        previous_q <= {fresh_upper, fresh_stamp};
        has_previous_q <= 1'b1;
      end
      head_word_q <= head_word_d;
      head_upper_q <= head_upper_d;
      head_cfg_q <= head_cfg_d;
      head_raw_q <= head_raw_d;
      head_event_q <= head_event_d;
      head_sync_q <= head_sync_d;
      skid_word_q <= skid_word_d;
      skid_cfg_q <= skid_cfg_d;
      skid_raw_q <= skid_raw_d;
      skid_event_q <= skid_event_d;
      skid_sync_q <= skid_sync_d;
    end
  end

  assign ev_ready = ready_q;
  assign drop_event = drop_q;

  assign event_valid = head_event_q;
  assign event_sync = head_sync_q;
  assign event_time = {head_upper_q, head_word_q[19:0]};
  assign event_pixel = head_word_q[28:20];

  assign cfg_valid = head_cfg_q;
  assign cfg_word = head_word_q;

endmodule
