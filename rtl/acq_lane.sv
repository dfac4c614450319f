// ============================================================================
// acq_lane.sv  Hypothesis lane with its own timing loop
// ============================================================================

module acq_lane
  import acq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,

  input  logic                                 run,
  input  logic                                 start,
  input  logic [RATE_WIDTH-1:0]                step,
  input  logic [SET_WIDTH-1:0]                 set,
  input  logic [3:0]                           kp_shift,
  input  logic [3:0]                           ki_shift,

  input  logic                                 sample_valid,
  input  logic [SAMPLE_WIDTH-1:0]              sample_i,
  input  logic [SAMPLE_WIDTH-1:0]              sample_q,
  input  logic [$clog2(CAPTURE_SAMPLES)-1:0]   sample_index,

  output logic                                 done,
  output logic [SCORE_WIDTH-1:0]               metric,
  output logic [SCORE_WIDTH-1:0]               energy,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [MEM_ADDR_WIDTH-1:0]            reg_addr,
  input  logic [COEF_WIDTH-1:0]                reg_wdata,
  output logic [COEF_WIDTH-1:0]                reg_rdata,

  input  logic                                 bist_en,
  input  logic                                 bist_men,
  input  logic                                 bist_wen,
  input  logic                                 bist_ren,
  input  logic [MEM_ADDR_WIDTH-1:0]            bist_addr,
  input  logic                                 bist_data,
  input  logic                                 bist_cmp,
  output logic                                 bist_fail
);

  localparam int INDEX_WIDTH = $clog2(CAPTURE_SAMPLES);

  // Cycles from the last sample at the lane's input register to its last
  // possible energy term: interpolator 4, Gardner 2, energy pipeline 3.
  localparam int INTERP_CYCLES = 4;
  localparam int ERR_CYCLES    = 2;
  localparam int DRAIN_CYCLES  = INTERP_CYCLES + ERR_CYCLES + 3;

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  // The lane's logic stops while it has no hypothesis. Its SRAM stays on
  // the free clock for register access and BIST.
  logic lane_clk;

  acq_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .clk_gated (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Restart and replay input
  // --------------------------------------------------------------------------

  logic                    restart;
  logic                    in_valid;
  logic [SAMPLE_WIDTH-1:0] in_i;
  logic [SAMPLE_WIDTH-1:0] in_q;
  logic                    in_late;
  logic                    in_last;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart  <= 1'b0;
      in_valid <= 1'b0;
      in_late  <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      restart  <= start;
      in_valid <= sample_valid & ~start;
      if (start) begin
        in_late <= 1'b0;
        in_last <= 1'b0;
      end else if (sample_valid) begin
        in_late <= sample_index[INDEX_WIDTH-1];
        in_last <= &sample_index;
      end else begin
        in_last <= 1'b0;
      end
    end
  end

  logic sample_clk;

  acq_clock_gate u_sample_gate (
    .clk       (lane_clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .clk_gated (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    in_i <= sample_i;
    in_q <= sample_q;
  end

  // --------------------------------------------------------------------------
  // Loop gains of the hypothesis
  // --------------------------------------------------------------------------

  // Both shifts are reduced by the octave of the rate word, floored at 0, so
  // that the loop's correction per symbol stays within a factor of two of
  // the same fraction of a symbol at every rate.
  logic [2:0] rate_octave;
  logic [3:0] loop_kp_shift;
  logic [3:0] loop_ki_shift;

  always_comb begin
    rate_octave = '0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (step[24+bit_index]) begin
        rate_octave = 3'(bit_index);
      end
    end
  end

  logic gain_clk;

  acq_clock_gate u_gain_gate (
    .clk       (lane_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .clk_gated (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp_shift <= '0;
      loop_ki_shift <= '0;
    end else begin
      loop_kp_shift <= (kp_shift > 4'(rate_octave)) ? kp_shift - 4'(rate_octave) : 4'd0;
      loop_ki_shift <= (ki_shift > 4'(rate_octave)) ? ki_shift - 4'(rate_octave) : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Timing loop
  // --------------------------------------------------------------------------

  logic                      mu_valid;
  logic [15:0]               mu;
  logic                      mu_ontime;
  logic                      corr_valid;
  logic [31:0]               corr;
  logic                      farrow_men;
  logic                      farrow_ren;
  logic [MEM_ADDR_WIDTH-1:0] farrow_addr;
  logic [COEF_WIDTH-1:0]     coef_rdata;
  logic                      interp_valid;
  logic [SAMPLE_WIDTH-1:0]   interp_i;
  logic [SAMPLE_WIDTH-1:0]   interp_q;
  logic                      interp_ontime;
  logic                      err_valid;
  logic [15:0]               err;

  acq_timing_nco u_nco (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .in_valid   (in_valid),
    .step       (step),
    .corr_valid (corr_valid),
    .corr       (corr),
    .mu_valid   (mu_valid),
    .mu         (mu),
    .mu_ontime  (mu_ontime)
  );

  acq_farrow u_farrow (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .mu_valid   (mu_valid),
    .mu         (mu),
    .mu_ontime  (mu_ontime),
    .coef_set   (set),
    .coef_renew (1'b0),
    .coef_men   (farrow_men),
    .coef_ren   (farrow_ren),
    .coef_addr  (farrow_addr),
    .coef_rdata (coef_rdata),
    .out_valid  (interp_valid),
    .out_i      (interp_i),
    .out_q      (interp_q),
    .out_ontime (interp_ontime)
  );

  acq_gardner u_gardner (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .in_valid  (interp_valid),
    .in_i      (interp_i),
    .in_q      (interp_q),
    .in_ontime (interp_ontime),
    .err_valid (err_valid),
    .err       (err)
  );

  acq_loop_filter u_loop_filter (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .enable     (1'b1),
    .kp_shift   (loop_kp_shift),
    .ki_shift   (loop_ki_shift),
    .err_valid  (err_valid),
    .err        (err),
    .corr_valid (corr_valid),
    .corr       (corr),
    .integrator ()
  );

  // --------------------------------------------------------------------------
  // Scoring
  // --------------------------------------------------------------------------

  // The second-half flag of each closing sample is delayed to the
  // interpolant and again to its error. It changes once per replay, so a
  // plain delay line aligns it.
  logic [INTERP_CYCLES+ERR_CYCLES-1:0] late_delay;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_delay <= '0;
    end else begin
      late_delay <= {late_delay[INTERP_CYCLES+ERR_CYCLES-2:0], in_late & ~restart};
    end
  end

  acq_lane_score u_score (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .interp_valid  (interp_valid),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .interp_ontime (interp_ontime),
    .interp_late   (late_delay[INTERP_CYCLES-1]),
    .err_valid     (err_valid),
    .err           (err),
    .err_late      (late_delay[INTERP_CYCLES+ERR_CYCLES-1]),
    .metric        (metric),
    .energy        (energy)
  );

  // --------------------------------------------------------------------------
  // End of replay
  // --------------------------------------------------------------------------

  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_count;
  logic                              draining;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_count <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      if (restart) begin
        draining <= 1'b0;
      end else if (in_last) begin
        draining    <= 1'b1;
        drain_count <= '0;
      end else if (draining) begin
        drain_count <= drain_count + 1'b1;
        if (drain_count == ($bits(drain_count))'(DRAIN_CYCLES - 1)) begin
          draining <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient SRAM
  // --------------------------------------------------------------------------

  logic                      access_men;
  logic                      access_wen;
  logic                      access_ren;
  logic [MEM_ADDR_WIDTH-1:0] access_addr;
  logic [COEF_WIDTH-1:0]     access_din;
  logic                      macro_men;
  logic                      macro_ren;
  logic [MEM_ADDR_WIDTH-1:0] macro_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_men <= 1'b0;
      access_wen <= 1'b0;
      access_ren <= 1'b0;
    end else begin
      access_men <= reg_req;
      access_wen <= reg_req & reg_write;
      access_ren <= reg_req & ~reg_write;
    end
  end

  logic access_clk;

  acq_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (reg_req),
    .scan_en   (scan_en),
    .clk_gated (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= reg_addr;
    access_din  <= reg_wdata;
  end

  // The interpolator's request registers freeze when the lane clock stops,
  // so they are masked by run. Register accesses come only while no lane
  // runs, so the two sources never meet.
  assign macro_men  = (farrow_men & run) | access_men;
  assign macro_ren  = (farrow_ren & run) | access_ren;
  assign macro_addr = access_men ? access_addr : farrow_addr;

  acq_sram #(
    .WIDTH (64)
  ) u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (macro_men),
    .wen       (access_wen),
    .ren       (macro_ren),
    .addr      (macro_addr),
    .din       (access_din),
    .rdata     (coef_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_fail (bist_fail)
  );

  assign reg_rdata = coef_rdata;

endmodule
