// ============================================================================
// tb_acq_sweep.sv  Bench of the partition acq_sweep at its own ports
// ============================================================================

// The top's bench tests the partition where it stands, through the top's
// BIST controller, which never sends a command without bist_men. This bench
// drives the partition's BIST port directly and checks the rule of the
// Interface section 1.2 that a write or read command with bist_men low
// reaches no macro. Every other input is held idle, and every output is
// checked in every cycle after reset.
//
// +test=bist_port   gated commands, then a planted mismatch that each of the
//                   eight macros must report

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

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string test_name   = "";
  int    error_count = 0;
  int    check_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    check_count++;
    if (seen != wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  task automatic finish_bench();
    $display("checks %0d, errors %0d", check_count, error_count);
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else if (error_count == 0)
      $display("BENCH FAIL %s: no check was made", test_name);
    else
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, error_count, check_count);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle >= 2_000) begin
      fail("watchdog expired");
      finish_bench();
    end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  // With the sweep, capture and register ports idle, every output but
  // bist_fail stays at its idle value 0. bist_fail must equal the flags that
  // the current phase allows: none, or all eight in the same cycle.
  bit                    monitor_on     = 1'b0;
  bit                    fail_allowed   = 1'b0;
  logic [SWEEP_MACROS-1:0] fail_seen    = '0;

  always @(negedge clk) begin
    if (monitor_on) begin
      expect_equal("cfg_busy",   cfg_busy,   0);
      expect_equal("cfg_done",   cfg_done,   0);
      expect_equal("cfg_replay", cfg_replay, 0);
      expect_equal("seed_valid", seed_valid, 0);
      expect_equal("seed_index", seed_index, 0);
      expect_equal("seed_set",   seed_set,   0);
      expect_equal("seed_step",  seed_step,  0);
      expect_equal("seed_score", seed_score, 0);
      expect_equal("reg_ack",    reg_ack,    0);
      expect_equal("reg_rdata",  reg_rdata,  0);
      expect_equal("scan_out",   scan_out,   0);
      if (fail_allowed) begin
        check_count++;
        if (bist_fail != '0 && bist_fail != '1)
          fail($sformatf("bist_fail is 0x%0h, expected all flags or none in one cycle", bist_fail));
      end else begin
        expect_equal("bist_fail", bist_fail, 0);
      end
      fail_seen |= bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // BIST port
  // --------------------------------------------------------------------------

  // One command a cycle, applied after the falling edge
  task automatic command(input bit men, input bit wen, input bit ren,
                         input logic [MEM_ADDR_WIDTH-1:0] addr,
                         input bit data, input bit cmp);
    @(negedge clk);
    bist_men  = men;
    bist_wen  = wen;
    bist_ren  = ren;
    bist_addr = addr;
    bist_data = data;
    bist_cmp  = cmp;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) command(0, 0, 0, '0, 0, 0);
  endtask

  // The enable rises and falls with idle cycles around it, as the rules of
  // the Interface section 1.2 ask for a change of bist_en.
  task automatic bist_enable(input bit value);
    @(negedge clk);
    bist_en = value;
    idle(4);
  endtask

  localparam logic [SWEEP_MACROS-1:0]   ALL_FLAGS = '1;
  localparam logic [MEM_ADDR_WIDTH-1:0] ADDR_A    = 8'h35;
  localparam logic [MEM_ADDR_WIDTH-1:0] ADDR_B    = 8'hca;

  task automatic test_bist_port();
    // Background 0 at two addresses, by commands within the rules
    bist_enable(1);
    command(1, 1, 0, ADDR_A, 0, 0);
    command(1, 1, 0, ADDR_B, 0, 0);
    idle(1);

    // Writes of 1 and reads with bist_men low: none may reach a macro
    command(0, 1, 0, ADDR_A, 1, 0);
    command(0, 1, 0, ADDR_B, 1, 0);
    command(0, 0, 1, ADDR_A, 1, 0);
    command(0, 1, 1, ADDR_B, 1, 0);
    idle(1);

    // Both words still hold 0 in every macro: no flag may rise
    command(1, 0, 1, ADDR_A, 0, 1);
    command(1, 0, 1, ADDR_B, 0, 1);
    idle(12);
    expect_equal("flags after the gated commands", fail_seen, 0);

    // The same read against 1 must set every flag, so the compare above
    // could have failed
    fail_allowed = 1'b1;
    command(1, 0, 1, ADDR_A, 1, 1);
    idle(12);
    expect_equal("flags after a compare against the wrong background", fail_seen, ALL_FLAGS);
    fail_allowed = 1'b0;
    fail_seen    = '0;

    // A write of 1 with bist_men high does reach them
    command(1, 1, 0, ADDR_B, 1, 0);
    idle(1);
    command(1, 0, 1, ADDR_B, 1, 1);
    idle(12);
    expect_equal("flags after a write and compare of 1", fail_seen, 0);
    bist_enable(0);
  endtask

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

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    monitor_on = 1'b1;

    case (test_name)
      "bist_port": test_bist_port();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase

    idle(4);
    finish_bench();
  end

endmodule
