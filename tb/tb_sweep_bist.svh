// ============================================================================
// tb_sweep_bist.svh  BIST port commands, March C- and planted faults
// ============================================================================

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

  // --------------------------------------------------------------------------
  // Commands without bist_men
  // --------------------------------------------------------------------------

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
  // Commands with expected flags
  // --------------------------------------------------------------------------

  // Cycles from a compared read at the BIST port to its flags, measured once
  int fail_latency = -1;

  function automatic logic [SWEEP_MACROS-1:0] mismatch_flags(input int addr, input bit data);
    logic [SWEEP_MACROS-1:0] flags;
    for (int bit_index = 0; bit_index < SWEEP_MACROS; bit_index++) begin
      int sel;
      sel = SEL_LANE0 + bit_index;
      if (!shadow_known[sel][addr])
        fail($sformatf("BIST compare of unknown word %0d of macro %0d", addr, sel));
      flags[bit_index] = shadow[sel][addr] != (data ? width_mask(sel) : '0);
    end
    return flags;
  endfunction

  task automatic bist_write(input int addr, input bit data);
    command(1, 1, 0, MEM_ADDR_WIDTH'(addr), data, 0);
    for (int bit_index = 0; bit_index < SWEEP_MACROS; bit_index++)
      shadow_store(SEL_LANE0 + bit_index, addr, data ? '1 : '0);
  endtask

  task automatic bist_read(input int addr, input bit data, input bit compare = 1'b1);
    logic [SWEEP_MACROS-1:0] flags;
    command(1, 0, 1, MEM_ADDR_WIDTH'(addr), data, compare);
    flags = compare ? mismatch_flags(addr, data) : '0;
    if (flags != '0) begin
      longint due;
      due = cycle + longint'(fail_latency);
      fail_due[due] = fail_due.exists(due) ? (fail_due[due] | flags) : flags;
    end
  endtask

  // A word of 1s read against 0 at every macro sets all flags together;
  // their common latency is taken from it
  task automatic measure_fail_latency();
    longint read_cycle;
    bist_enable(1);
    bist_write(ADDR_A, 1);
    idle(1);
    fail_learning = 1'b1;
    command(1, 0, 1, ADDR_A, 0, 1);
    read_cycle = cycle;
    idle(16);
    fail_learning = 1'b0;
    fail_latency  = int'(fail_first - read_cycle);
    $display("bist_fail follows its compared read by %0d cycles", fail_latency);
    expect_equal("flags of a read of 1s against 0", fail_first_flags, ALL_FLAGS);
    expect_equal("cycles from a failing compare to bist_fail", fail_latency, 6);
    fail_exact = 1'b1;
  endtask

  // March C- over every address of the eight macros, one operation a cycle
  task automatic march_element(input bit down, input bit read, input bit read_data,
                               input bit write, input bit write_data);
    for (int step = 0; step < 256; step++) begin
      int addr;
      addr = down ? 255 - step : step;
      if (read)
        bist_read(addr, read_data);
      if (write)
        bist_write(addr, write_data);
    end
  endtask

  task automatic march_c_minus();
    march_element(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    march_element(1'b0, 1'b1, 1'b0, 1'b1, 1'b1);
    march_element(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    march_element(1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
    march_element(1'b1, 1'b1, 1'b1, 1'b1, 1'b0);
    march_element(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // March and planted faults
  // --------------------------------------------------------------------------

  function automatic int planted_addr(input int macro);
    return 8'h17 + 29 * macro;
  endfunction

  // One bit of a different position in each macro, the top bit of its width
  // in the first four
  function automatic logic [COEF_WIDTH-1:0] planted_word(input int macro);
    int sel;
    sel = SEL_LANE0 + macro;
    if (macro < 4)
      return 64'(1) << (width_of(sel) - 1);
    return 64'(1) << ((macro * 11) % width_of(sel));
  endfunction

  task automatic test_bist_march();
    watchdog_cycles = 20_000;
    noise_on = 1'b1;

    // Words from the register port, which the march must overwrite
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      for (int addr = 0; addr < 256; addr += 51)
        reg_write_word(SEL_LANE0 + macro, addr, {$urandom, $urandom});
    reg_drain();
    reg_check_macro(SEL_LANE0, 0, 255);

    measure_fail_latency();
    march_c_minus();
    idle(16);
    bist_enable(0);

    // Every word of every macro now holds 0
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_check_macro(SEL_LANE0 + macro);

    // A single bit planted in each macro fails its own compare only
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_write_word(SEL_LANE0 + macro, planted_addr(macro), planted_word(macro));
    reg_drain();
    bist_enable(1);
    for (int macro = 0; macro < SWEEP_MACROS; macro++) begin
      bist_read(planted_addr(macro), 1'b0);
      idle(2);
    end

    // Reads against 1, back to back, and reads without a compare
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      bist_read(planted_addr(macro), 1'b1);
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      bist_read(planted_addr(macro), 1'b1, 1'b0);
    idle(16);
    bist_enable(0);

    // BIST reads leave the planted words as they were
    for (int macro = 0; macro < SWEEP_MACROS; macro++)
      reg_read_word(SEL_LANE0 + macro, planted_addr(macro));
    reg_drain();
    expect_equal("flags still due", fail_due.size(), 0);
  endtask
