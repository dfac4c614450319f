// ============================================================================
// tb_test_bist.svh  Memory BIST from the pin and from APB
// ============================================================================

  // Operation cycles of March C- on 256 addresses, and the allowance for the
  // enable's idle cycles and the fail flags' latency
  localparam int BIST_OP_CYCLES = 10 * 256;
  localparam int BIST_OVERHEAD  = 40;

  longint bist_cycles = 0;

  // --------------------------------------------------------------------------
  // Starting and waiting
  // --------------------------------------------------------------------------

  task automatic wait_bist_done(input longint start_cycle);
    while (!test_bist_done && cycle - start_cycle < BIST_OP_CYCLES + 1000)
      @(negedge clk);
    bist_cycles = cycle - start_cycle;
    check_count++;
    if (!test_bist_done)
      fail($sformatf("test_bist_done not high %0d cycles after the start", bist_cycles));
  endtask

  // A new start lowers test_bist_done within a few cycles
  task automatic wait_bist_started(input longint start_cycle);
    while (test_bist_done && cycle - start_cycle < 20)
      @(negedge clk);
    check_count++;
    if (test_bist_done)
      fail("test_bist_done still high after a new start");
  endtask

  task automatic run_bist_apb();
    longint start;
    start = cycle;
    reg_write(BIST_CMD, 32'h1);
    wait_bist_started(start);
    wait_bist_done(start);
  endtask

  // The pin is synchronized, so it is held for a few cycles
  task automatic pulse_bist_pin();
    @(negedge clk);
    test_bist_start = 1'b1;
    repeat (4) @(negedge clk);
    test_bist_start = 1'b0;
  endtask

  task automatic run_bist_pin();
    longint start;
    start = cycle;
    pulse_bist_pin();
    wait_bist_started(start);
    wait_bist_done(start);
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  task automatic check_bist_result(input logic [15:0] fail_map,
                                   input logic [15:0] not_tested_map, input string what);
    bit any_bad;
    any_bad = (fail_map | not_tested_map) != 0;

    $display("BIST %s: %0d cycles", what, bist_cycles);
    expect_equal({what, ": test_bist_done"}, test_bist_done, 1);
    expect_equal({what, ": test_bist_fail"}, test_bist_fail, any_bad);
    reg_expect(BIST_STATUS, {28'h0, fail_map != 0, any_bad, 2'b10}, 32'h0000_000F);
    reg_expect(BIST_MAP, {6'h0, not_tested_map[9:0], 6'h0, fail_map[9:0]});
    reg_expect(STATUS, 32'h0000_0100, 32'h0000_0180);
  endtask

  // Every tested macro ends March C- holding zeros. COEF A is the active
  // bank after reset and refuses writes; its contents are undefined then.
  task automatic fill_macros(input logic [15:0] macros);
    for (int index = 1; index < MACROS; index++)
      if (macros[index]) begin
        mem_write(index, 0,   64'hA5A5_A5A5_A5A5_A5A5 ^ 64'(index));
        mem_write(index, 255, 64'h5A5A_5A5A_5A5A_5A5A ^ 64'(index));
      end
  endtask

  task automatic check_macros_cleared(input logic [15:0] macros);
    for (int index = 0; index < MACROS; index++)
      if (macros[index]) begin
        mem_expect(index, 0,   64'h0);
        mem_expect(index, 255, 64'h0);
      end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  task automatic test_bist();
    longint start;

    watchdog_cycles = 60_000;

    // From the pin after reset, without software: the domain comes up by
    // itself within the hold time
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(negedge clk);
    monitors_on = 1'b1;
    release_apb_reset();
    release_core_reset();
    repeat (RAIL_HOLD_CYCLES + 30) @(negedge clk);
    run_bist_pin();
    check_count++;
    if (bist_cycles < BIST_OP_CYCLES || bist_cycles > BIST_OP_CYCLES + BIST_OVERHEAD)
      fail($sformatf("BIST took %0d cycles", bist_cycles));
    check_bist_result(16'h0000, 16'h0000, "pin after reset");
    reg_expect(BIST_STATUS, 32'h0, 32'h0000_FF00);

    // From APB, all ten macros written by the run
    fill_macros(ALL_MACROS);
    run_bist_apb();
    check_bist_result(16'h0000, 16'h0000, "APB");
    check_macros_cleared(ALL_MACROS);

    // VDD_SW off: eight macros not tested
    rail_pwr_good = 1'b0;
    wait_domain_off();
    fill_macros(16'h0003);
    run_bist_pin();
    check_bist_result(16'h0000, SWITCHED_MACROS, "VDD_SW off");
    check_macros_cleared(16'h0003);

    // Domain leaving ready in mid-run, by power-good and by request
    rail_pwr_good = 1'b1;
    wait_domain_ready();
    reg_write(BIST_CMD, 32'h1);
    start = cycle;
    repeat (900) @(negedge clk);
    reg_expect(BIST_STATUS, 32'h1, 32'h3);
    rail_pwr_good = 1'b0;
    repeat (20) @(negedge clk);
    rail_pwr_good = 1'b1;
    wait_bist_done(start);
    check_bist_result(16'h0000, SWITCHED_MACROS, "power-good lost in mid-run");

    wait_domain_ready();
    reg_write(BIST_CMD, 32'h1);
    start = cycle;
    repeat (1700) @(negedge clk);
    reg_write(RAIL_CTRL, 32'h1);
    wait_bist_done(start);
    check_bist_result(16'h0000, SWITCHED_MACROS, "power-down in mid-run");
    reg_write(RAIL_CTRL, 32'h0);
    wait_domain_ready();

    // Starts refused during a sweep: the sweep waits for its capture
    reg_write(SWEEP_COUNT, 32'd2);
    reg_write(SWEEP_CMD, 32'h1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_0007);
    pulse_bist_pin();
    repeat (20) @(negedge clk);
    reg_expect(BIST_STATUS, 32'h0000_0100, 32'h0000_FF01);
    reg_write(BIST_CMD, 32'h1, 1'b1);
    reg_expect(BIST_STATUS, 32'h0000_0100, 32'h0000_FF01);
    reg_write(SWEEP_CMD, 32'h2);
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_0007);

    // A sweep start refused during a run
    reg_write(BIST_CMD, 32'h1);
    reg_write(SWEEP_CMD, 32'h1, 1'b1);
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_0007);
    wait_bist_done(cycle);
    check_bist_result(16'h0000, 16'h0000, "after refusals");
  endtask
