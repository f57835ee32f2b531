// Front-end time base
module qrec_time_base (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [15:0]      epoch,
  input  logic [3:0]       load_valid,
  input  logic [3:0][19:0] load_stamp,

  output logic [35:0]      unwrap_base,
  output logic [15:0]      unwrap_upper_plus,
  output logic [15:0]      unwrap_upper_minus,
  output logic [15:0]      base_epoch
);

  logic [35:0] base_q;
  logic        loaded_q;
  logic [1:0]  phase_q;
  logic [15:0] base_epoch_q;

  logic [19:0] first_stamp;
  logic        load;

  // Pick the lowest stream that loads
  always_comb begin
    first_stamp = load_stamp[3];
    for (int stream = 2; stream >= 0; stream--) begin
      if (load_valid[stream]) begin
        first_stamp = load_stamp[stream];
      end
    end
  end

  assign load = !loaded_q && (load_valid != 4'd0);

  // Unwrap against the value being loaded in the load cycle
  assign unwrap_base = loaded_q ? base_q : {epoch, first_stamp};
  assign unwrap_upper_plus = unwrap_base[35:20] + 16'd1;
  assign unwrap_upper_minus = unwrap_base[35:20] - 16'd1;

  // Load once, then count a tick every fourth cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      loaded_q <= 1'b0;
      phase_q <= '0;
      base_epoch_q <= '0;
    end else if (load) begin
      base_q <= {epoch, first_stamp};
      loaded_q <= 1'b1;
      phase_q <= '0;
      base_epoch_q <= epoch;
    end else if (loaded_q) begin
      phase_q <= phase_q + 2'd1;
      if (phase_q == 2'd3) begin
        base_q <= base_q + 36'd1;
      end
    end
  end

  assign base_epoch = base_epoch_q;

endmodule
