// ============================================================================
// tb_acq_sweep.sv  Self-checking testbench of acq_sweep at its own ports
// ============================================================================

`timescale 1ns/1ps

module tb_acq_sweep;

  import acq_pkg::*;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic                       clk;
  logic                       rst_n;

  logic                       cap_valid;
  logic [SAMPLE_WIDTH-1:0]    cap_i;
  logic [SAMPLE_WIDTH-1:0]    cap_q;
  logic                       cap_start;

  logic                       cfg_start;
  logic                       cfg_abort;
  logic [COUNT_WIDTH-1:0]     cfg_count;
  logic [RATE_WIDTH-1:0]      cfg_step0;
  logic [RATE_WIDTH-1:0]      cfg_step_inc;
  logic [SET_WIDTH-1:0]       cfg_set0;
  logic [2:0]                 cfg_set_shift;
  logic [3:0]                 cfg_kp_shift;
  logic [3:0]                 cfg_ki_shift;
  logic                       cfg_busy;
  logic                       cfg_done;
  logic [HYP_WIDTH-1:0]       cfg_replay;

  logic                       seed_valid;
  logic [HYP_WIDTH-1:0]       seed_index;
  logic [SET_WIDTH-1:0]       seed_set;
  logic [RATE_WIDTH-1:0]      seed_step;
  logic [SCORE_WIDTH-1:0]     seed_score;

  logic                       reg_req;
  logic                       reg_write;
  logic [MEM_INDEX_WIDTH-1:0] reg_sel;
  logic [MEM_ADDR_WIDTH-1:0]  reg_addr;
  logic [COEF_WIDTH-1:0]      reg_wdata;
  logic                       reg_ack;
  logic [COEF_WIDTH-1:0]      reg_rdata;

  logic                       bist_en;
  logic                       bist_men;
  logic                       bist_wen;
  logic                       bist_ren;
  logic [MEM_ADDR_WIDTH-1:0]  bist_addr;
  logic                       bist_data;
  logic                       bist_cmp;
  logic [SWEEP_MACROS-1:0]    bist_fail;

  logic [3:0]                 scan_in;
  logic                       scan_en;
  logic                       test_mode;
  logic [3:0]                 scan_out;

  acq_sweep dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cap_valid     (cap_valid),
    .cap_i         (cap_i),
    .cap_q         (cap_q),
    .cap_start     (cap_start),
    .cfg_start     (cfg_start),
    .cfg_abort     (cfg_abort),
    .cfg_count     (cfg_count),
    .cfg_step0     (cfg_step0),
    .cfg_step_inc  (cfg_step_inc),
    .cfg_set0      (cfg_set0),
    .cfg_set_shift (cfg_set_shift),
    .cfg_kp_shift  (cfg_kp_shift),
    .cfg_ki_shift  (cfg_ki_shift),
    .cfg_busy      (cfg_busy),
    .cfg_done      (cfg_done),
    .cfg_replay    (cfg_replay),
    .seed_valid    (seed_valid),
    .seed_index    (seed_index),
    .seed_set      (seed_set),
    .seed_step     (seed_step),
    .seed_score    (seed_score),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_sel       (reg_sel),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_fail     (bist_fail),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  real clk_half_ns = 3.571;

  initial begin
    real period_ns;
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
  end

  initial begin
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // Cycle count, read at the rising edge before it increments. Inputs set
  // after the falling edge of cycle n are presented in cycle n.
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  longint watchdog_cycles = 2_000;

  `include "tb_verdict.svh"

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail("watchdog expired");
      finish_bench();
    end

  `include "tb_sweep_monitor.svh"
  `include "tb_sweep_drive.svh"
  `include "tb_sweep_bist.svh"
  `include "tb_sweep_tests.svh"

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n         = 1'b0;
    cap_valid     = 1'b0;
    cap_i         = '0;
    cap_q         = '0;
    cap_start     = 1'b0;
    cfg_start     = 1'b0;
    cfg_abort     = 1'b0;
    cfg_count     = '0;
    cfg_step0     = '0;
    cfg_step_inc  = '0;
    cfg_set0      = '0;
    cfg_set_shift = '0;
    cfg_kp_shift  = '0;
    cfg_ki_shift  = '0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_sel       = '0;
    reg_addr      = '0;
    reg_wdata     = '0;
    bist_en       = 1'b0;
    bist_men      = 1'b0;
    bist_wen      = 1'b0;
    bist_ren      = 1'b0;
    bist_addr     = '0;
    bist_data     = 1'b0;
    bist_cmp      = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    shadow_forget();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    monitor_on = 1'b1;

    case (test_name)
      "bist_port":   test_bist_port();
      "bist_march":  test_bist_march();
      "registers":   test_registers();
      "capture":     test_capture();
      "sweep":       test_sweep();
      "sweep_edges": test_sweep_edges();
      "abort":       test_abort();
      "reset":       test_reset();
      "workload":    test_workload();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    idle(4);
    finish_bench();
  end

endmodule
