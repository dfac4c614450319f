// ============================================================================
// tb_acq_sweep_extra.sv  Read register and hypothesis set tests of acq_sweep
// ============================================================================

`timescale 1ns/1ps

module tb_acq_sweep_extra;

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
  // Clock and cycle count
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
  // Verdict, watchdog and the shared partition helpers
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

  // ==========================================================================
  // Read register of each wrapper
  // ==========================================================================

  // Flags of a compared read, due six cycles after its command (Interface,
  // section 1.2)
  localparam int FAIL_CYCLES = 6;

  // A read command with bist_men low reaches no macro and leaves the read
  // register alone, so its compare judges the word of the last real read.
  task automatic gated_compare(input logic [MEM_ADDR_WIDTH-1:0] addr, input bit data,
                               input logic [SWEEP_MACROS-1:0] flags);
    command(0, 0, 1, addr, data, 1);
    if (flags != '0)
      fail_due[cycle + FAIL_CYCLES] = flags;
  endtask

  task automatic test_read_register();
    watchdog_cycles = 4_000;
    fail_latency    = FAIL_CYCLES;
    fail_exact      = 1'b1;

    // Every read register holds zeros from a compared read of a zero word
    bist_enable(1);
    bist_write(ADDR_A, 0);
    bist_write(ADDR_B, 0);
    idle(1);
    bist_read(ADDR_A, 0);
    idle(12);
    bist_enable(0);

    // Register-port writes of ones load no read register
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_write_word(SEL_LANE0 + macro, ADDR_B, '1);
    reg_drain();

    bist_enable(1);
    gated_compare(ADDR_B, 0, '0);
    idle(2);
    gated_compare(ADDR_B, 1, ALL_FLAGS);
    idle(12);

    // A real read of the ones loads every register
    bist_read(ADDR_B, 1);
    idle(2);
    gated_compare(ADDR_A, 1, '0);
    idle(2);
    gated_compare(ADDR_A, 0, ALL_FLAGS);
    idle(12);
    bist_enable(0);

    // Register-port reads load them too, and a write behind each read does
    // not replace the word just read
    for (int macro = 0; macro < SWEEP_MACROS; macro++) begin
      reg_read_word(SEL_LANE0 + macro, ADDR_A);
      reg_write_word(SEL_LANE0 + macro, ADDR_B, {$urandom, $urandom});
    end
    reg_drain();
    bist_enable(1);
    gated_compare(ADDR_B, 0, '0);
    idle(2);
    gated_compare(ADDR_B, 1, ALL_FLAGS);
    idle(12);
    bist_enable(0);
    expect_equal("flags still due", fail_due.size(), 0);
  endtask

  // ==========================================================================
  // Hypothesis sets held at 63
  // ==========================================================================

  // Cycles after the last cap_valid, from the Interface section 1.3, where
  // that sample is P + 2
  localparam longint FIRST_REPLAY  = 8_215;
  localparam longint REPLAY_PERIOD = 8_209;

  // L(x) and the score of the specification's section 5.12.2
  function automatic int log_approx(input logic [31:0] value);
    int top;
    if (value == 0)
      return 0;
    top = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (value[bit_index])
        top = bit_index;
    return 256 * top + int'((64'(value) << 8) >> top) - 256;
  endfunction

  function automatic int score_of(input logic [63:0] record);
    if ($signed(record[31:0]) <= 0)
      return -32768;
    return 2 * log_approx(record[31:0]) - log_approx(record[63:32]);
  endfunction

  // Read data of every acknowledged read, in order
  logic [COEF_WIDTH-1:0] read_log [$];

  always @(posedge clk)
    if (monitor_on && rst_n && reg_ack)
      read_log.push_back(reg_rdata);

  // Status and replay count of one sweep from its start; the seed fields are
  // judged by the caller once the records have been read
  task automatic follow_sweep(input longint last_sample, input int count);
    int replays;
    replays = (count + 1) / 2;

    wait_cycle(start_cycle + 3);
    care_status    = 1'b1;
    care_replay    = 1'b1;
    care_seed      = 1'b1;
    exp_busy       = 1'b1;
    exp_done       = 1'b0;
    exp_replay     = '0;
    exp_seed_valid = 1'b0;

    for (int replay = 0; replay < replays; replay++) begin
      wait_cycle(last_sample + FIRST_REPLAY + longint'(replay) * REPLAY_PERIOD);
      exp_replay = HYP_WIDTH'(replay + 1);
    end

    wait_cycle(last_sample + FIRST_REPLAY + 6 + longint'(replays - 1) * REPLAY_PERIOD
               + longint'(count));
    care_seed  = 1'b0;
    exp_busy   = 1'b0;
    exp_done   = 1'b1;
    done_cycle = cycle;
    expect_equal("seed_valid as the sweep ends", seed_valid, 1);
  endtask

  localparam int SET_COUNT = 67;
  localparam int SET_LAST  = 63;

  task automatic test_set_limit();
    logic [COEF_WIDTH-1:0] records [SET_COUNT];
    logic [RATE_WIDTH-1:0] step0;
    int                    score;

    watchdog_cycles = 320_000;
    noise_on = 1'b1;
    $readmemh({CASES, "coef_bank.hex"}, coef_words);
    $readmemh({CASES, "sweep_snapshot.hex"}, snapshot_words);

    // Set 63 holds the bank's words and every other set zeros, so that a
    // hypothesis given any other set scores apart from the rest
    for (int addr = 0; addr < 4 * SET_LAST; addr++)
      coef_words[addr] = '0;
    load_lane_sets(0, SET_LAST);

    // Hypotheses 0 to 66 share one rate word, and set0 + h passes 127
    // from h = 65 on either lane, so every one of them has set 63 and the
    // same record. Lane 1 is idle in the last replay.
    step0 = 32'h025E_B852;
    sweep_config[0] = step0;
    sweep_config[1] = 32'h0;
    sweep_config[2] = {8'h00, 4'd8, 4'd2, 5'd0, 3'd0, 2'd0, 6'(SET_LAST)};
    prefill_records(0, SET_COUNT + 1);

    capture_snapshot(1);
    start_sweep(SET_COUNT, last_sample_cycle + 1);
    follow_sweep(last_sample_cycle, SET_COUNT);
    access_refused = 1'b0;
    repeat (3) @(negedge clk);

    // Records 0 to 66 against each other, 67 and 68 keep their fill
    for (int hypothesis = 0; hypothesis < SET_COUNT; hypothesis++) begin
      shadow_known[SEL_REC_LO][hypothesis] = 1'b0;
      shadow_known[SEL_REC_HI][hypothesis] = 1'b0;
    end
    read_log.delete();
    for (int hypothesis = 0; hypothesis < SET_COUNT; hypothesis++) begin
      reg_read_word(SEL_REC_LO, hypothesis);
      reg_read_word(SEL_REC_HI, hypothesis);
    end
    reg_drain();
    expect_equal("record words read", read_log.size(), 2 * SET_COUNT);
    for (int hypothesis = 0; hypothesis < SET_COUNT && read_log.size() >= 2; hypothesis++) begin
      records[hypothesis][31:0]  = 32'(read_log.pop_front());
      records[hypothesis][63:32] = 32'(read_log.pop_front());
    end
    reg_check_macro(SEL_REC_LO, SET_COUNT, SET_COUNT + 1);
    reg_check_macro(SEL_REC_HI, SET_COUNT, SET_COUNT + 1);
    $display("record of every hypothesis: M %0d, E %0d", $signed(records[0][31:0]),
             records[0][63:32]);
    expect_true("record 0 has a positive metric", $signed(records[0][31:0]) > 0);
    for (int hypothesis = 1; hypothesis < SET_COUNT; hypothesis++)
      expect_equal($sformatf("record %0d against record 0", hypothesis), records[hypothesis],
                   records[0]);

    // All scores tie, so the seed is hypothesis 0
    score = score_of(records[0]);
    expect_equal("seed_valid", seed_valid, 1);
    expect_equal("seed_index", seed_index, 0);
    expect_equal("seed_set", seed_set, SET_LAST);
    expect_equal("seed_step", seed_step, step0);
    expect_equal("seed_score", seed_score, 32'(score));

    // The seed stands until the next start
    exp_seed_valid = 1'b1;
    exp_seed_index = '0;
    exp_seed_set   = SET_WIDTH'(SET_LAST);
    exp_seed_step  = step0;
    exp_seed_score = 32'(score);
    care_seed      = 1'b1;
    repeat (20) @(negedge clk);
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
    shadow_forget();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    monitor_on = 1'b1;

    case (test_name)
      "read_register": test_read_register();
      "set_limit":     test_set_limit();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase

    idle(4);
    finish_bench();
  end

endmodule
