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

  logic [DEPTH-1:0]        head_q;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_ahead;
  logic [DEPTH-1:0][35:0]  entry_time;
  logic [DEPTH-1:0][10:0]  entry_pixel;
  logic                    head_valid;
  logic [10:0]             head_pixel;
  logic                    window_full;

  logic                    key_load;
  logic                    key_clk;
  logic                    newest_load;
  logic                    newest_clk;
  logic [35:0]             threshold_d;
  logic                    threshold_load;
  logic                    threshold_clk;
  logic                    release_clk;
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
  assign insert = key_valid_q && !key_sync_q && (!window_full || release_head);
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

  // Load the key only when a stream is granted
  assign key_load = key_free && request != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else if (key_free) begin
      key_valid_q <= request != 4'd0;
    end
  end

  qrec_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant_q <= '0;
      key_sync_q <= 1'b0;
      key_stream_q <= '0;
      key_pixel_q <= '0;
      key_time_q <= '0;
    end else if (key_load) begin
      last_grant_q <= grant_stream;
      key_sync_q <= event_sync[grant_stream];
      key_stream_q <= grant_stream;
      key_pixel_q <= event_pixel[grant_stream];
      for (int group = 0; group < GROUPS; group++) begin
        key_time_q[group] <= event_time[grant_stream];
      end
    end
  end

  // Update the watermark and the newest time as the key leaves
  assign key_newer = !has_newest_q || earlier(newest_q, key_time_q[0]);

  for (genvar stream = 0; stream < 4; stream++) begin : g_watermark
    logic watermark_load;
    logic watermark_clk;

    assign watermark_load = key_leave && key_stream_q == 2'(stream);

    qrec_clock_gate u_gate (
      .clk         (clk),
      .enable      (watermark_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (watermark_clk)
    );

    always_ff @(posedge watermark_clk or negedge rst_n) begin
      if (!rst_n) begin
        watermark_q[stream] <= '0;
        has_watermark_q[stream] <= 1'b0;
      end else if (watermark_load) begin
        watermark_q[stream] <= key_time_q[0];
        has_watermark_q[stream] <= 1'b1;
      end
    end
  end

  assign newest_load = key_leave && key_newer;

  qrec_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '0;
      has_newest_q <= 1'b0;
    end else if (newest_load) begin
      newest_q <= key_time_q[0];
      has_newest_q <= 1'b1;
    end
  end

  // Clock the threshold only when its value changes, after the newest time
  // or the skew limit
  assign threshold_d = newest_q - {20'd0, skew_limit};
  assign threshold_load = threshold_d != threshold_q || has_newest_q != has_threshold_q;

  qrec_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
      has_threshold_q <= 1'b0;
    end else if (threshold_load) begin
      threshold_q <= threshold_d;
      has_threshold_q <= has_newest_q;
    end
  end

  // Head of the window, a one-hot slot that moves on at each release
  qrec_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_head || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= DEPTH'(1);
    end else if (release_head) begin
      head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
    end
  end

  always_comb begin
    head_valid = 1'b0;
    head_time = '0;
    head_pixel = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_valid = head_valid | (head_q[slot] & entry_valid[slot]);
      head_time = head_time | ({36{head_q[slot]}} & entry_time[slot]);
      head_pixel = head_pixel | ({11{head_q[slot]}} & entry_pixel[slot]);
    end
  end

  // Valid entries are contiguous from the head, so the window is full when
  // every slot is valid
  assign window_full = &entry_valid;

  // Release rule, registered. A stale result is still safe for the next
  // cycle: an insert at the head only makes the head older, and the next
  // release waits until the output register has emptied.

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      watermark_reached[stream] = has_watermark_q[stream] && !earlier(watermark_q[stream], head_time);
    end
  end

  assign watermark_release = (watermark_reached | ~stream_enable) == 4'hf;
  assign skew_release = has_threshold_q && earlier(head_time, threshold_q);
  assign release_ok_d = head_valid && (watermark_release || window_full || skew_release);
  assign release_head = release_ok_q && !ord_valid_q;

  // Flag the head late against the newest time released so far
  assign head_late = has_released_q && earlier(head_time, released_max_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ok_q <= 1'b0;
      ord_valid_q <= 1'b0;
      late_event_q <= 1'b0;
    end else begin
      release_ok_q <= release_ok_d;
      late_event_q <= release_head && head_late;
      ord_valid_q <= release_head || (ord_valid_q && !ord_ready);
    end
  end

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      released_max_q <= '0;
      has_released_q <= 1'b0;
      ord_time_q <= '0;
      ord_pixel_q <= '0;
      ord_late_q <= 1'b0;
    end else if (release_head) begin
      ord_time_q <= head_time;
      ord_pixel_q <= head_pixel;
      ord_late_q <= head_late;
      has_released_q <= 1'b1;
      if (!head_late) begin
        released_max_q <= head_time;
      end
    end
  end

  assign ord_valid = ord_valid_q;
  assign ord_time = ord_time_q;
  assign ord_pixel = ord_pixel_q;
  assign ord_late = ord_late_q;
  assign late_event = late_event_q;

  // Entries in a ring. Each entry stays in its slot until an insert ahead
  // of it moves it one slot on, so that a release moves none of them.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    localparam int PREVIOUS = (index + DEPTH - 1) % DEPTH;

    qrec_reorder_entry u_entry (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .key_time       (key_time_q[index/8]),
      .key_pixel      ({key_stream_q, key_pixel_q}),
      .insert         (insert),
      .release_head   (release_head),
      .head           (head_q[index]),
      .previous_head  (head_q[PREVIOUS]),
      .previous_valid (entry_valid[PREVIOUS]),
      .previous_ahead (entry_ahead[PREVIOUS]),
      .previous_time  (entry_time[PREVIOUS]),
      .previous_pixel (entry_pixel[PREVIOUS]),
      .valid          (entry_valid[index]),
      .ahead          (entry_ahead[index]),
      .time_value     (entry_time[index]),
      .pixel          (entry_pixel[index])
    );
  end

endmodule
