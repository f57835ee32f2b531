// Operation issue
module qrec_issue
  import qrec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ord_valid,
  output logic        ord_ready,
  input  logic [35:0] ord_time,
  input  logic [10:0] ord_pixel,
  input  logic        ord_late,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [28:0] cfg_word,

  input  logic [8:0]  fifo_free,
  input  logic [15:0] register_value,
  input  logic        record_retire,

  output logic        accept_enable,
  output logic        sweep_active,
  output logic [8:0]  sweep_address,

  output logic        issue_valid,
  output logic        issue_config,
  output logic [1:0]  issue_op,
  output logic [10:0] issue_pixel,
  output logic [35:0] issue_time,
  output logic        issue_late,
  output logic        register_write,
  output logic [3:0]  record_read,
  output logic [8:0]  record_address
);

  // An operation must stay in the table until its pixel's last write has reached the macros:
  // a record write 16 cycles after issue against a record read 1 cycle after issue.
  localparam int TABLE_DEPTH = 7;

  // A record is counted until fifo_free has taken it in, which the hit path does one cycle
  // after the strobe. The count drops two cycles after the strobe.
  localparam int RETIRE_DELAY = 2;

  logic        issue_slot;
  logic        slot_open;
  logic [1:0]  config_op;
  logic        config_pixel_op;
  logic        config_conflict;
  logic        event_conflict;
  logic        take_config;
  logic        take_event;
  logic        has_pixel;
  logic        may_record;
  logic [3:0]  outstanding;
  logic [RETIRE_DELAY-1:0] retire_delay;

  logic [TABLE_DEPTH-1:0]         table_valid;
  logic [TABLE_DEPTH-1:0][10:0]   table_pixel;

  // Issue cadence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot <= 1'b1;
    end else begin
      issue_slot <= ~issue_slot;
    end
  end

  // Init sweep over every macro address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 9'd0;
      accept_enable <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'd511) begin
        sweep_active <= 1'b0;
        accept_enable <= 1'b1;
      end
    end
  end

  // Compare both candidates with the in-flight table
  assign config_op = cfg_word[28:27];
  assign config_pixel_op = (config_op == OP_WRITE_THRESH) || (config_op == OP_READ_PIXEL);

  always_comb begin
    config_conflict = 1'b0;
    event_conflict = 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (table_valid[i] && (table_pixel[i] == cfg_word[26:16])) begin
        config_conflict = 1'b1;
      end
      if (table_valid[i] && (table_pixel[i] == ord_pixel)) begin
        event_conflict = 1'b1;
      end
    end
  end

  // Choose configuration first, then the window head
  assign slot_open = issue_slot && accept_enable && ({5'd0, outstanding} < fifo_free);
  assign take_config = slot_open && cfg_valid && !(config_pixel_op && config_conflict);
  assign take_event = slot_open && !cfg_valid && ord_valid && !event_conflict;

  // Form the issued operation
  assign issue_valid = take_config || take_event;
  assign issue_config = cfg_valid;
  assign issue_op = config_op;
  assign issue_pixel = cfg_valid ? cfg_word[26:16] : ord_pixel;
  assign issue_late = ord_late && !cfg_valid;

  always_comb begin
    if (!cfg_valid) begin
      issue_time = ord_time;
    end else if (config_op == OP_READ_REG) begin
      issue_time = {16'd0, cfg_word[19:16], register_value};
    end else begin
      issue_time = {16'd0, cfg_word[19:0]};
    end
  end

  assign register_write = take_config && (config_op == OP_WRITE_REG);

  // Request the record read
  assign has_pixel = !cfg_valid || config_pixel_op;
  assign record_address = issue_pixel[8:0];

  always_comb begin
    record_read = 4'd0;
    if (issue_valid && (!cfg_valid || (config_op == OP_READ_PIXEL))) begin
      record_read[issue_pixel[10:9]] = 1'b1;
    end
  end

  // Take the word in the issue cycle. The window reloads its output register in the cycle
  // after a transfer, so a registered ready would leave every second slot empty.
  assign ord_ready = take_event;
  assign cfg_ready = take_config;

  // Age the in-flight table once a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_pixel <= '0;
    end else if (issue_slot) begin
      table_valid <= {table_valid[TABLE_DEPTH-2:0], issue_valid && has_pixel};
      table_pixel <= {table_pixel[TABLE_DEPTH-2:0], issue_pixel};
    end
  end

  // Count operations that may still write a record
  assign may_record = !cfg_valid || (config_op == OP_READ_REG) || (config_op == OP_READ_PIXEL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_delay <= '0;
      outstanding <= 4'd0;
    end else begin
      retire_delay <= {retire_delay[RETIRE_DELAY-2:0], record_retire};
      outstanding <= outstanding + {3'd0, issue_valid && may_record} - {3'd0, retire_delay[RETIRE_DELAY-1]};
    end
  end

endmodule
