// ============================================================================
// tb_test_regs.svh  Register map, access types and refused commands
// ============================================================================

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    string       name;
    logic [31:0] reset_value;
    logic [31:0] writable;
  } register_t;

  // Read-write registers with their reset values and writable bits
  register_t rw_registers[] = '{
    '{CTRL,           "CTRL",           32'h0000_0000, 32'h0000_001F},
    '{LIVE_SET,       "LIVE_SET",       32'h0000_0000, 32'h0000_003F},
    '{LIVE_STEP,      "LIVE_STEP",      32'h0100_0000, 32'hFFFF_FFFF},
    '{LIVE_GAIN,      "LIVE_GAIN",      32'h0000_0000, 32'h0000_FFFF},
    '{LIVE_FREQ,      "LIVE_FREQ",      32'h0000_0000, 32'h00FF_FFFF},
    '{LOCK_CFG,       "LOCK_CFG",       32'h0000_0000, 32'hFFFF_FFFF},
    '{SWEEP_COUNT,    "SWEEP_COUNT",    32'h0000_0000, 32'h0000_01FF},
    '{SWEEP_STEP0,    "SWEEP_STEP0",    32'h0000_0000, 32'hFFFF_FFFF},
    '{SWEEP_STEP_INC, "SWEEP_STEP_INC", 32'h0000_0000, 32'hFFFF_FFFF},
    '{SWEEP_SET,      "SWEEP_SET",      32'h0000_0000, 32'h00FF_073F},
    '{MEM_ADDR,       "MEM_ADDR",       32'h0000_0000, 32'h0000_0FFF},
    '{MEM_WDATA_LO,   "MEM_WDATA_LO",   32'h0000_0000, 32'hFFFF_FFFF},
    '{MEM_WDATA_HI,   "MEM_WDATA_HI",   32'h0000_0000, 32'hFFFF_FFFF}
  };

  // Read-only registers with their values after reset, the domain up and no
  // BIST or sweep run; STATUS and RAIL_STATUS show the domain ready
  register_t ro_registers[] = '{
    '{ID,            "ID",            ID_VALUE,      32'h0},
    '{STATUS,        "STATUS",        32'h0000_0040, 32'h0},
    '{LIVE_MON,      "LIVE_MON",      32'h0000_0000, 32'h0},
    '{SWEEP_STATUS,  "SWEEP_STATUS",  32'h0000_0000, 32'h0},
    '{SWEEP_CYCLES,  "SWEEP_CYCLES",  32'h0000_0000, 32'h0},
    '{SEED_STEP,     "SEED_STEP",     32'h0000_0000, 32'h0},
    '{SEED_INFO,     "SEED_INFO",     32'h0000_0000, 32'h0},
    '{SEED_SCORE,    "SEED_SCORE",    32'h0000_0000, 32'h0},
    '{RAIL_STATUS,   "RAIL_STATUS",   32'h0000_001A, 32'h0},
    '{BIST_STATUS,   "BIST_STATUS",   32'h0000_0000, 32'h0},
    '{BIST_MAP,      "BIST_MAP",      32'h0000_0000, 32'h0},
    '{BIST_FIRST,    "BIST_FIRST",    32'h0000_0000, 32'h0},
    '{MEM_RDATA_LO,  "MEM_RDATA_LO",  32'h0000_0000, 32'h0},
    '{MEM_RDATA_HI,  "MEM_RDATA_HI",  32'h0000_0000, 32'h0}
  };

  logic [11:0] wo_registers[] = '{STATUS_CLR, SWEEP_CMD, SEED_CMD, BIST_CMD, MEM_CMD};

  // A word that differs in every byte from macro to macro
  function automatic logic [63:0] macro_word(input int index);
    return 64'h0F1E_2D3C_4B5A_6978 ^ {8{8'(index)}};
  endfunction

  logic [11:0] unmapped_addresses[] = '{
    12'h028, 12'h02C, 12'h04C, 12'h068, 12'h06C, 12'h098, 12'h0FC, 12'h100, 12'h800, 12'hFFC
  };

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] word;
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};

    watchdog_cycles = 80_000;

    // Reset values, read before the hold lets the domain up
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(negedge clk);
    monitors_on = 1'b1;
    release_apb_reset();
    release_core_reset();
    wait_core_accessible();
    reg_expect(STATUS, 32'h0, 32'hFFFF_FFBF);
    reg_expect(RAIL_STATUS, 32'h0000_0010, 32'hFFFF_FFF0);
    foreach (rw_registers[index])
      reg_expect(rw_registers[index].address, rw_registers[index].reset_value);
    reg_expect(RAIL_CTRL, 32'h0);
    wait_domain_ready();
    foreach (ro_registers[index])
      reg_expect(ro_registers[index].address, ro_registers[index].reset_value);

    // Writable bits
    foreach (rw_registers[index])
      foreach (patterns[pattern]) begin
        data = patterns[pattern];
        reg_write(rw_registers[index].address, data);

        // A rate word below 1.0 acts as 1.0 and may read back either way
        if (rw_registers[index].address == LIVE_STEP && data < 32'h0100_0000) begin
          reg_read(LIVE_STEP, data);
          expect_true($sformatf("LIVE_STEP reads 0x%08h after a write of 0", data),
                      data == 32'h0 || data == 32'h0100_0000);
        end
        else
          reg_expect(rw_registers[index].address, data & rw_registers[index].writable);
      end
    foreach (rw_registers[index])
      reg_write(rw_registers[index].address, rw_registers[index].reset_value);
    reg_expect(STATUS, 32'h0000_0040);

    // Address bits 1:0 are ignored
    reg_expect(ID | 12'h3, ID_VALUE);
    reg_write(SWEEP_STEP0 | 12'h2, 32'h1234_5678);
    reg_expect(SWEEP_STEP0, 32'h1234_5678);
    reg_write(SWEEP_STEP0, 32'h0);

    // Read-only registers refuse writes and keep their value
    foreach (ro_registers[index]) begin
      reg_write(ro_registers[index].address, ~ro_registers[index].reset_value, 1'b1);
      reg_expect(ro_registers[index].address, ro_registers[index].reset_value);
    end

    // Write-only registers read as 0
    foreach (wo_registers[index])
      reg_expect(wo_registers[index], 32'h0);

    // Unmapped addresses refuse both ways and alias nothing
    foreach (unmapped_addresses[index]) begin
      reg_read(unmapped_addresses[index], data, 1'b1);
      reg_write(unmapped_addresses[index], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (rw_registers[index])
      reg_expect(rw_registers[index].address, rw_registers[index].reset_value);
    reg_expect(RAIL_CTRL, 32'h0);
    reg_expect(STATUS, 32'h0000_0040);

    // Width of each macro type
    mem_write(MEM_REC_LO, 17, 64'hFFFF_FFFF_1234_5678);
    mem_expect(MEM_REC_LO, 17, 64'h1234_5678);
    reg_expect(MEM_RDATA_HI, 32'h0);
    mem_write(MEM_SNAP0 + 1, 18, 64'hFFFF_FFFF_8765_4321);
    mem_read(MEM_SNAP0 + 1, 18, word);
    expect_equal("snapshot word", word, 64'h0000_FFFF_8765_4321);
    mem_write(MEM_COEF_B, 19, 64'h1111_2222_3333_4444);
    mem_expect(MEM_COEF_B, 19, 64'h1111_2222_3333_4444);

    // All lanes at once
    mem_write(MEM_ALL_LANES, 20, 64'h0102_0304_0506_0708);
    for (int lane = 0; lane < LANES; lane++)
      mem_expect(MEM_LANE0 + lane, 20, 64'h0102_0304_0506_0708);

    // Every writable macro keeps its own word at a shared address
    for (int index = MEM_COEF_B; index < MACROS; index++)
      mem_write(index, 30, macro_word(index));
    for (int index = MEM_COEF_B; index < MACROS; index++)
      mem_expect(index, 30, macro_word(index));

    // Writes leave MEM_RDATA with the last read's data
    mem_write(MEM_COEF_B, 31, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_expect(MEM_RDATA_LO, macro_word(MEM_REC_HI) & 32'hFFFF_FFFF);
    reg_expect(MEM_RDATA_HI, 32'h0);
    mem_expect(MEM_COEF_B, 30, macro_word(MEM_COEF_B));
    mem_write(MEM_LANE0, 31, 64'hFFFF_FFFF_FFFF_FFFF);
    reg_expect(MEM_RDATA_LO, macro_word(MEM_COEF_B) & 32'hFFFF_FFFF);
    reg_expect(MEM_RDATA_HI, macro_word(MEM_COEF_B) >> 32);

    // Refused memory commands
    mem_write(MEM_COEF_A, 21, 64'h0, 1'b1);
    mem_read(MEM_ALL_LANES, 20, word, 1'b1);
    for (int index = MACROS; index < 15; index++) begin
      mem_read(index, 0, word, 1'b1);
      mem_write(index, 0, 64'h0, 1'b1);
    end
    reg_write(MEM_ADDR, {20'h0, 4'(MEM_COEF_B), 8'd19});
    reg_write(MEM_CMD, 32'h3, 1'b1);
    mem_read(MEM_COEF_A, 21, word);

    // With live_en set and no sample, a swap stays pending: the bank that it
    // will make active refuses writes as well, and writing bank_sel back
    // cancels it. live_en is set first, since a write that sets both is
    // not covered by the rule.
    reg_write(CTRL, 32'h0000_0001);
    reg_write(CTRL, 32'h0000_0003);
    reg_expect(STATUS, 32'h0000_0044, 32'h0000_0046);
    mem_write(MEM_COEF_B, 19, 64'h0, 1'b1);
    mem_write(MEM_COEF_A, 21, 64'h0, 1'b1);
    reg_write(CTRL, 32'h0000_0001);
    reg_expect(STATUS, 32'h0000_0040, 32'h0000_0046);
    mem_expect(MEM_COEF_B, 19, 64'h1111_2222_3333_4444);

    // With live_en low the swap is at once
    reg_write(CTRL, 32'h0000_0002);
    reg_expect(STATUS, 32'h0000_0042, 32'h0000_0046);
    mem_write(MEM_COEF_A, 21, 64'h0000_0000_0000_0021);
    mem_expect(MEM_COEF_A, 21, 64'h0000_0000_0000_0021);
    mem_write(MEM_COEF_B, 19, 64'h0, 1'b1);
    reg_write(CTRL, 32'h0);
    reg_expect(STATUS, 32'h0000_0040, 32'h0000_0046);

    // No seed to load
    reg_write(SEED_CMD, 32'h1, 1'b1);

    // Sweep starts: counts 0 and 257 refused, abort with none running
    reg_write(SWEEP_CMD, 32'h2);
    reg_write(SWEEP_COUNT, 32'd0);
    reg_write(SWEEP_CMD, 32'h1, 1'b1);
    reg_write(SWEEP_COUNT, 32'd257);
    reg_write(SWEEP_CMD, 32'h1, 1'b1);
    reg_expect(SWEEP_STATUS, 32'h0);

    // With live_en low no sample is taken, so the sweep waits in capture
    reg_write(SWEEP_COUNT, 32'd256);
    reg_write(SWEEP_CMD, 32'h1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_FF07);
    reg_expect(STATUS, 32'h0000_0048, 32'h0000_0078);
    reg_write(SWEEP_CMD, 32'h1, 1'b1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_FF07);
    mem_read(MEM_LANE0, 20, word, 1'b1);
    mem_write(MEM_REC_LO, 17, 64'h0, 1'b1);
    reg_write(SWEEP_CMD, 32'h2);
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_FF07);
    reg_expect(STATUS, 32'h0000_0040, 32'h0000_0078);
    mem_expect(MEM_LANE0, 20, 64'h0102_0304_0506_0708);

    // A power-down request ends a sweep with no seed
    reg_write(SWEEP_COUNT, 32'd3);
    reg_write(SWEEP_CMD, 32'h1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_0007);
    reg_write(RAIL_CTRL, 32'h1);
    wait_domain_off();
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_FF07);
    reg_expect(STATUS, 32'h0, 32'h0000_0078);
    reg_expect(SEED_INFO, 32'h0);
    reg_write(RAIL_CTRL, 32'h0);
    wait_domain_ready();
    reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_FF07);

    // Memory commands refused while BIST runs
    reg_write(BIST_CMD, 32'h1);
    mem_read(MEM_COEF_B, 19, word, 1'b1);
    reg_write(BIST_CMD, 32'h1, 1'b1);
    reg_expect(BIST_STATUS, 32'h1, 32'h3);
    wait_bist_done(cycle);
    check_bist_result(16'h0000, 16'h0000, "registers");
  endtask
