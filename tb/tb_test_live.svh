// ============================================================================
// tb_test_live.svh  Live path cases, bank swap, overrun and rail-off latency
// ============================================================================

  // --------------------------------------------------------------------------
  // Bank swap while outputs are formed
  // --------------------------------------------------------------------------

  // The open-loop case (candidate 0) runs on bank B. The swap case
  // (candidate 1) is the same with bank A, holding other words, made active
  // in mid-run. Loops are open, so each output comes from one bank exactly
  // when it equals one of the two; a value that is neither mixes the banks.

  logic [63:0] alternate_words [256];

  function automatic int first_divergence();
    for (int index = 0; index < output_count[0]; index++)
      if (expected_word(0, index) != expected_word(1, index))
        return index;
    return output_count[0];
  endfunction

  task automatic check_swapped_outputs(output int swap_first, output int swap_last);
    logic [59:0] bank_b;
    logic [59:0] bank_a;
    bit          is_b;
    bit          is_a;
    int          phase;
    int          divergence;
    divergence = first_divergence();
    swap_first = -1;
    swap_last  = -1;
    phase      = 0;
    expect_equal("outputs of the swap case", observed_count, output_count[0]);
    for (int index = 0; index < observed_count && index < output_count[0]; index++) begin
      bank_b = expected_word(0, index);
      bank_a = expected_word(1, index);
      is_b   = observed_word[index] == {bank_b[24], bank_b[23:0]};
      is_a   = index >= divergence && observed_word[index] == {bank_a[24], bank_a[23:0]};
      check_count++;
      if (observed_cycle[index] != live_origin + longint'(bank_b[59:28]))
        fail($sformatf("swap case output %0d at cycle %0d, expected %0d", index,
                       observed_cycle[index] - live_origin, bank_b[59:28]));
      else if (!is_b && !is_a)
        fail($sformatf("swap case output %0d is from neither bank: i %0d q %0d", index,
                       $signed(observed_word[index][23:12]), $signed(observed_word[index][11:0])));
      else if (phase == 0 && !is_b) begin
        phase      = 1;
        swap_first = index;
      end
      else if (phase == 1 && !is_a) begin
        phase     = 2;
        swap_last = index - 1;
      end
      else if (phase == 2 && !is_b)
        fail($sformatf("swap case output %0d from bank A after the swap back", index));
    end
    check_count++;
    if (swap_first < 0 || swap_last < swap_first)
      fail($sformatf("no stretch of bank A outputs found (%0d to %0d)", swap_first, swap_last));
  endtask

  task automatic swap_during_case();
    longint start;
    int     divergence;

    // Bank B became active while live_en was 0
    divergence = first_divergence();
    start = cycle;
    while (observed_count < 10 && cycle - start < 2000)
      @(negedge clk);
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_0006);
    mem_write(MEM_COEF_B, 200, 64'h0, 1'b1);

    // To bank A once the swap case's own swap is past
    while (observed_count < divergence + 4 && cycle - start < 8000)
      @(negedge clk);
    reg_write(CTRL, case_config[CFG_CTRL]);
    mem_write(MEM_COEF_A, 200, 64'h0, 1'b1);
    reg_wait(STATUS, 32'h0000_0006, 32'h0000_0000, 200, "swap to bank A");
    mem_write(MEM_COEF_B, 200, 64'h0);

    // Back to bank B after some outputs
    start = observed_count;
    while (observed_count < start + 40)
      @(negedge clk);
    reg_write(CTRL, case_config[CFG_CTRL] | 32'h2);
    reg_wait(STATUS, 32'h0000_0006, 32'h0000_0002, 200, "swap to bank B");
  endtask

  // --------------------------------------------------------------------------
  // Live events
  // --------------------------------------------------------------------------

  task automatic test_live_events();
    int latency;
    int swap_first;
    int swap_last;
    string outputs[];

    watchdog_cycles = 120_000;
    power_on_reset();

    // Open loops with two bank swaps in mid-stream
    outputs = '{"live_open", "live_swap"};
    load_case("live_open_in.hex", outputs);
    load_live_bank('{5});
    $readmemh({CASES, "coef_bank_alt.hex"}, alternate_words);
    for (int order = 0; order < 4; order++)
      mem_write(MEM_COEF_A, 5 * 4 + order, alternate_words[5 * 4 + order]);
    configure_live();
    enable_live(1'b1);
    fork
      run_case();
      swap_during_case();
    join
    check_swapped_outputs(swap_first, swap_last);
    $display("swap case: bank A outputs %0d to %0d", swap_first, swap_last);

    // Samples closer than four cycles: dropped, overrun sticky until cleared
    outputs = '{"live_spacing"};
    load_case("live_spacing_in.hex", outputs);
    pulse_core_reset();
    wait_domain_ready();
    load_live_bank('{20});
    configure_live();
    reg_expect(STATUS, 32'h0, 32'h0000_0200);
    enable_live(1'b1);
    run_case();
    check_case("irregular spacing", latency);
    expect_true("live latency within 14 cycles", latency <= 14);
    reg_expect(STATUS, 32'h0000_0200, 32'h0000_0200);
    reg_expect(STATUS, 32'h0000_0200, 32'h0000_0200);
    reg_write(STATUS_CLR, 32'h0000_0200);
    reg_expect(STATUS, 32'h0, 32'h0000_0200);

    // No output while live_en is 0
    enable_live(1'b0);
    observed_count = 0;
    recording = 1'b1;
    play_samples(cycle + 8);
    repeat (40) @(negedge clk);
    recording = 1'b0;
    expect_equal("outputs with live_en 0", observed_count, 0);
    reg_expect(STATUS, 32'h0000_0200, 32'h0000_0200);

    // FLL detector pairs at the boundaries of its quadrant fold
    outputs = '{"live_fold"};
    load_case("live_fold_in.hex", outputs);
    pulse_core_reset();
    wait_domain_ready();
    load_live_bank('{0});
    configure_live();
    enable_live(1'b1);
    run_case();
    check_case("FLL fold boundaries", latency);
  endtask

  // --------------------------------------------------------------------------
  // Live latency with the rail off
  // --------------------------------------------------------------------------

  // Runs the closed-loop case, which starts from the reset state, with the
  // rail on or after the power-down sequence; returns the worst live latency
  // and the loop latency of the vectors that it matched
  task automatic closed_loop_case(input bit rail_off, input string what,
                                  output int latency, output int loop_latency);
    int matched;
    string outputs[];
    longint off_cycle;

    outputs = '{"live_closed_l12", "live_closed_l13", "live_closed_l14"};
    load_case("live_closed_in.hex", outputs);
    load_live_bank('{0});

    // Power-down sequence; the chip cuts VDD_SW after off_ok
    if (rail_off) begin
      reg_write(RAIL_CTRL, 32'h1);
      wait_off_ok(1'b1, 40, off_cycle);
      repeat (20) @(negedge clk);
      rail_pwr_good = 1'b0;
      wait_domain_off();
      reg_expect(RAIL_STATUS, 32'h0000_0000, 32'h0000_003F);
    end

    configure_live();
    enable_live(1'b1);
    run_case();
    match_candidates(what, matched);
    check_lock("live_closed_l13_lock.hex");
    latency      = (matched >= 0) ? worst_latency(matched) : 0;
    loop_latency = (matched >= 0) ? candidate_latency[matched] : 0;
    $display("%s: worst live latency %0d, loop latency %0d", what, latency, loop_latency);
  endtask

  // --------------------------------------------------------------------------
  // Restart with the loops closed
  // --------------------------------------------------------------------------

  // Sample that closes an expected output: the one presented in the model's
  // output cycle less the model's live latency
  function automatic int closing_sample(input int candidate, input int index);
    longint closing_cycle;
    closing_cycle = longint'(expected_word(candidate, index)[59:28]) - MODEL_LIVE_LATENCY;
    for (int sample = 0; sample < sample_count; sample++)
      if (sample_cycle(sample) == closing_cycle)
        return sample;
    return -1;
  endfunction

  // The closed-loop case is cut just before the closing sample of a mid
  // output in its second half, so that the restart meets a mid interpolant
  // whose phase is already latched and a loop integrator in mid-track. The
  // restart clears all of it although loop_en and fll_en stay set, so the
  // full case afterwards repeats the outputs that it gives from reset.
  task automatic restart_closed_case(input int loop_latency);
    int     candidate;
    int     cut_output;
    int     cut_sample;
    int     matched;
    int     mismatches;
    longint wanted_cycle;
    logic [59:0] wanted;

    candidate = -1;
    for (int index = 0; index < candidate_count; index++)
      if (candidate_latency[index] == loop_latency)
        candidate = index;
    check_count++;
    if (candidate < 0) begin
      fail($sformatf("no closed-loop vectors of loop latency %0d", loop_latency));
      return;
    end

    cut_output = output_count[candidate] / 2;
    while (cut_output < output_count[candidate] &&
           (expected_word(candidate, cut_output)[24] ||
            expected_word(candidate, cut_output - 1)[11:0] == 12'h0))
      cut_output++;
    cut_sample = closing_sample(candidate, cut_output);
    check_count++;
    if (cut_output >= output_count[candidate] || cut_sample < 0) begin
      fail("no mid output to cut the closed-loop case at");
      return;
    end

    // From a restart with the loops open, up to the cut
    enable_live(1'b0);
    configure_live();
    enable_live(1'b1);
    observed_count = 0;
    live_origin    = cycle + 8;
    recording      = 1'b1;
    play_samples(live_origin, cut_sample);
    repeat (40) @(negedge clk);
    recording = 1'b0;

    mismatches = 0;
    expect_equal("outputs before the cut", observed_count, cut_output);
    for (int index = 0; index < observed_count && index < cut_output; index++) begin
      wanted       = expected_word(candidate, index);
      wanted_cycle = live_origin + longint'(wanted[59:28]);
      if (observed_cycle[index] != wanted_cycle ||
          observed_word[index] != {wanted[24], wanted[23:0]})
        mismatches++;
    end
    expect_equal("outputs before the cut differing from the model", mismatches, 0);

    // Restart with loop_en and fll_en set
    reg_write(CTRL, (case_config[CFG_CTRL] & ~32'h1) | 32'h2);
    repeat (8) @(negedge clk);
    reg_expect(LIVE_MON, 32'h0, 32'hFFFF_0000);
    reg_expect(STATUS, 32'h0, 32'h0000_0001);
    expect_equal("rail_lock after the restart", rail_lock, 0);

    configure_live();
    enable_live(1'b1);
    run_case();
    match_candidates("after a restart with the loops closed", matched);
    check_lock("live_closed_l13_lock.hex");
    check_count++;
    if (matched >= 0 && candidate_latency[matched] != loop_latency)
      fail($sformatf("loop latency %0d after the restart, %0d from reset",
                     candidate_latency[matched], loop_latency));
  endtask

  task automatic test_rail_off_live();
    int latency_on;
    int latency_off;
    int loop_on;
    int loop_off;

    watchdog_cycles = 120_000;
    power_on_reset();
    closed_loop_case(1'b0, "rail on", latency_on, loop_on);
    restart_closed_case(loop_on);

    pulse_core_reset();
    wait_domain_ready();
    closed_loop_case(1'b1, "rail off", latency_off, loop_off);

    expect_equal("live latency with the rail off", latency_off, latency_on);
    expect_equal("loop latency with the rail off", loop_off, loop_on);
    expect_true("live latency within 14 cycles", latency_off <= 14 && latency_off > 0);
    $display("FIGURE live_latency_rail_off_cycles %0d", latency_off);
  endtask
