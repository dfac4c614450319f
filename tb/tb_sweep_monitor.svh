// ============================================================================
// tb_sweep_monitor.svh  Expected partition outputs, checked every cycle
// ============================================================================

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------

  // The tests set these after a falling edge for the cycle that it starts.
  // A care bit cleared leaves its outputs unchecked where the documents do
  // not fix them.
  bit                      monitor_on      = 1'b0;

  bit                      care_status     = 1'b1;
  bit                      exp_busy        = 1'b0;
  bit                      exp_done        = 1'b0;
  bit                      care_replay     = 1'b1;
  logic [HYP_WIDTH-1:0]    exp_replay      = '0;
  bit                      care_seed       = 1'b1;
  bit                      exp_seed_valid  = 1'b0;
  logic [HYP_WIDTH-1:0]    exp_seed_index  = '0;
  logic [SET_WIDTH-1:0]    exp_seed_set    = '0;
  logic [RATE_WIDTH-1:0]   exp_seed_step   = '0;
  logic [SCORE_WIDTH-1:0]  exp_seed_score  = '0;

  // Register answers due, oldest first
  typedef struct {
    longint                due;
    bit                    read;
    bit                    care;
    logic [COEF_WIDTH-1:0] data;
  } answer_t;

  answer_t answers [$];

  // BIST flags: the first gated test allows all or none, the others expect
  // exact flags in exact cycles once the latency is known
  bit                      fail_allowed    = 1'b0;
  logic [SWEEP_MACROS-1:0] fail_seen       = '0;
  bit                      fail_exact      = 1'b0;
  logic [SWEEP_MACROS-1:0] fail_due [longint];
  bit                      fail_learning   = 1'b0;
  longint                  fail_first      = -1;
  logic [SWEEP_MACROS-1:0] fail_first_flags = '0;

  // Replay period as seen at cfg_replay, for the figure replay_cycles
  logic [HYP_WIDTH-1:0]    replay_last     = '0;
  longint                  replay_changed  = -1;
  longint                  replay_period   = 0;

  task automatic expect_idle_outputs();
    care_status    = 1'b1;
    exp_busy       = 1'b0;
    exp_done       = 1'b0;
    care_replay    = 1'b1;
    exp_replay     = '0;
    care_seed      = 1'b1;
    exp_seed_valid = 1'b0;
    exp_seed_index = '0;
    exp_seed_set   = '0;
    exp_seed_step  = '0;
    exp_seed_score = '0;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic void check_in_reset();
    expect_equal("cfg_busy in reset",   cfg_busy,   0);
    expect_equal("cfg_done in reset",   cfg_done,   0);
    expect_equal("cfg_replay in reset", cfg_replay, 0);
    expect_equal("seed_valid in reset", seed_valid, 0);
    expect_equal("seed_index in reset", seed_index, 0);
    expect_equal("seed_set in reset",   seed_set,   0);
    expect_equal("seed_step in reset",  seed_step,  0);
    expect_equal("seed_score in reset", seed_score, 0);
    expect_equal("reg_ack in reset",    reg_ack,    0);
    expect_equal("reg_rdata in reset",  reg_rdata,  0);
    expect_equal("bist_fail in reset",  bist_fail,  0);
  endfunction

  function automatic void check_sweep_outputs();
    if (care_status) begin
      expect_equal("cfg_busy", cfg_busy, exp_busy);
      expect_equal("cfg_done", cfg_done, exp_done);
    end
    if (care_replay)
      expect_equal("cfg_replay", cfg_replay, exp_replay);

    // Seed fields are zero whenever no seed is valid
    if (!seed_valid) begin
      expect_equal("seed_index without a seed", seed_index, 0);
      expect_equal("seed_set without a seed",   seed_set,   0);
      expect_equal("seed_step without a seed",  seed_step,  0);
      expect_equal("seed_score without a seed", seed_score, 0);
    end
    if (care_seed) begin
      expect_equal("seed_valid", seed_valid, exp_seed_valid);
      if (exp_seed_valid) begin
        expect_equal("seed_index", seed_index, exp_seed_index);
        expect_equal("seed_set",   seed_set,   exp_seed_set);
        expect_equal("seed_step",  seed_step,  exp_seed_step);
        expect_equal("seed_score", seed_score, exp_seed_score);
      end
    end
  endfunction

  function automatic void measure_replay_period();
    if (cfg_replay != replay_last) begin
      if (replay_last != '0 && cfg_replay == replay_last + 1'b1)
        replay_period = cycle - replay_changed;
      replay_last    = cfg_replay;
      replay_changed = cycle;
    end
  endfunction

  function automatic void check_register_port();
    if (answers.size() > 0 && answers[0].due < cycle) begin
      fail($sformatf("answer due in cycle %0d was passed", answers[0].due));
      void'(answers.pop_front());
    end
    if (answers.size() > 0 && answers[0].due == cycle) begin
      answer_t answer;
      answer = answers.pop_front();
      expect_equal("reg_ack five cycles after reg_req", reg_ack, 1);
      if (!answer.read)
        expect_equal("reg_rdata with a write's reg_ack", reg_rdata, 0);
      else if (answer.care)
        expect_equal("reg_rdata", reg_rdata, answer.data);
    end else begin
      expect_equal("reg_ack with no access due", reg_ack, 0);
      expect_equal("reg_rdata without reg_ack", reg_rdata, 0);
    end
  endfunction

  function automatic void check_bist_flags();
    if (fail_learning) begin
      if (bist_fail != '0) begin
        check_count++;
        if (fail_first < 0) begin
          fail_first       = cycle;
          fail_first_flags = bist_fail;
        end else begin
          fail($sformatf("bist_fail 0x%0h again after cycle %0d", bist_fail, fail_first));
        end
      end
    end else if (fail_exact) begin
      logic [SWEEP_MACROS-1:0] wanted;
      wanted = fail_due.exists(cycle) ? fail_due[cycle] : '0;
      expect_equal("bist_fail", bist_fail, wanted);
      if (fail_due.exists(cycle))
        fail_due.delete(cycle);
    end else if (fail_allowed) begin
      check_count++;
      if (bist_fail != '0 && bist_fail != '1)
        fail($sformatf("bist_fail is 0x%0h, expected all flags or none in one cycle", bist_fail));
    end else begin
      expect_equal("bist_fail", bist_fail, 0);
    end
    fail_seen |= bist_fail;
  endfunction

  // Outputs are sampled at the rising edge, before it updates them
  // scan_out is not judged: the layout flow drives it from the last flop of
  // each chain, so on the final netlist it follows functional state even
  // with scan_en low.
  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n) begin
        check_in_reset();
      end else begin
        check_sweep_outputs();
        measure_replay_period();
        check_register_port();
        check_bist_flags();
      end
    end
  end
