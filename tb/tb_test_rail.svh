// ============================================================================
// tb_test_rail.svh  Rail sequence, hold time and refusals while not ready
// ============================================================================

  // --------------------------------------------------------------------------
  // Refusals of a domain that is not ready
  // --------------------------------------------------------------------------

  task automatic check_not_ready_refusals(input string state);
    logic [63:0] word;

    $display("refusals while %s", state);
    mem_read(MEM_LANE0, 5, word, 1'b1);
    mem_write(MEM_LANE0 + LANES - 1, 6, 64'h1234_5678_9ABC_DEF0, 1'b1);
    mem_write(MEM_ALL_LANES, 7, 64'h0F0F_0F0F_0F0F_0F0F, 1'b1);
    mem_read(MEM_SNAP0 + 3, 8, word, 1'b1);
    mem_read(MEM_REC_LO, 9, word, 1'b1);
    mem_write(MEM_REC_HI, 10, 64'h0000_0000_5555_AAAA, 1'b1);

    // Top macros stay reachable
    mem_write(MEM_COEF_B, 11, 64'h0123_4567_89AB_CDEF);
    mem_expect(MEM_COEF_B, 11, 64'h0123_4567_89AB_CDEF);

    reg_write(SWEEP_COUNT, 32'd4);
    reg_write(SWEEP_CMD, 32'h1, 1'b1);
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_FF07);
    reg_expect(STATUS, 32'h0, 32'h0000_0078);
  endtask

  // Polls RAIL_STATUS; fails if a read that ended before not_before_cycle
  // shows the domain ready, or if it is not ready by ready_by_cycle
  task automatic check_ready_window(input longint not_before_cycle,
                                    input longint ready_by_cycle, input string what);
    logic [31:0] data;
    bit          ready;
    longint      seen_cycle;
    ready = 1'b0;
    while (!ready && cycle < ready_by_cycle + 40) begin
      reg_read(RAIL_STATUS, data);
      ready      = data[RAIL_READY];
      seen_cycle = cycle;
    end
    check_count += 2;
    if (!ready)
      fail($sformatf("%s: domain not ready by cycle %0d", what, cycle));
    else if (seen_cycle < not_before_cycle)
      fail($sformatf("%s: domain ready at cycle %0d, before the hold ends at %0d",
                     what, seen_cycle, not_before_cycle));
    else if (seen_cycle > ready_by_cycle + 40)
      fail($sformatf("%s: domain ready only at cycle %0d", what, seen_cycle));
    else
      $display("%s: ready seen at cycle %0d (hold ends %0d)", what, seen_cycle,
               not_before_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  task automatic test_rail();
    longint on_cycle;
    longint fall_cycle;
    longint low_cycle;
    longint start;
    logic [31:0] data;

    watchdog_cycles = 60_000;

    // Hold after rst_n
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(negedge clk);
    monitors_on = 1'b1;
    release_apb_reset();
    release_core_reset();
    wait_core_accessible();
    check_ready_window(core_release_cycle + RAIL_HOLD_CYCLES,
                       core_release_cycle + RAIL_HOLD_CYCLES + 8, "after rst_n");

    reg_expect(RAIL_STATUS, 32'h0000_001A, 32'h0000_003F);
    expect_equal("rail_off_ok while on", rail_off_ok, 0);
    reg_expect(STATUS, 32'h0000_0040, 32'h0000_0040);

    // Power-down request
    reg_write(RAIL_CTRL, 32'h1);
    reg_expect(RAIL_CTRL, 32'h1, 32'h1);
    wait_off_ok(1'b1, 40, on_cycle);
    reg_expect(RAIL_STATUS, 32'h0000_0030, 32'h0000_003F);
    reg_expect(STATUS, 32'h0000_0000, 32'h0000_0040);
    check_not_ready_refusals("off with power-good high");

    // Bist skips the switched macros
    run_bist_apb();
    check_bist_result(16'h0000, SWITCHED_MACROS, "domain off");

    // The chip cuts VDD_SW: power-good falls within 48 cycles of off_ok
    repeat (30) @(negedge clk);
    rail_pwr_good = 1'b0;
    low_cycle = cycle;
    wait_off_ok(1'b0, 8, fall_cycle);
    reg_expect(RAIL_STATUS, 32'h0000_0000, 32'h0000_003F);
    check_not_ready_refusals("off with power-good low");

    // Power-up: power-good back, then the request cleared
    repeat (20) @(negedge clk);
    rail_pwr_good = 1'b1;
    repeat (5) @(negedge clk);
    reg_expect(RAIL_STATUS, 32'h0000_0010, 32'h0000_003F);
    expect_equal("rail_off_ok with power-good back and pd_req set", rail_off_ok, 0);
    reg_write(RAIL_CTRL, 32'h0);
    check_ready_window(fall_cycle + RAIL_HOLD_CYCLES, cycle + 12, "power-up");
    reg_expect(RAIL_STATUS, 32'h0000_001A, 32'h0000_003F);

    // Request cleared just after off_ok: the hold restarts when off_ok falls
    reg_write(MEM_ADDR, {20'h0, 4'(MEM_LANE0), 8'd3});
    reg_write(RAIL_CTRL, 32'h1);
    wait_off_ok(1'b1, 40, on_cycle);
    reg_write(RAIL_CTRL, 32'h0);
    wait_off_ok(1'b0, 8, fall_cycle);
    reg_write(MEM_CMD, MEM_READ, 1'b1);
    check_count++;
    if (cycle >= fall_cycle + RAIL_HOLD_CYCLES)
      fail("lane access meant for the hold ended after it");
    check_ready_window(fall_cycle + RAIL_HOLD_CYCLES, fall_cycle + RAIL_HOLD_CYCLES + 8,
                       "request withdrawn");

    // Same, with the chip cutting VDD_SW anyway: power-good holds it off
    reg_write(RAIL_CTRL, 32'h1);
    wait_off_ok(1'b1, 40, on_cycle);
    reg_write(RAIL_CTRL, 32'h0);
    wait_off_ok(1'b0, 8, fall_cycle);
    rail_pwr_good = 1'b0;
    check_count++;
    if (cycle > on_cycle + 48)
      fail("bench lowered power-good later than the chip rule allows");
    start = cycle;
    while (cycle < start + 200) begin
      reg_read(RAIL_STATUS, data);
      expect_equal("ready while power-good is low", data[RAIL_READY], 0);
    end
    rail_pwr_good = 1'b1;
    low_cycle = cycle;
    check_ready_window(low_cycle + 3, low_cycle + 12, "power-good back");

    // Power-good lost while on: straight to off, no off_ok
    rail_pwr_good = 1'b0;
    start = cycle;
    while (cycle < start + 100) begin
      @(negedge clk);
      expect_true("rail_off_ok stays low after power-good loss", !rail_off_ok);
    end
    reg_expect(RAIL_STATUS, 32'h0000_0000, 32'h0000_003F);
    check_not_ready_refusals("power-good lost");

    // A request made while off by power-good loss gives no off_ok
    reg_write(RAIL_CTRL, 32'h1);
    rail_pwr_good = 1'b1;
    repeat (100) @(negedge clk);
    expect_equal("rail_off_ok after power-good returns with pd_req set", rail_off_ok, 0);
    reg_expect(RAIL_STATUS, 32'h0000_0010, 32'h0000_003F);
    reg_write(RAIL_CTRL, 32'h0);
    wait_domain_ready(40);
    reg_expect(RAIL_STATUS, 32'h0000_001A, 32'h0000_003F);

    // Lane access works again
    mem_write(MEM_LANE0, 12, 64'hFEDC_BA98_7654_3210);
    mem_expect(MEM_LANE0, 12, 64'hFEDC_BA98_7654_3210);
  endtask
