// ============================================================================
// acq_lane_score.sv  Lock metric and S-curve energy of a lane
// ============================================================================

module acq_lane_score
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    restart,

  input  logic                    interp_valid,
  input  logic [SAMPLE_WIDTH-1:0] interp_i,
  input  logic [SAMPLE_WIDTH-1:0] interp_q,
  input  logic                    interp_ontime,
  input  logic                    interp_late,

  input  logic                    err_valid,
  input  logic [15:0]             err,
  input  logic                    err_late,

  output logic [SCORE_WIDTH-1:0]  metric,
  output logic [SCORE_WIDTH-1:0]  energy
);

  localparam int MAG_WIDTH    = SAMPLE_WIDTH + 1;
  localparam int SHIFT_WIDTH  = 16 - 4;
  localparam int SQUARE_WIDTH = 2 * SHIFT_WIDTH;

  function automatic logic [SAMPLE_WIDTH-1:0] magnitude(input logic [SAMPLE_WIDTH-1:0] value);
    return value[SAMPLE_WIDTH-1] ? -value : value;
  endfunction

  // --------------------------------------------------------------------------
  // Lock metric
  // --------------------------------------------------------------------------

  logic                 mag_valid;
  logic                 mag_ontime;
  logic                 mag_late;
  logic [MAG_WIDTH-1:0] mag_sum;
  logic [MAG_WIDTH-1:0] mid_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid  <= 1'b0;
      mag_ontime <= 1'b0;
      mag_late   <= 1'b0;
    end else begin
      mag_valid <= interp_valid & ~restart;
      if (interp_valid) begin
        mag_ontime <= interp_ontime;
        mag_late   <= interp_late;
      end
    end
  end

  logic magnitude_clk;
  logic mid_clk;
  logic metric_clk;

  acq_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (interp_valid),
    .scan_en   (scan_en),
    .clk_gated (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    mag_sum <= MAG_WIDTH'(magnitude(interp_i)) + MAG_WIDTH'(magnitude(interp_q));
  end

  // The mid sample before each on-time sample is the one subtracted from it
  acq_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (restart | (mag_valid & ~mag_ontime)),
    .scan_en   (scan_en),
    .clk_gated (mid_clk)
  );

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_sum <= '0;
    end else if (restart) begin
      mid_sum <= '0;
    end else begin
      mid_sum <= mag_sum;
    end
  end

  logic signed [MAG_WIDTH:0]     metric_term;
  logic signed [SCORE_WIDTH:0]   metric_next;
  logic signed [SCORE_WIDTH-1:0] metric_max;
  logic signed [SCORE_WIDTH-1:0] metric_min;

  assign metric_term = $signed({1'b0, mag_sum}) - $signed({1'b0, mid_sum});
  assign metric_next = $signed({metric[SCORE_WIDTH-1], metric}) + (SCORE_WIDTH+1)'(metric_term);
  assign metric_max  = {1'b0, {(SCORE_WIDTH-1){1'b1}}};
  assign metric_min  = {1'b1, {(SCORE_WIDTH-1){1'b0}}};

  acq_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (restart | (mag_valid & mag_ontime & mag_late)),
    .scan_en   (scan_en),
    .clk_gated (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (restart) begin
      metric <= '0;
    end else if (metric_next[SCORE_WIDTH] != metric_next[SCORE_WIDTH-1]) begin
      metric <= metric_next[SCORE_WIDTH] ? metric_min : metric_max;
    end else begin
      metric <= metric_next[SCORE_WIDTH-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // S-curve energy
  // --------------------------------------------------------------------------

  logic                    shift_valid;
  logic [SHIFT_WIDTH-1:0]  err_shifted;
  logic                    square_valid;
  logic [SQUARE_WIDTH-1:0] err_square;
  logic [SCORE_WIDTH:0]    energy_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid  <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      shift_valid  <= err_valid & err_late & ~restart;
      square_valid <= shift_valid & ~restart;
    end
  end

  logic shift_clk;
  logic square_clk;
  logic energy_clk;

  acq_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (err_valid),
    .scan_en   (scan_en),
    .clk_gated (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    err_shifted <= err[15:4];
  end

  acq_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (shift_valid),
    .scan_en   (scan_en),
    .clk_gated (square_clk)
  );

  always_ff @(posedge square_clk) begin
    err_square <= SQUARE_WIDTH'($signed(err_shifted) * $signed(err_shifted));
  end

  assign energy_next = {1'b0, energy} + (SCORE_WIDTH+1)'(err_square);

  acq_clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (restart | square_valid),
    .scan_en   (scan_en),
    .clk_gated (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (restart) begin
      energy <= '0;
    end else begin
      energy <= energy_next[SCORE_WIDTH] ? {SCORE_WIDTH{1'b1}} : energy_next[SCORE_WIDTH-1:0];
    end
  end

endmodule
