// ============================================================================
// tb_common.svh  Reset, rail and monitor helpers shared by the tests
// ============================================================================

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  longint core_release_cycle = 0;

  // Releases rst_n just after a falling clk edge, so that the release never
  // meets a rising edge
  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic release_apb_reset();
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // Both resets from the start of a run; returns once software can work
  task automatic power_on_reset();
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(negedge clk);
    monitors_on = 1'b1;
    release_apb_reset();
    release_core_reset();
    wait_core_accessible();
    wait_domain_ready();
  endtask

  // rst_n alone; returns once the register file answers again
  task automatic pulse_core_reset(input int low_cycles = 8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    release_core_reset();
    wait_core_accessible();
  endtask

  // Accesses end with PSLVERR until the core-in-reset flag has cleared
  task automatic wait_core_accessible();
    int attempts;
    attempts = 0;
    do begin
      apb_transfer(1'b0, ID, 32'h0);
      attempts++;
    end while (apb_last_error && attempts < 20);
    check_count++;
    if (apb_last_error || apb_last_rdata !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h with PSLVERR %0b after %0d reads following reset",
                     apb_last_rdata, apb_last_error, attempts));
  endtask

  // --------------------------------------------------------------------------
  // Switched domain
  // --------------------------------------------------------------------------

  task automatic wait_domain_ready(input longint timeout_cycles = 400);
    reg_wait(RAIL_STATUS, 32'h0000_0008, 32'h0000_0008, timeout_cycles,
             "switched domain ready");
  endtask

  task automatic wait_domain_off(input longint timeout_cycles = 100);
    reg_wait(RAIL_STATUS, 32'h0000_000F, 32'h0000_0000, timeout_cycles,
             "switched domain off");
  endtask

  // Waits for the rail_off_ok port; returns the cycle at which it was seen
  task automatic wait_off_ok(input bit level, input int timeout_cycles,
                             output longint seen_cycle);
    longint start;
    start = cycle;
    while (rail_off_ok !== level && cycle - start < timeout_cycles)
      @(negedge clk);
    seen_cycle = cycle;
    check_count++;
    if (rail_off_ok !== level)
      fail($sformatf("rail_off_ok not %0b within %0d cycles", level, timeout_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  logic [3:0] pwr_good_history = 4'hF;

  always @(posedge clk) begin
    pwr_good_history <= {pwr_good_history[2:0], rail_pwr_good};

    if (monitors_on) begin
      if (out_strobe && !out_valid)
        fail($sformatf("out_strobe without out_valid at cycle %0d", cycle));

      if (test_bist_fail && !test_bist_done)
        fail($sformatf("test_bist_fail without test_bist_done at cycle %0d", cycle));

      // rail_off_ok needs the synchronized power-good, so four cycles of
      // power-good low leave no room for it
      if (rail_off_ok && pwr_good_history == 4'h0)
        fail($sformatf("rail_off_ok high with rail_pwr_good low at cycle %0d", cycle));

      if (rail_off_ok && test_mode)
        fail($sformatf("rail_off_ok high in test mode at cycle %0d", cycle));
    end
  end

  // Samples are ignored while the core is in reset
  always @(posedge clk)
    if (monitors_on && !rst_n && out_valid)
      fail($sformatf("out_valid during rst_n at cycle %0d", cycle));
