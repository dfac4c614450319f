// ============================================================================
// tb_sweep_tests.svh  Tests of the partition at its own ports
// ============================================================================

  // --------------------------------------------------------------------------
  // Common setup
  // --------------------------------------------------------------------------

  task automatic load_common_vectors();
    $readmemh({CASES, "coef_bank.hex"}, coef_words);
    $readmemh({CASES, "port_timing.hex"}, timing_words);
  endtask

  task automatic load_snapshot(input string name);
    $readmemh({CASES, name}, snapshot_words);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [COEF_WIDTH-1:0] pattern;
    watchdog_cycles = 12_000;
    noise_on = 1'b1;

    // Every word of every macro, with data above each macro's width
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      for (int addr = 0; addr < 256; addr++) begin
        pattern = {8'(macro), 8'(addr), 8'(~addr), 8'(macro * 37), $urandom};
        reg_write_word(SEL_LANE0 + macro, addr, pattern);
      end
    reg_drain();
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_check_macro(SEL_LANE0 + macro);

    // A read right behind a write of the same word, and writes and reads
    // alternating between macros
    for (int step = 0; step < 64; step++) begin
      int sel;
      int addr;
      sel  = SEL_LANE0 + step % SWEEP_MACROS;
      addr = (step * 53) % 256;
      reg_write_word(sel, addr, {$urandom, $urandom});
      reg_read_word(sel, addr);
      reg_read_word(SEL_LANE0 + (step + 3) % SWEEP_MACROS, (addr + 1) % 256);
    end
    reg_drain();

    // The broadcast index writes both lanes and nothing else
    for (int addr = 0; addr < 256; addr += 17)
      reg_write_word(SEL_LANES, addr, {$urandom, $urandom});
    reg_drain();
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_check_macro(SEL_LANE0 + macro);

    // Gaps between accesses
    for (int step = 0; step < 16; step++) begin
      reg_write_word(SEL_LANE0 + step % SWEEP_MACROS, step, {$urandom, $urandom});
      repeat (step % 7) @(negedge clk);
      reg_read_word(SEL_LANE0 + (step + 5) % SWEEP_MACROS, step);
      reg_drain();
    end
  endtask

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // Accesses during a capture are answered, read 0 and change no word
  task automatic access_during_capture();
    for (int macro = 0; macro < SWEEP_MACROS; macro++) begin
      reg_read_word(SEL_LANE0 + macro, planted_addr(macro));
      reg_write_word(SEL_LANE0 + macro, planted_addr(macro), {$urandom, $urandom});
    end
    reg_write_word(SEL_LANES, 3, {$urandom, $urandom});
  endtask

  task automatic test_capture();
    watchdog_cycles = 45_000;
    noise_on = 1'b1;
    load_common_vectors();

    // Known words outside the snapshot
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      if (macro < 2 || macro >= 6) begin
        reg_write_word(SEL_LANE0 + macro, planted_addr(macro), {$urandom, $urandom});
        reg_write_word(SEL_LANE0 + macro, 3, {$urandom, $urandom});
      end
    reg_drain();

    // Dense samples, with accesses in the middle of the window
    load_snapshot("sweep_snapshot.hex");
    fork
      capture_snapshot(1);
      begin
        repeat (600) @(negedge clk);
        access_during_capture();
      end
    join
    access_refused = 1'b0;
    repeat (4) @(negedge clk);
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_check_macro(SEL_LANE0 + macro);

    // cap_start ahead of the first sample, at the top's rate
    load_snapshot("sweep_rail_snapshot.hex");
    capture_snapshot(0, 3);
    access_refused = 1'b0;
    repeat (4) @(negedge clk);
    for (int snap = 0; snap < 4; snap++)
      reg_check_macro(SEL_SNAP0 + snap);

    // Sparse samples
    load_snapshot("sweep_snapshot.hex");
    capture_snapshot(2, 1);
    access_refused = 1'b0;
    repeat (4) @(negedge clk);
    for (int snap = 0; snap < 4; snap++)
      reg_check_macro(SEL_SNAP0 + snap);
  endtask

  // --------------------------------------------------------------------------
  // Sweeps
  // --------------------------------------------------------------------------

  function automatic timing_t case_timing(input int count);
    return timing_of(count > 256 ? 256 : count);
  endfunction

  task automatic load_sweep_best(input int count);
    logic [91:0] best_words [5];
    $readmemh({CASES, "sweep_cfg.hex"}, sweep_config);
    $readmemh({CASES, "sweep_records.hex"}, record_words);
    $readmemh({CASES, "sweep_best.hex"}, best_words);
    foreach (best_words[line])
      if (int'(best_words[line][91:80]) == count)
        best_word = best_words[line];
  endtask

  // Accesses in a replay: reads give 0 and writes reach no word. A write
  // to a lane word in use would change the records.
  task automatic access_during_sweep();
    reg_read_word(SEL_LANE0, 4 * set_of(0));
    reg_read_word(SEL_SNAP0 + 1, 7);
    reg_read_word(SEL_REC_LO, 1);
    reg_write_word(SEL_LANES, 4 * set_of(0) + 1, {$urandom, $urandom});
    reg_write_word(SEL_LANE0 + 1, 4 * set_of(1) + 2, {$urandom, $urandom});
    reg_write_word(SEL_SNAP0 + 2, 9, {$urandom, $urandom});
    reg_write_word(SEL_REC_HI, 0, {$urandom, $urandom});
    reg_write_word(SEL_REC_LO, 6, {$urandom, $urandom});
  endtask

  // A start with other settings while the sweep runs is ignored
  task automatic stray_start(input longint at);
    wait_cycle(at);
    cfg_start     = 1'b1;
    cfg_count     = 9'd1;
    cfg_step0     = ~sweep_config[0];
    cfg_set0      = ~sweep_config[2][5:0];
    @(negedge clk);
    cfg_start = 1'b0;
  endtask

  task automatic test_sweep();
    timing_t timing;
    watchdog_cycles = 130_000;
    noise_on = 1'b1;
    load_common_vectors();
    load_snapshot("sweep_snapshot.hex");

    // Three hypotheses at the top's sample rate; the best is lane 1's first
    load_sweep_case("port_middle");
    timing = case_timing(3);
    prepare_sweep(3, 7);
    capture_snapshot(0);
    launch_sweep(3);

    // Accesses in each replay and in the best pick, and a stray start
    wait_cycle(last_sample_cycle + 3000);
    access_during_sweep();
    stray_start(last_sample_cycle + 5000);
    wait_cycle(last_sample_cycle + timing.first + 1000);
    access_during_sweep();
    wait_cycle(last_sample_cycle + timing.first + timing.period + 3);
    reg_read_word(SEL_REC_LO, 0);
    reg_read_word(SEL_REC_HI, 2);
    wait_sweep_done();
    check_records(3, 7);

    // Replays leave the snapshot and the lanes' words as they were
    for (int sel = SEL_LANE0; sel < SEL_REC_LO; sel++)
      reg_check_macro(sel);

    // Six hypotheses, three replays; the best is the last record, whose
    // metric has its leading one in bit 13
    load_sweep_case("sweep_window");
    run_sweep(6, 1, 7);

    // One hypothesis from dense samples, lane 1 idle, sets loaded per lane
    load_sweep_best(1);
    run_sweep(1, 1, 3, 1'b0);

    // Two from sparse samples, with the seed of the last sweep standing
    // until the start clears it
    load_sweep_best(2);
    run_sweep(2, 2, 3);
  endtask

  // --------------------------------------------------------------------------
  // Edge configurations
  // --------------------------------------------------------------------------

  // Start and abort in the same cycle: abort wins, nothing starts
  task automatic start_with_abort();
    longint aborted;
    @(negedge clk);
    cfg_start = 1'b1;
    cfg_abort = 1'b1;
    cfg_count = 9'd2;
    aborted   = cycle;
    sweep_epoch++;
    @(negedge clk);
    cfg_start = 1'b0;
    cfg_abort = 1'b0;
    wait_cycle(aborted + 3);
    exp_busy       = 1'b0;
    exp_done       = 1'b0;
    exp_seed_valid = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  task automatic zero_count(input longint at = -1);
    done_cycle = -1;
    start_sweep(0, at);
    expect_sweep(start_cycle, start_cycle - timing_of(0).start, 0);
    repeat (10) @(negedge clk);
  endtask

  task automatic test_sweep_edges();
    timing_t timing;
    watchdog_cycles = 130_000;
    noise_on = 1'b1;
    load_common_vectors();

    // Count 0 ends at once with done and no seed, with no capture
    sweep_config = '{default: '0};
    zero_count();
    start_with_abort();
    zero_count();
    abort_sweep();
    repeat (10) @(negedge clk);

    // Sets held at 63, rate words below 1.0 and wrapped, and a start during
    // the capture, which then waits for the window to complete
    load_snapshot("sweep_snapshot.hex");
    load_sweep_case("port_edge");
    prepare_sweep(4, 5);
    done_cycle = -1;
    fork
      capture_snapshot(1);
      begin
        repeat (1000) @(negedge clk);
        start_sweep(4);
        fork
          expect_sweep(start_cycle, start_cycle + 100_000, 4);
        join_none
      end
    join
    fork
      expect_sweep(start_cycle, last_sample_cycle, 4, 2);
    join_none
    wait_sweep_done();
    check_records(4, 5);

    // A snapshot of zeros scores every record at the floor; the tie keeps
    // hypothesis 0. cap_start comes ahead of the first sample.
    foreach (snapshot_words[index])
      snapshot_words[index] = '0;
    load_sweep_case("port_zero");
    prepare_sweep(2, 3);
    capture_snapshot(1, 2);
    launch_sweep(2);
    wait_sweep_done();
    check_records(2, 3);

    // Lane 1's integrator rides its rail, and one correction lands just
    // below it; both loop shifts are floored at 0
    load_snapshot("sweep_rail_snapshot.hex");
    load_sweep_case("sweep_rail");
    run_sweep(2, 0, 3);

    // Full-scale samples saturate the Gardner error both ways
    load_snapshot("port_loud_snapshot.hex");
    load_sweep_case("port_loud");
    run_sweep(2, 1, 3);

    // A count above 256 is taken as 256: replays go on past the count's
    // low bits, and the sweep is aborted after two
    load_snapshot("sweep_snapshot.hex");
    load_sweep_best(256);
    timing = case_timing(256);
    prepare_sweep(257, 5);
    capture_snapshot(1);
    launch_sweep(257);
    wait_cycle(last_sample_cycle + timing.first + timing.period + 40);
    abort_sweep();
    access_refused = 1'b0;
    repeat (4) @(negedge clk);
    check_records(4, 5);
  endtask

  // --------------------------------------------------------------------------
  // Abort
  // --------------------------------------------------------------------------

  task automatic test_abort();
    timing_t timing;
    watchdog_cycles = 120_000;
    noise_on = 1'b1;
    load_common_vectors();
    load_snapshot("sweep_snapshot.hex");
    load_sweep_case("port_middle");
    timing = case_timing(3);
    prepare_sweep(3, 5);

    // In the capture, with the start already taken
    fork
      capture_snapshot(1, 0, 700);
      begin
        repeat (300) @(negedge clk);
        start_sweep(3);
        fork
          expect_sweep(start_cycle, start_cycle + 100_000, 3);
        join_none
      end
    join
    abort_sweep();
    access_refused = 1'b0;
    repeat (5) @(negedge clk);
    reg_check_macro(SEL_REC_LO, 0, 5);

    // In the first replay: no record is written
    capture_snapshot(0);
    launch_sweep(3);
    wait_cycle(last_sample_cycle + 2500);
    abort_sweep();
    access_refused = 1'b0;
    repeat (5) @(negedge clk);
    check_records(0, 5);

    // In the second replay: only the first replay's records stand
    capture_snapshot(1);
    launch_sweep(3);
    wait_cycle(last_sample_cycle + timing.first + 1000);
    abort_sweep();
    access_refused = 1'b0;
    repeat (5) @(negedge clk);
    check_records(2, 5);

    // In the best pick, between the last replay and the seed
    prefill_records(0, 5);
    capture_snapshot(1);
    launch_sweep(3);
    wait_cycle(last_sample_cycle + timing.first + timing.period + 3);
    abort_sweep();
    access_refused = 1'b0;
    repeat (5) @(negedge clk);
    check_records(3, 5);

    // A start right after cap_start waits for the window's samples, which
    // begin long after it
    prefill_records(0, 5);
    fork
      capture_snapshot(2, 150);
      begin
        repeat (2) @(negedge clk);
        start_sweep(3);
        fork
          expect_sweep(start_cycle, start_cycle + 100_000, 3);
        join_none
        repeat (30) @(negedge clk);
        reg_read_word(SEL_REC_LO, 0);
        reg_drain();
      end
    join
    fork
      expect_sweep(start_cycle, last_sample_cycle, 3, 2);
    join_none
    wait_sweep_done();
    check_records(3, 5);

    // With no sweep running, abort clears done and the seed
    repeat (20) @(negedge clk);
    abort_sweep();
    repeat (10) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Switched reset
  // --------------------------------------------------------------------------

  task automatic test_reset();
    timing_t timing;
    watchdog_cycles = 90_000;
    noise_on = 1'b1;
    load_common_vectors();
    load_snapshot("sweep_snapshot.hex");
    load_sweep_case("port_middle");
    timing = case_timing(3);

    // In the middle of accesses, then one in the first cycle after reset
    for (int addr = 0; addr < 8; addr++)
      reg_write_word(SEL_LANE0 + addr, addr, {$urandom, $urandom});
    repeat (4) @(negedge clk);
    switched_reset(3);
    reg_write_word(SEL_SNAP0 + 3, 200, 64'h0123_4567_89AB_CDEF);
    reg_read_word(SEL_SNAP0 + 3, 200);
    reg_drain();

    // In a capture, then a capture that starts in the first cycle after
    // reset and is read back
    fork
      capture_snapshot(1, 0, 150);
      begin
        repeat (400) @(negedge clk);
        switched_reset(2);
      end
    join
    switched_reset(4);
    capture_snapshot(1, 0, 2048, 1'b1);
    access_refused = 1'b0;
    repeat (4) @(negedge clk);
    for (int snap = 0; snap < 4; snap++)
      reg_check_macro(SEL_SNAP0 + snap);

    // In a replay: no seed, no record; a sweep of count 0 starts in the
    // first cycle after reset
    prepare_sweep(3, 5);
    capture_snapshot(0);
    launch_sweep(3);
    wait_cycle(last_sample_cycle + timing.first + 2000);
    switched_reset(5);
    zero_count(cycle);

    // A whole sweep after reset, then a reset with the seed standing
    prepare_sweep(3, 5);
    capture_snapshot(1);
    launch_sweep(3);
    wait_sweep_done();
    check_records(3, 5);
    repeat (10) @(negedge clk);
    switched_reset(2);
    repeat (10) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  // The top's workload stream: its first 2,048 samples reach the capture
  // port two cycles after the top's input port, at the stream's own gaps,
  // and the sweep starts one cycle after the last of them.
  logic [55:0] workload_words [5900];

  task automatic capture_workload();
    longint origin;
    $readmemh({CASES, "workload_in.hex"}, workload_words);
    @(negedge clk);
    origin = cycle - longint'(workload_words[0][55:24]);
    access_refused = 1'b1;
    for (int sample = 0; sample < 2048; sample++) begin
      wait_cycle(origin + longint'(workload_words[sample][55:24]));
      cap_start = (sample == 0);
      cap_valid = 1'b1;
      cap_i     = workload_words[sample][23:12];
      cap_q     = workload_words[sample][11:0];
      snapshot_words[sample] = {workload_words[sample][11:0], workload_words[sample][23:12]};
      last_sample_cycle = cycle;
      @(negedge clk);
      cap_start = 1'b0;
      cap_valid = 1'b0;
    end
    snapshot_to_shadow();
  endtask

  task automatic test_workload();
    int count;
    watchdog_cycles = 40_000;
    noise_on = 1'b1;
    load_common_vectors();
    $readmemh({CASES, "workload_sweep_cfg.hex"}, sweep_config);
    $readmemh({CASES, "workload_records.hex"}, record_words);
    load_best("port_workload_best.hex");
    count = int'(sweep_config[3]);
    expect_equal("workload count in its pick", best_word[91:80], count);

    prefill_records(0, count + 1);
    load_lane_sets(set_of(0), set_of(count - 1));
    capture_workload();
    start_sweep(count, last_sample_cycle + timing_of(count).start);
    expect_sweep(start_cycle, last_sample_cycle, count);
    access_refused = 1'b0;
    repeat (3) @(negedge clk);
    records_to_shadow(count);
    reg_check_macro(SEL_REC_LO, 0, count + 1);
    reg_check_macro(SEL_REC_HI, 0, count + 1);
    for (int snap = 0; snap < 4; snap++)
      reg_check_macro(SEL_SNAP0 + snap, 0, 255);
    $display("workload: sweep of %0d hypotheses from cycle %0d to %0d", count, start_cycle,
             done_cycle);
    expect_true("two replays or more seen at cfg_replay", replay_period > 0);
    $display("FIGURE replay_cycles %0d", replay_period);
  endtask
