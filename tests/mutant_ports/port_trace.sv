// ============================================================================
// port_trace.sv  Every acq_sweep port, printed when any changes
// ============================================================================

module port_trace
  import acq_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       cap_valid,
  input logic [SAMPLE_WIDTH-1:0]    cap_i,
  input logic [SAMPLE_WIDTH-1:0]    cap_q,
  input logic                       cap_start,
  input logic                       cfg_start,
  input logic                       cfg_abort,
  input logic [COUNT_WIDTH-1:0]     cfg_count,
  input logic [RATE_WIDTH-1:0]      cfg_step0,
  input logic [RATE_WIDTH-1:0]      cfg_step_inc,
  input logic [SET_WIDTH-1:0]       cfg_set0,
  input logic [2:0]                 cfg_set_shift,
  input logic [3:0]                 cfg_kp_shift,
  input logic [3:0]                 cfg_ki_shift,
  input logic                       cfg_busy,
  input logic                       cfg_done,
  input logic [HYP_WIDTH-1:0]       cfg_replay,
  input logic                       seed_valid,
  input logic [HYP_WIDTH-1:0]       seed_index,
  input logic [SET_WIDTH-1:0]       seed_set,
  input logic [RATE_WIDTH-1:0]      seed_step,
  input logic [SCORE_WIDTH-1:0]     seed_score,
  input logic                       reg_req,
  input logic                       reg_write,
  input logic [MEM_INDEX_WIDTH-1:0] reg_sel,
  input logic [MEM_ADDR_WIDTH-1:0]  reg_addr,
  input logic [COEF_WIDTH-1:0]      reg_wdata,
  input logic                       reg_ack,
  input logic [COEF_WIDTH-1:0]      reg_rdata,
  input logic                       bist_en,
  input logic                       bist_men,
  input logic                       bist_wen,
  input logic                       bist_ren,
  input logic [MEM_ADDR_WIDTH-1:0]  bist_addr,
  input logic                       bist_data,
  input logic                       bist_cmp,
  input logic [SWEEP_MACROS-1:0]    bist_fail,
  input logic [3:0]                 scan_in,
  input logic                       scan_en,
  input logic                       test_mode,
  input logic [3:0]                 scan_out
);

  // --------------------------------------------------------------------------
  // Port groups
  // --------------------------------------------------------------------------

  logic [1+2*SAMPLE_WIDTH:0] capture;
  logic [127:0]              config_in;
  logic [127:0]              result;
  logic [159:0]              access;
  logic [31:0]               test;

  assign capture   = {rst_n, cap_valid, cap_start, cap_i, cap_q};
  assign config_in = 128'({cfg_start, cfg_abort, cfg_count, cfg_step0, cfg_step_inc, cfg_set0,
                           cfg_set_shift, cfg_kp_shift, cfg_ki_shift});
  assign result    = 128'({cfg_busy, cfg_done, cfg_replay, seed_valid, seed_index, seed_set,
                           seed_step, seed_score});
  assign access    = 160'({reg_req, reg_write, reg_sel, reg_addr, reg_wdata, reg_ack,
                           reg_rdata});
  assign test      = 32'({bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_data,
                          bist_cmp, bist_fail, scan_in, scan_en, test_mode, scan_out});

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------

  // The bench's free-running clock, because in the top the partition's own
  // stops with its rail while its inputs may still move. run.sh names the
  // bench in TRACE_BENCH.
  logic [1+2*SAMPLE_WIDTH:0] capture_last;
  logic [127:0]              config_last;
  logic [127:0]              result_last;
  logic [159:0]              access_last;
  logic [31:0]               test_last;

  always @(negedge `TRACE_BENCH.clk) begin
    if (capture !== capture_last || config_in !== config_last || result !== result_last
        || access !== access_last || test !== test_last) begin
      $display("PORTS %0d %h %h %h %h %h", `TRACE_BENCH.cycle, capture, config_in, result,
               access, test);
      capture_last = capture;
      config_last  = config_in;
      result_last  = result;
      access_last  = access;
      test_last    = test;
    end
  end

endmodule

bind acq_sweep port_trace u_port_trace (.*);
