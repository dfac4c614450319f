// ============================================================================
// acq_timing_nco.sv  Interpolation timing NCO
// ============================================================================

module acq_timing_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [31:0] step,

  input  logic        corr_valid,
  input  logic [31:0] corr,

  output logic        mu_valid,
  output logic [15:0] mu,
  output logic        mu_ontime
);

  localparam logic signed [33:0] ONE         = 34'sh0_0100_0000;
  localparam logic signed [33:0] START_PHASE = 34'sh0_0200_0000;
  localparam logic        [31:0] STEP_MIN    = 32'h0100_0000;

  // --------------------------------------------------------------------------
  // Phase update
  // --------------------------------------------------------------------------

  // phase is the next interpolant's time minus the index of the last sample,
  // in input samples with 24 fraction bits
  logic signed [33:0] phase;
  logic               due;
  logic               ontime_next;

  logic        [31:0] step_used;
  logic signed [33:0] advance;
  logic signed [33:0] decrement;
  logic signed [33:0] correction;
  logic signed [33:0] phase_next;
  logic               emit;

  assign emit       = in_valid & due;
  assign step_used  = (step < STEP_MIN) ? STEP_MIN : step;
  assign advance    = emit ? $signed({2'b00, step_used}) : '0;
  assign decrement  = in_valid ? ONE : '0;
  assign correction = corr_valid ? 34'(signed'(corr)) : '0;
  assign phase_next = phase - decrement + advance + correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due         <= 1'b0;
      ontime_next <= 1'b1;
      mu_valid    <= 1'b0;
    end else if (restart) begin
      due         <= 1'b0;
      ontime_next <= 1'b1;
      mu_valid    <= 1'b0;
    end else begin
      mu_valid <= in_valid & phase_next[33];

      if (in_valid) begin
        due <= phase_next[33];
        if (due) begin
          ontime_next <= ~ontime_next;
        end
      end
    end
  end

  logic phase_clk;

  acq_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (restart | in_valid | corr_valid),
    .scan_en   (scan_en),
    .clk_gated (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= START_PHASE;
    end else if (restart) begin
      phase <= START_PHASE;
    end else begin
      phase <= phase_next;
    end
  end

  // --------------------------------------------------------------------------
  // Fractional interval
  // --------------------------------------------------------------------------

  logic mu_clk;

  acq_clock_gate u_mu_gate (
    .clk       (clk),
    .enable    (~restart & in_valid & phase_next[33]),
    .scan_en   (scan_en),
    .clk_gated (mu_clk)
  );

  always_ff @(posedge mu_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu        <= '0;
      mu_ontime <= 1'b0;
    end else begin
      mu        <= phase_next[23:8];
      mu_ontime <= due ? ~ontime_next : ontime_next;
    end
  end

endmodule
