// Hit link output
module qrec_hit_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,
  input  logic [8:0]  write_gray,

  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,
  output logic [8:0]  read_gray,

  output logic [63:0] hit_tdata,
  output logic        hit_tvalid,
  output logic        hit_tlast,
  input  logic        hit_tready
);

  // Four output words and the capture register hold every word in flight
  localparam int         SLOTS    = 4;
  localparam logic [2:0] CAPACITY = 3'(SLOTS + 1);

  logic [8:0]  write_count;
  logic [1:0]  settle_count;

  logic [8:0]  fetch_count;
  logic        fetch_second;
  logic        read_last;
  logic        sampled_valid;
  logic        sampled_last;
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_last;

  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_last;
  logic [2:0]             slot_count;

  logic [2:0]             outstanding;

  logic                   flush;
  logic                   pop;
  logic                   issue;
  logic                   push_hold;
  logic                   push_pop;
  logic                   push;
  logic [2:0]             kept_count;
  logic [2:0]             next_count;
  logic [SLOTS-1:0][63:0] shifted_data;
  logic [SLOTS-1:0]       shifted_last;
  logic [SLOTS-1:0][63:0] hold_data;
  logic [SLOTS-1:0]       hold_last;
  logic [SLOTS-1:0][63:0] pop_data;
  logic [SLOTS-1:0]       pop_last;
  logic [SLOTS-1:0][63:0] next_data;
  logic [SLOTS-1:0]       next_last;
  logic                   next_valid;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Convert the write pointer in a register of its own. A core reset clears
  // the pointer at once and its bits may cross one edge ahead of the reset,
  // so this register lets the flush act first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= gray_to_binary(write_gray);
    end
  end

  // Treat the FIFO as empty for three cycles after core_up rises. A core
  // reset seen here for one cycle only may leave cleared pointer bits still
  // crossing, and they would look like records.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd3;
    end else if (!core_up) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // Flush while the core side is in reset
  assign flush = !core_up;
  assign pop = hit_tvalid && hit_tready;

  // Read a word when a record waits and every word in flight has room
  assign issue = core_up && settle_count == 2'd0 && fetch_count != write_count && (outstanding != CAPACITY || pop);

  // Read word 0 and then word 1 of each record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_last <= 1'b0;
      fetch_count <= '0;
      fetch_second <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_address <= {fetch_count[7:0], fetch_second};
        read_last <= fetch_second;
      end
      if (flush) begin
        fetch_count <= '0;
        fetch_second <= 1'b0;
      end else if (issue) begin
        fetch_count <= fetch_count + {8'd0, fetch_second};
        fetch_second <= !fetch_second;
      end
    end
  end

  // Free a record at the edge that reads its word 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= fetch_count ^ (fetch_count >> 1);
    end
  end

  // Count the words read and not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= kept_count;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, pop};
    end
  end

  // Capture the read data at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      capture_data <= '0;
    end else begin
      sampled_valid <= read_enable && !flush;
      sampled_last <= read_last;
      capture_valid <= !flush && (sampled_valid || (capture_valid && !push));
      if (sampled_valid) begin
        capture_data <= read_data;
        capture_last <= sampled_last;
      end
    end
  end

  // Prepare each slot with and without a transfer, so that the late
  // hit_tready only drives the last multiplexer
  assign push_hold = capture_valid && !flush && slot_count != 3'(SLOTS);
  assign push_pop = capture_valid && !flush;
  assign shifted_data = {64'd0, slot_data[SLOTS-1:1]};
  assign shifted_last = {1'b0, slot_last[SLOTS-1:1]};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push_hold && slot_count == 3'(i)) begin
        hold_data[i] = capture_data;
        hold_last[i] = capture_last;
      end else begin
        hold_data[i] = slot_data[i];
        hold_last[i] = slot_last[i];
      end
      if (push_pop && slot_count == 3'(i + 1)) begin
        pop_data[i] = capture_data;
        pop_last[i] = capture_last;
      end else begin
        pop_data[i] = shifted_data[i];
        pop_last[i] = shifted_last[i];
      end
    end
  end

  assign push = pop ? push_pop : push_hold;
  assign next_data = pop ? pop_data : hold_data;
  assign next_last = pop ? pop_last : hold_last;

  // Keep only the rest of the offered record on a core reset, so that it is
  // never withdrawn or split. Words behind it are dropped with the FIFO.
  assign kept_count = hit_tvalid ? (slot_last[0] ? 3'd1 : 3'd2) - {2'd0, pop} : 3'd0;
  assign next_count = flush ? kept_count : slot_count - {2'd0, pop} + {2'd0, push};

  // Offer a word 0 only with its word 1 behind it
  assign next_valid = next_count >= 3'd2 || (next_count == 3'd1 && next_last[0]);

  // Register the output words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
      slot_last <= '0;
      slot_count <= '0;
      hit_tvalid <= 1'b0;
    end else begin
      slot_data <= next_data;
      slot_last <= next_last;
      slot_count <= next_count;
      hit_tvalid <= next_valid;
    end
  end

  assign hit_tdata = slot_data[0];
  assign hit_tlast = slot_last[0];

endmodule
