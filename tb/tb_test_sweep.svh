// ============================================================================
// tb_test_sweep.svh  Sweeps, records, best pick, seed and the workload
// ============================================================================

  // --------------------------------------------------------------------------
  // Sweep vectors
  // --------------------------------------------------------------------------

  logic [63:0] record_words [256];
  logic [91:0] best_words   [5];
  logic [31:0] sweep_config [4];

  localparam int REPLAY_SAMPLES = 2048;

  task automatic load_sweep_vectors();
    $readmemh({CASES, "sweep_snapshot.hex"}, snapshot_words);
    $readmemh({CASES, "sweep_records.hex"}, record_words);
    $readmemh({CASES, "sweep_best.hex"}, best_words);
    $readmemh({CASES, "sweep_cfg.hex"}, sweep_config);
  endtask

  function automatic int replays_of(input int count);
    return (count + LANES - 1) / LANES;
  endfunction

  function automatic logic [63:0] record_fill(input int address);
    return {16'hFEED, 8'h00, 8'(address), 16'hBEEF, 8'h00, 8'(address)};
  endfunction

  // Hypothesis h: rate word step0 + h * step_inc, set min(63, set0 + h >> shift)
  function automatic logic [31:0] step_of(input int hypothesis);
    return sweep_config[0] + 32'(hypothesis) * sweep_config[1];
  endfunction

  function automatic int set_of(input int hypothesis);
    int set;
    set = int'(sweep_config[2][5:0]) + (hypothesis >> sweep_config[2][10:8]);
    return (set > 63) ? 63 : set;
  endfunction

  // Base-2 logarithm in 1/256 steps with a linear fraction between powers
  // of two; 0 for 0
  function automatic int log2_approx(input logic [31:0] value);
    int top;
    if (value == 0)
      return 0;
    top = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (value[bit_index])
        top = bit_index;
    return 256 * top + int'((64'(value) << 8) >> top) - 256;
  endfunction

  // Score 2 L(M) - L(E), or -32768 when M is not positive
  function automatic int score_of(input int hypothesis);
    logic signed [31:0] metric;
    metric = signed'(record_words[hypothesis][31:0]);
    if (metric <= 0)
      return -32768;
    return 2 * log2_approx(metric) - log2_approx(record_words[hypothesis][63:32]);
  endfunction

  // The best is the highest score, ties to the lower index
  task automatic best_of(input int count, output int best, output logic [31:0] score);
    int best_score;
    best       = 0;
    best_score = score_of(0);
    for (int hypothesis = 1; hypothesis < count; hypothesis++)
      if (score_of(hypothesis) > best_score) begin
        best       = hypothesis;
        best_score = score_of(hypothesis);
      end
    score = 32'(best_score);
  endtask

  // --------------------------------------------------------------------------
  // Running a sweep
  // --------------------------------------------------------------------------

  task automatic configure_sweep(input int count);
    reg_write(SWEEP_STEP0, sweep_config[0]);
    reg_write(SWEEP_STEP_INC, sweep_config[1]);
    reg_write(SWEEP_SET, sweep_config[2]);
    reg_write(SWEEP_COUNT, 32'(count));
  endtask

  task automatic prefill_records(input int first, input int last);
    for (int address = first; address <= last; address++) begin
      mem_write(MEM_REC_LO, address, {32'h0, record_fill(address)[31:0]});
      mem_write(MEM_REC_HI, address, {32'h0, record_fill(address)[63:32]});
    end
  endtask

  // Lane SRAMs get every set that the count reaches
  task automatic load_lane_sets(input int count);
    int sets[];
    sets = new[set_of(count - 1) + 1];
    foreach (sets[index])
      sets[index] = index;
    load_sets(MEM_ALL_LANES, sets);
  endtask

  // Starts a sweep, feeds the snapshot for its capture and waits for it
  task automatic start_sweep_capture();
    reg_write(SWEEP_CMD, 32'h1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_FF07);
    play_snapshot();
  endtask

  task automatic wait_sweep_done(input int count);
    longint timeout;
    timeout = 2000 + longint'(replays_of(count)) * 8300;
    reg_wait(SWEEP_STATUS, 32'h0000_0003, 32'h0000_0002, timeout, "sweep completion");
  endtask

  task automatic check_sweep_results(input int count, input int fill_last);
    int          best;
    logic [31:0] score;
    logic [31:0] cycles;
    string       what;

    what = $sformatf("count %0d", count);
    reg_expect(SWEEP_STATUS, {16'h0, 8'(replays_of(count)), 8'h02}, 32'h0000_FF07);
    reg_expect(STATUS, 32'h0000_0070, 32'h0000_0078);

    // Every record below the count, none above it
    for (int hypothesis = 0; hypothesis <= fill_last && hypothesis < 256; hypothesis++)
      if (hypothesis < count) begin
        mem_expect(MEM_REC_LO, hypothesis, {32'h0, record_words[hypothesis][31:0]});
        mem_expect(MEM_REC_HI, hypothesis, {32'h0, record_words[hypothesis][63:32]});
      end
      else begin
        mem_expect(MEM_REC_LO, hypothesis, {32'h0, record_fill(hypothesis)[31:0]});
        mem_expect(MEM_REC_HI, hypothesis, {32'h0, record_fill(hypothesis)[63:32]});
      end

    // Best pick against the records and, where the vectors list the count,
    // against the model's pick
    best_of(count, best, score);
    foreach (best_words[line])
      if (int'(best_words[line][91:80]) == count) begin
        expect_equal({what, ": model's best index"}, best, best_words[line][79:72]);
        expect_equal({what, ": model's best score"}, score, best_words[line][31:0]);
      end
    reg_expect(SEED_INFO, {1'b1, 17'h0, 6'(set_of(best)), 8'(best)});
    reg_expect(SEED_STEP, step_of(best));
    reg_expect(SEED_SCORE, score);
    $display("%s: best hypothesis %0d, set %0d, score %0d", what, best, set_of(best),
             $signed(score));

    // The sweep cannot be shorter than its capture and replays
    reg_read(SWEEP_CYCLES, cycles);
    $display("%s: sweep of %0d cycles", what, cycles);
    expect_true($sformatf("%s: SWEEP_CYCLES %0d too short", what, cycles),
                cycles >= 32'((replays_of(count) + 1) * REPLAY_SAMPLES * 4));
  endtask

  // A few snapshot words against the captured samples
  task automatic check_snapshot();
    int sample;
    foreach (snapshot_words[index])
      if (index % 341 == 0 || index == 2046) begin
        sample = index & ~1;
        mem_expect(MEM_SNAP0 + sample / 512, (sample % 512) / 2,
                   {16'h0, snapshot_words[sample + 1], snapshot_words[sample]});
      end
  endtask

  // Lane words change only by MEM_CMD. Each read follows a write to another
  // word, so MEM_ADDR moves while MEM_WDATA still holds the other word's data.
  task automatic check_lane_words();
    for (int lane = 0; lane < LANES; lane++) begin
      mem_write(MEM_LANE0 + lane, 200, 64'h0123_4567_89AB_CDEF ^ 64'(lane));
      mem_write(MEM_LANE0 + lane, 201, 64'hFEDC_BA98_7654_3210 ^ 64'(lane));
      reg_write(MEM_WDATA_LO, 32'h5555_AAAA);
      reg_write(MEM_WDATA_HI, 32'hAAAA_5555);
      repeat (20) @(negedge clk);
      mem_expect(MEM_LANE0 + lane, 200, 64'h0123_4567_89AB_CDEF ^ 64'(lane));
      mem_expect(MEM_LANE0 + lane, 201, 64'hFEDC_BA98_7654_3210 ^ 64'(lane));
    end
  endtask

  // --------------------------------------------------------------------------
  // Seed load in the middle of a symbol
  // --------------------------------------------------------------------------

  // The open-loop case runs, and the seed is loaded after some outputs. The
  // outputs before the request match the model, strobes keep alternating,
  // and the registers and the output rate follow the seed afterwards.
  task automatic seed_during_case(input int best);
    longint request_cycle;
    longint start;
    int     matched;
    int     earlier;
    string  outputs[];

    outputs = '{"live_open"};
    load_case("live_open_in.hex", outputs);
    enable_live(1'b0);
    configure_live();
    enable_live(1'b1);
    fork
      run_case();
      begin
        start = cycle;
        while (observed_count < 101 && cycle - start < 3000)
          @(negedge clk);
        request_cycle = cycle;
        reg_write(SEED_CMD, 32'h1);
      end
    join

    // Before the request
    matched = 0;
    earlier = 0;
    for (int index = 0; index < observed_count && observed_cycle[index] < request_cycle; index++) begin
      earlier++;
      if (observed_word[index] == {expected_word(0, index)[24], expected_word(0, index)[23:0]} &&
          observed_cycle[index] == live_origin + longint'(expected_word(0, index)[59:28]))
        matched++;
    end
    expect_equal("outputs before the seed request matching the model", matched, earlier);

    // Strobes alternate throughout
    for (int index = 1; index < observed_count; index++)
      expect_true($sformatf("strobe alternation at output %0d", index),
                  observed_word[index][24] != observed_word[index - 1][24]);

    // Rate after the load: one output per step input samples, four cycles each
    check_count++;
    if (observed_count > earlier + 60) begin
      longint span;
      longint wanted;
      span   = observed_cycle[observed_count - 1] - observed_cycle[observed_count - 51];
      wanted = (longint'(step_of(best)) * 50 * 4) >> 24;
      if (span < wanted - 8 || span > wanted + 8)
        fail($sformatf("50 outputs after the seed span %0d cycles, expected about %0d", span,
                       wanted));
    end
    else
      fail($sformatf("only %0d outputs after the seed request", observed_count - earlier));

    reg_expect(LIVE_STEP, step_of(best));
    reg_expect(LIVE_SET, 32'(set_of(best)));
  endtask

  // --------------------------------------------------------------------------
  // Sweeps of counts 1 and 3
  // --------------------------------------------------------------------------

  task automatic test_sweep();
    int best;
    logic [31:0] score;
    string outputs[];

    watchdog_cycles = 150_000;
    power_on_reset();

    // The partition's macros pass BIST and are left cleared
    fill_macros(SWITCHED_MACROS);
    run_bist_apb();
    check_bist_result(16'h0000, 16'h0000, "before the sweeps");
    check_macros_cleared(SWITCHED_MACROS);

    load_sweep_vectors();
    load_live_bank('{0, 5});
    outputs = '{"live_open"};
    load_case("live_open_in.hex", outputs);
    configure_live();

    // Count 1: one lane replays, the other stays idle
    load_lane_sets(3);
    check_lane_words();
    prefill_records(0, 7);
    prefill_records(255, 255);
    configure_sweep(1);
    enable_live(1'b1);
    start_sweep_capture();
    wait_sweep_done(1);
    check_sweep_results(1, 7);
    check_snapshot();

    // Seed load while the live path runs
    best_of(1, best, score);
    seed_during_case(best);

    // Count 3, with the seed loaded automatically at the end
    prefill_records(0, 7);
    configure_sweep(3);
    reg_write(LIVE_STEP, case_config[CFG_STEP]);
    reg_write(LIVE_SET, case_config[CFG_SET]);
    reg_write(CTRL, case_config[CFG_CTRL] | 32'h12);
    start_sweep_capture();
    wait_sweep_done(3);
    check_sweep_results(3, 7);
    mem_expect(MEM_REC_LO, 255, {32'h0, record_fill(255)[31:0]});

    // The seed waits for an on-time output, so samples are fed
    best_of(3, best, score);
    outputs = '{"live_open"};
    load_case("live_open_in.hex", outputs);
    run_case();
    reg_expect(LIVE_STEP, step_of(best));
    reg_expect(LIVE_SET, 32'(set_of(best)));

    // Abort clears done and the seed
    reg_write(SWEEP_CMD, 32'h2);
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_0003);
    reg_expect(SEED_INFO, 32'h0);
    reg_write(SEED_CMD, 32'h1, 1'b1);

    // Six hypotheses further on, where the best is the last record
    $readmemh({CASES, "sweep_window_cfg.hex"}, sweep_config);
    $readmemh({CASES, "sweep_window_records.hex"}, record_words);
    foreach (best_words[line])
      best_words[line] = '0;
    $readmemh({CASES, "sweep_window_best.hex"}, best_words);
    load_lane_sets(int'(sweep_config[3]));
    prefill_records(0, 7);
    configure_sweep(int'(sweep_config[3]));
    start_sweep_capture();
    wait_sweep_done(int'(sweep_config[3]));
    check_sweep_results(int'(sweep_config[3]), 7);
    best_of(int'(sweep_config[3]), best, score);
    expect_true("best of the window sweep is not its first record", best != 0);
  endtask

  // --------------------------------------------------------------------------
  // Sweeps of counts 255 and 256 (about a million cycles each)
  // --------------------------------------------------------------------------

  task automatic test_sweep_full();
    watchdog_cycles = 2_400_000;
    power_on_reset();
    load_sweep_vectors();
    load_coefficients_file();
    load_lane_sets(256);
    reg_write(CTRL, 32'h0000_0001);

    foreach (best_words[line])
      if (best_words[line][91:80] >= 255) begin
        prefill_records(0, 255);
        configure_sweep(int'(best_words[line][91:80]));
        start_sweep_capture();
        wait_sweep_done(int'(best_words[line][91:80]));
        check_sweep_results(int'(best_words[line][91:80]), 255);
      end
  endtask

  // --------------------------------------------------------------------------
  // Workload: every lane replays while the live path tracks
  // --------------------------------------------------------------------------

  bit     sweep_finished;
  longint sweep_finished_cycle;
  longint replay_seen_cycle [256];

  // Polls SWEEP_STATUS until the sweep ends, noting when each replay count
  // was first seen
  task automatic poll_replays();
    logic [31:0] data;
    int          replays;
    replays = 0;
    sweep_finished = 1'b0;
    foreach (replay_seen_cycle[index])
      replay_seen_cycle[index] = 0;
    while (!sweep_finished) begin
      reg_read(SWEEP_STATUS, data);
      if (int'(data[15:8]) != replays) begin
        replays = int'(data[15:8]);
        replay_seen_cycle[replays] = cycle;
      end
      sweep_finished = !data[0] && data[1];
    end
    sweep_finished_cycle = cycle;
  endtask

  task automatic test_workload();
    int          latency;
    int          worst;
    int          loop_latency;
    int          count;
    longint      replay_period;
    logic [31:0] data;
    string       outputs[];

    watchdog_cycles = 160_000;
    power_on_reset();

    // First pass from reset: the loop latency is that of the one matching
    // set of vectors
    closed_loop_case(1'b0, "closed loop", worst, loop_latency);

    // Workload vectors from a fresh reset
    pulse_core_reset();
    wait_domain_ready();
    outputs = '{"workload"};
    load_case("workload_in.hex", outputs);
    $readmemh({CASES, "workload_sweep_cfg.hex"}, sweep_config);
    $readmemh({CASES, "workload_records.hex"}, record_words);
    foreach (best_words[line])
      best_words[line] = '0;
    count = int'(sweep_config[3]);
    expect_equal("workload loop latency", candidate_latency[0], loop_latency);

    load_live_bank('{0});
    load_lane_sets(count);
    prefill_records(0, count + 1);
    configure_live();
    configure_sweep(count);
    enable_live(1'b1);

    // The capture takes the first 2048 samples of the stream
    reg_write(SWEEP_CMD, 32'h1);
    fork
      run_case();
      poll_replays();
    join
    check_case("workload", latency);
    worst = (latency > worst) ? latency : worst;
    expect_true("sweep ended while the live path was tracking",
                sweep_finished_cycle <= live_origin + sample_cycle(sample_count - 1));
    check_sweep_results(count, count + 1);

    // Replay period from SWEEP_STATUS.replays, polled back to back: each
    // step is seen within one read (about 20 cycles) of its completion
    replay_period = (replay_seen_cycle[replays_of(count)] - replay_seen_cycle[1]) /
                    longint'(replays_of(count) - 1);
    reg_read(SWEEP_CYCLES, data);
    $display("workload: sweep of %0d cycles, replays seen at %0d and %0d", data,
             replay_seen_cycle[1] - live_origin, replay_seen_cycle[2] - live_origin);

    expect_true("replay period within 8300 cycles", replay_period <= 8300);
    expect_true("replay period at least a replay's 8192 cycles", replay_period >= 8192 - 40);
    expect_true("live latency within 14 cycles", worst <= 14);
    expect_true("loop latency within 18 cycles", loop_latency <= 18);
    $display("FIGURE replay_cycles %0d", replay_period);
    $display("FIGURE live_latency_cycles %0d", worst);
    $display("FIGURE loop_latency_cycles %0d", loop_latency);
  endtask

  // --------------------------------------------------------------------------
  // Lane loop on its rail, then a sparse capture
  // --------------------------------------------------------------------------

  // One sample every 5 to 9 cycles. The replay then reads faster than the
  // capture writes, so it must wait for the whole window.
  task automatic play_snapshot_sparse();
    for (int sample = 0; sample < 2048; sample++) begin
      @(negedge clk);
      in_valid          = 1'b1;
      in_i              = snapshot_words[sample][11:0];
      in_q              = snapshot_words[sample][23:12];
      last_sample_cycle = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (3 + sample % 5) @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep settings changed during the capture
  // --------------------------------------------------------------------------

  // The sweep takes its count as the capture completes. A count of 0
  // written during the capture ends it with done, no replay and no seed.
  task automatic sweep_count_cleared();
    configure_sweep(3);
    reg_write(SWEEP_CMD, 32'h1);
    fork
      play_snapshot();
      begin
        repeat (400) @(negedge clk);
        reg_write(SWEEP_COUNT, 32'h0);
      end
    join
    wait_sweep_done(0);
    reg_expect(SWEEP_STATUS, 32'h0000_0002, 32'h0000_FF07);
    reg_expect(STATUS, 32'h0000_0010, 32'h0000_0038);
    reg_expect(SEED_INFO, 32'h0);
    reg_write(SEED_CMD, 32'h1, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Sweep end to the cycle
  // --------------------------------------------------------------------------

  // {count, replays, period, seed_info_valid, sweep_done} from the model,
  // in cycles after the last captured sample's in_valid
  logic [115:0] timing_words [2];

  // Both pins act two cycles after the clk edge that takes them. The BIST
  // start edge then meets the sweep's last busy cycle and must be refused,
  // and the domain leaves ready in the cycle in which done rises, which must
  // keep the result. A sweep one cycle longer loses its result, and one a
  // cycle shorter starts BIST.
  task automatic probe_sweep_end(input int count);
    longint      done_cycle;
    logic [31:0] data;
    logic [7:0]  refused;
    int          line;
    int          best;
    logic [31:0] score;

    line = -1;
    foreach (timing_words[entry])
      if (int'(timing_words[entry][115:104]) == count)
        line = entry;
    if (line < 0) begin
      fail($sformatf("no timing line for count %0d", count));
      return;
    end
    expect_equal("model's replay count", timing_words[line][103:96], replays_of(count));

    reg_read(BIST_STATUS, data);
    refused = data[15:8];
    configure_sweep(count);
    start_sweep_capture();
    done_cycle = last_sample_cycle + longint'(timing_words[line][31:0]);
    expect_true($sformatf("count %0d: cycle %0d is past the probe for done in cycle %0d",
                          count, cycle, done_cycle), cycle < done_cycle - 3);
    while (cycle < done_cycle - 3)
      @(negedge clk);
    test_bist_start = 1'b1;
    rail_pwr_good   = 1'b0;
    repeat (2) @(negedge clk);
    test_bist_start = 1'b0;

    // Result while the domain is down
    reg_expect(SWEEP_STATUS, 32'h0000_0002, 32'h0000_0007);
    reg_expect(STATUS, 32'h0000_0030, 32'h0000_00F8);
    reg_expect(BIST_STATUS, {16'h0, refused + 8'h1, 8'h0}, 32'h0000_FF01);
    best_of(count, best, score);
    reg_expect(SEED_INFO, {1'b1, 17'h0, 6'(set_of(best)), 8'(best)});
    reg_expect(SEED_STEP, step_of(best));
    reg_expect(SEED_SCORE, score);
    $display("count %0d: SWEEP_STATUS.done in cycle P + %0d", count,
             done_cycle - last_sample_cycle);

    rail_pwr_good = 1'b1;
    wait_domain_ready();
    reg_expect(SEED_INFO, 32'h0);
  endtask

  task automatic test_sweep_edges();
    int count;

    watchdog_cycles = 150_000;
    power_on_reset();
    load_coefficients_file();
    reg_write(CTRL, 32'h0000_0001);

    // Hypothesis 1 drives the integrator of lane 1 onto its positive rail,
    // and one symbol then leaves the correction just below it
    $readmemh({CASES, "sweep_rail_snapshot.hex"}, snapshot_words);
    $readmemh({CASES, "sweep_rail_cfg.hex"}, sweep_config);
    $readmemh({CASES, "sweep_rail_records.hex"}, record_words);
    foreach (best_words[line])
      best_words[line] = '0;
    $readmemh({CASES, "sweep_rail_best.hex"}, best_words);
    count = int'(sweep_config[3]);
    load_lane_sets(count);
    prefill_records(0, 3);
    configure_sweep(count);
    start_sweep_capture();
    wait_sweep_done(count);
    check_sweep_results(count, 3);

    // Samples far apart, over the rail sweep's snapshot
    load_sweep_vectors();
    count = 2;
    load_lane_sets(count);
    prefill_records(0, 3);
    configure_sweep(count);
    reg_write(SWEEP_CMD, 32'h1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_FF07);
    play_snapshot_sparse();
    wait_sweep_done(count);
    check_sweep_results(count, 3);
    check_snapshot();

    sweep_count_cleared();

    $readmemh({CASES, "sweep_timing.hex"}, timing_words);
    probe_sweep_end(1);

    // Lane SRAMs are lost with the domain, so they are loaded again
    load_lane_sets(3);
    probe_sweep_end(3);
  endtask
