// Reorder window
module qrec_reorder #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       event_valid,
  input  logic [3:0]       event_sync,
  input  logic [3:0][35:0] event_time,
  input  logic [3:0][8:0]  event_pixel,
  output logic [3:0]       event_grant,

  input  logic [3:0]       stream_enable,
  input  logic [15:0]      skew_limit,

  output logic             ord_valid,
  input  logic             ord_ready,
  output logic [35:0]      ord_time,
  output logic [10:0]      ord_pixel,
  output logic             ord_late,

  output logic             late_event
);

  localparam int GROUPS = (DEPTH + 7) / 8;

  logic [1:0]              last_grant_q;

  // Arriving key, with one copy of its time for each group of eight
  // entries. The copies are equal by design and must be kept through
  // synthesis, because they split the fan-out of the insert compare.
  logic                    key_valid_q;
  logic                    key_sync_q;
  logic [1:0]              key_stream_q;
  logic [8:0]              key_pixel_q;
  logic [GROUPS-1:0][35:0] key_time_q;

  logic [3:0][35:0]        watermark_q;
  logic [3:0]              has_watermark_q;
  logic [35:0]             newest_q;
  logic                    has_newest_q;
  logic [35:0]             threshold_q;
  logic                    has_threshold_q;
  logic                    release_ok_q;
  logic [35:0]             released_max_q;
  logic                    has_released_q;

  logic                    ord_valid_q;
  logic [35:0]             ord_time_q;
  logic [10:0]             ord_pixel_q;
  logic                    ord_late_q;
  logic                    late_event_q;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_ahead;
  logic [DEPTH-1:0][35:0]  entry_time;
  logic [DEPTH-1:0][10:0]  entry_pixel;

  logic                    insert;
  logic                    release_head;
  logic                    key_leave;
  logic                    key_free;
  logic [3:0]              request;
  logic [3:0]              grant;
  logic [1:0]              grant_stream;
  logic [1:0]              candidate;
  logic                    key_newer;
  logic [35:0]             head_time;
  logic [3:0]              watermark_reached;
  logic                    watermark_release;
  logic                    skew_release;
  logic                    release_ok_d;
  logic                    head_late;

  // Sign of the 36-bit difference, so that the order holds across the wrap
  function automatic logic earlier(input logic [35:0] first, input logic [35:0] second);
    return 1'((first - second) >> 35);
  endfunction

  // Insert when there is room, or when the head leaves in the same cycle
  assign insert = key_valid_q && !key_sync_q && (!entry_valid[DEPTH-1] || release_head);
  assign key_leave = key_valid_q && (key_sync_q || insert);
  assign key_free = !key_valid_q || key_leave;

  // Grant round-robin, starting after the last stream served
  assign request = event_valid & {4{key_free}};

  always_comb begin
    grant = '0;
    grant_stream = last_grant_q;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last_grant_q + 2'(offset);
      if (request[candidate]) begin
        grant = 4'd1 << candidate;
        grant_stream = candidate;
      end
    end
  end

  assign event_grant = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant_q <= '0;
      key_valid_q <= 1'b0;
      key_sync_q <= 1'b0;
      key_stream_q <= '0;
      key_pixel_q <= '0;
      key_time_q <= '0;
    end else if (key_free) begin
      key_valid_q <= request != 4'd0;
      if (request != 4'd0) begin
        last_grant_q <= grant_stream;
        key_sync_q <= event_sync[grant_stream];
        key_stream_q <= grant_stream;
        key_pixel_q <= event_pixel[grant_stream];
        for (int group = 0; group < GROUPS; group++) begin
          key_time_q[group] <= event_time[grant_stream];
        end
      end
    end
  end

  // Update the watermark and the newest time as the key leaves
  assign key_newer = !has_newest_q || earlier(newest_q, key_time_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_q <= '0;
      has_watermark_q <= '0;
      newest_q <= '0;
      has_newest_q <= 1'b0;
      threshold_q <= '0;
      has_threshold_q <= 1'b0;
    end else begin
      if (key_leave) begin
        watermark_q[key_stream_q] <= key_time_q[0];
        has_watermark_q[key_stream_q] <= 1'b1;
      end
      if (key_leave && key_newer) begin
        newest_q <= key_time_q[0];
        has_newest_q <= 1'b1;
      end
      threshold_q <= newest_q - {20'd0, skew_limit};
      has_threshold_q <= has_newest_q;
    end
  end

  // Release rule, registered. A stale result is still safe for the next
  // cycle: an insert at the head only makes the head older, and the next
  // release waits until the output register has emptied.
  assign head_time = entry_time[0];

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      watermark_reached[stream] = has_watermark_q[stream] && !earlier(watermark_q[stream], head_time);
    end
  end

  assign watermark_release = (watermark_reached | ~stream_enable) == 4'hf;
  assign skew_release = has_threshold_q && earlier(head_time, threshold_q);
  assign release_ok_d = entry_valid[0] && (watermark_release || entry_valid[DEPTH-1] || skew_release);
  assign release_head = release_ok_q && !ord_valid_q;

  // Flag the head late against the newest time released so far
  assign head_late = has_released_q && earlier(head_time, released_max_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ok_q <= 1'b0;
      released_max_q <= '0;
      has_released_q <= 1'b0;
      ord_valid_q <= 1'b0;
      ord_time_q <= '0;
      ord_pixel_q <= '0;
      ord_late_q <= 1'b0;
      late_event_q <= 1'b0;
    end else begin
      release_ok_q <= release_ok_d;
      late_event_q <= release_head && head_late;
      ord_valid_q <= release_head || (ord_valid_q && !ord_ready);
      if (release_head) begin
        ord_time_q <= head_time;
        ord_pixel_q <= entry_pixel[0];
        ord_late_q <= head_late;
        has_released_q <= 1'b1;
        if (!head_late) begin
          released_max_q <= head_time;
        end
      end
    end
  end

  assign ord_valid = ord_valid_q;
  assign ord_time = ord_time_q;
  assign ord_pixel = ord_pixel_q;
  assign ord_late = ord_late_q;
  assign late_event = late_event_q;

  // Entries, oldest at index 0
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        previous_valid;
    logic        previous_ahead;
    logic [35:0] previous_time;
    logic [10:0] previous_pixel;
    logic        next_valid;
    logic        next_ahead;
    logic [35:0] next_time;
    logic [10:0] next_pixel;

    if (index == 0) begin : g_first
      assign previous_valid = 1'b0;
      assign previous_ahead = 1'b0;
      assign previous_time = '0;
      assign previous_pixel = '0;
    end else begin : g_previous
      assign previous_valid = entry_valid[index-1];
      assign previous_ahead = entry_ahead[index-1];
      assign previous_time = entry_time[index-1];
      assign previous_pixel = entry_pixel[index-1];
    end

    if (index == DEPTH - 1) begin : g_last
      assign next_valid = 1'b0;
      assign next_ahead = 1'b0;
      assign next_time = '0;
      assign next_pixel = '0;
    end else begin : g_next
      assign next_valid = entry_valid[index+1];
      assign next_ahead = entry_ahead[index+1];
      assign next_time = entry_time[index+1];
      assign next_pixel = entry_pixel[index+1];
    end

    qrec_reorder_entry #(
      .FIRST (index == 0)
    ) u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .key_time        (key_time_q[index/8]),
      .key_pixel       ({key_stream_q, key_pixel_q}),
      .insert          (insert),
      .release_head    (release_head),
      .previous_valid  (previous_valid),
      .previous_ahead (previous_ahead),
      .previous_time   (previous_time),
      .previous_pixel  (previous_pixel),
      .next_valid      (next_valid),
      .next_ahead     (next_ahead),
      .next_time       (next_time),
      .next_pixel      (next_pixel),
      .valid           (entry_valid[index]),
      .ahead          (entry_ahead[index]),
      .time_value      (entry_time[index]),
      .pixel           (entry_pixel[index])
    );
  end

endmodule
