// ============================================================================
// tb_test_lock.svh  Lock detector hysteresis, LOCK_CFG writes and clears
// ============================================================================

  // --------------------------------------------------------------------------
  // Lock blocks and LOCK_CFG writes of a case
  // --------------------------------------------------------------------------

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_WRITES = 8;

  // LIVE_MON and STATUS are read this many cycles after a block shows
  localparam int BLOCK_READ_DELAY = 24;

  logic [51:0] lock_blocks [MAX_BLOCKS];
  logic [95:0] lock_writes [MAX_WRITES];
  int          lock_block_count;
  int          lock_write_count;
  logic [31:0] lock_start_word;

  // Cycles in which each mid-block write's access began and ended
  longint      write_begin [MAX_WRITES];
  longint      write_end   [MAX_WRITES];

  // Register reads after each block agreed with it
  bit          block_reads_good [MAX_BLOCKS];

  function automatic longint block_cycle(input int block);
    return longint'(lock_blocks[block][51:20]);
  endfunction

  function automatic int block_value(input int block);
    return int'($signed(lock_blocks[block][19:4]));
  endfunction

  function automatic bit block_lock(input int block);
    return lock_blocks[block][0];
  endfunction

  function automatic longint write_first(input int index);
    return longint'(lock_writes[index][95:64]);
  endfunction

  function automatic longint write_last(input int index);
    return longint'(lock_writes[index][63:32]);
  endfunction

  task automatic load_lock_blocks(input string name, input bit with_writes);
    foreach (lock_blocks[index])
      lock_blocks[index] = '0;
    foreach (lock_writes[index])
      lock_writes[index] = '0;
    $readmemh({CASES, name, "_lock.hex"}, lock_blocks);
    if (with_writes)
      $readmemh({CASES, name, "_writes.hex"}, lock_writes);

    lock_block_count = 0;
    while (lock_block_count < MAX_BLOCKS && lock_blocks[lock_block_count][51:20] != 0)
      lock_block_count++;
    lock_write_count = 0;
    while (lock_write_count < MAX_WRITES && lock_writes[lock_write_count][95:64] != 0)
      lock_write_count++;

    check_count++;
    if (lock_block_count == 0 || (with_writes && lock_write_count == 0))
      fail($sformatf("%s holds %0d lock blocks and %0d LOCK_CFG writes", name,
                     lock_block_count, lock_write_count));
  endtask

  // --------------------------------------------------------------------------
  // Cases that must occur
  // --------------------------------------------------------------------------

  localparam int NO_RISE_BELOW      = 0;
  localparam int RISE_AT_THRESHOLD  = 1;
  localparam int NO_RISE_IN_BAND    = 2;
  localparam int KEEP_AT_LOWER      = 3;
  localparam int DROP_BELOW_LOWER   = 4;
  localparam int ZERO_KEEP          = 5;
  localparam int ZERO_DROP          = 6;
  localparam int LOWEST_THRESHOLD   = 7;
  localparam int ABOVE_LARGEST      = 8;
  localparam int WRITE_LOCKED       = 9;
  localparam int WRITE_UNLOCKED     = 10;
  localparam int RESTART_LOCKED     = 11;
  localparam int RESET_LOCKED       = 12;
  localparam int BAND_AFTER_RESTART = 13;
  localparam int BAND_AFTER_RESET   = 14;
  localparam int LOCK_CASES         = 15;

  string lock_case_names [LOCK_CASES] = '{
    "unlocked, block one LSB below the threshold: no rise",
    "unlocked, block at the threshold: rise",
    "unlocked, block inside the hysteresis band: no rise",
    "locked, block at threshold - hysteresis: kept",
    "locked, block one LSB below threshold - hysteresis: dropped",
    "hysteresis 0, locked, block at the threshold: kept",
    "hysteresis 0, locked, block one LSB below the threshold: dropped",
    "threshold -32768 with hysteresis 255: lock kept",
    "threshold above 4096, block in the band: no rise",
    "LOCK_CFG written in mid-block while locked",
    "LOCK_CFG written in mid-block while unlocked",
    "restart while locked",
    "rst_n while locked",
    "first block after a restart inside the band: no rise",
    "first block after rst_n inside the band: no rise"
  };

  int lock_case_seen [LOCK_CASES];

  // --------------------------------------------------------------------------
  // Rule and checks
  // --------------------------------------------------------------------------

  // The lower threshold is formed in 32 bits, so -32768 - 255 does not wrap
  function automatic bit lock_rule(input bit locked, input int value, input logic [31:0] word);
    int threshold;
    int hysteresis;
    threshold  = int'($signed(word[15:0]));
    hysteresis = int'(word[31:24]);
    if (locked)
      return value >= threshold - hysteresis;
    return value >= threshold;
  endfunction

  // rail_lock shows each block one cycle after its listed cycle
  function automatic bit wanted_rail_lock(input longint offset);
    bit wanted;
    wanted = 1'b0;
    for (int block = 0; block < lock_block_count; block++)
      if (block_cycle(block) + 1 <= offset)
        wanted = block_lock(block);
    return wanted;
  endfunction

  // rail_lock in every cycle from the case's origin up to last_offset
  task automatic check_lock_trace(input string name, input longint last_offset);
    int mismatches;
    mismatches = 0;
    for (longint offset = 0; offset <= last_offset && offset < TRACE_CYCLES; offset++)
      if (lock_trace[offset] != wanted_rail_lock(offset)) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s: rail_lock is %0b in cycle %0d, expected %0b", name,
                         lock_trace[offset], offset, wanted_rail_lock(offset)));
      end
    check_count++;
    $display("%s: %0d blocks, rail_lock differs in %0d of %0d cycles", name, lock_block_count,
             mismatches, last_offset + 1);
  endtask

  // --------------------------------------------------------------------------
  // Following the blocks
  // --------------------------------------------------------------------------

  // Reads LIVE_MON and STATUS after each block, and makes each LOCK_CFG
  // write near the middle of its span between two decisions. An access
  // that leaves its span fails, because its block could then take either
  // setting.
  task automatic follow_blocks(input string name);
    logic [31:0] monitor;
    logic [31:0] status;
    int          write;
    longint      start_cycle;
    longint      next_cycle;

    write = 0;
    for (int block = 0; block < lock_block_count; block++) begin
      next_cycle = (block + 1 < lock_block_count) ? live_origin + block_cycle(block + 1)
                                                  : live_origin + block_cycle(block) + 100_000;
      while (cycle < live_origin + block_cycle(block) + BLOCK_READ_DELAY)
        @(negedge clk);

      // Block results
      reg_read(LIVE_MON, monitor);
      reg_read(STATUS, status);
      block_reads_good[block] = monitor == {16'h0, lock_blocks[block][19:4]} &&
                                status[0] == block_lock(block);
      check_count += 2;
      if (cycle >= next_cycle)
        fail($sformatf("%s: reads after block %0d ended in cycle %0d, after the next block",
                       name, block, cycle - live_origin));
      else if (!block_reads_good[block])
        fail($sformatf("%s: block %0d reads LIVE_MON 0x%08h and live_lock %0b, expected 0x%08h and %0b",
                       name, block, monitor, status[0], {16'h0, lock_blocks[block][19:4]},
                       block_lock(block)));

      // Writes due before the next decision
      while (write < lock_write_count && live_origin + write_last(write) < next_cycle) begin
        while (cycle < live_origin + (write_first(write) + write_last(write)) / 2 - 16)
          @(negedge clk);
        write_begin[write] = cycle;
        reg_write(LOCK_CFG, lock_writes[write][31:0]);
        write_end[write] = cycle;
        check_count++;
        if (write_begin[write] < live_origin + write_first(write) ||
            write_end[write] > live_origin + write_last(write))
          fail($sformatf("%s: LOCK_CFG write in cycles %0d to %0d leaves its span %0d to %0d",
                         name, write_begin[write] - live_origin, write_end[write] - live_origin,
                         write_first(write), write_last(write)));
        reg_expect(LOCK_CFG, lock_writes[write][31:0]);
        write++;
      end
    end
  endtask

  // LOCK_CFG held in a block's decision cycle: the last write whose access
  // ended before it
  function automatic logic [31:0] decision_word(input int block, output int applied);
    logic [31:0] word;
    word    = lock_start_word;
    applied = -1;
    for (int index = 0; index < lock_write_count; index++)
      if (write_end[index] < live_origin + block_cycle(block) - 1) begin
        word    = lock_writes[index][31:0];
        applied = index;
      end
    return word;
  endfunction

  // Checks the model's decisions against the rule and counts the cases that
  // the design met exactly. cleared names the clear before the case, if the
  // lock stood when it came.
  task automatic judge_blocks(input string name, input string cleared);
    bit          previous;
    bit          locked;
    bit          good;
    int          value;
    int          threshold;
    int          hysteresis;
    int          applied;
    int          applied_before;
    logic [31:0] word;
    logic [31:0] word_before;

    previous       = 1'b0;
    word_before    = lock_start_word;
    applied_before = -1;
    for (int block = 0; block < lock_block_count; block++) begin
      word       = decision_word(block, applied);
      value      = block_value(block);
      locked     = block_lock(block);
      threshold  = int'($signed(word[15:0]));
      hysteresis = int'(word[31:24]);

      check_count++;
      if (lock_rule(previous, value, word) != locked)
        fail($sformatf("%s: model gives lock %0b for block %0d of value %0d under LOCK_CFG 0x%08h",
                       name, locked, block, value, word));

      good = block_reads_good[block] &&
             lock_trace[block_cycle(block)] == previous &&
             lock_trace[block_cycle(block) + 1] == locked;
      if (good) begin
        if (!previous && !locked && value == threshold - 1)
          lock_case_seen[NO_RISE_BELOW]++;
        if (!previous && locked && value == threshold)
          lock_case_seen[RISE_AT_THRESHOLD]++;
        if (!previous && !locked && hysteresis > 0 && value >= threshold - hysteresis &&
            value < threshold)
          lock_case_seen[NO_RISE_IN_BAND]++;
        if (previous && locked && hysteresis > 0 && value == threshold - hysteresis)
          lock_case_seen[KEEP_AT_LOWER]++;
        if (previous && !locked && hysteresis > 0 && value == threshold - hysteresis - 1)
          lock_case_seen[DROP_BELOW_LOWER]++;
        if (previous && locked && hysteresis == 0 && value == threshold)
          lock_case_seen[ZERO_KEEP]++;
        if (previous && !locked && hysteresis == 0 && value == threshold - 1)
          lock_case_seen[ZERO_DROP]++;
        if (previous && locked && threshold == -32768 && hysteresis == 255)
          lock_case_seen[LOWEST_THRESHOLD]++;
        if (!previous && !locked && threshold > 4096 && value >= threshold - hysteresis)
          lock_case_seen[ABOVE_LARGEST]++;

        // A write inside this block whose setting changes the outcome
        if (applied != applied_before && applied >= 0 &&
            (block == 0 || write_begin[applied] > live_origin + block_cycle(block - 1) - 1) &&
            lock_rule(previous, value, word_before) != locked)
          lock_case_seen[previous ? WRITE_LOCKED : WRITE_UNLOCKED]++;

        if (block == 0 && !locked && hysteresis > 0 && value >= threshold - hysteresis &&
            value < threshold) begin
          if (cleared == "restart")
            lock_case_seen[BAND_AFTER_RESTART]++;
          if (cleared == "reset")
            lock_case_seen[BAND_AFTER_RESET]++;
        end
      end
      previous       = locked;
      word_before    = word;
      applied_before = applied;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Sets up the live path from a restart and plays one case while following
  // its blocks; rail_lock stays recorded for the clear that follows
  task automatic play_lock_case(input string inputs, input string name, input bit with_writes,
                                input bit load_bank);
    string  outputs[];
    int     latency;
    longint last_cycle;

    outputs = '{name};
    load_case(inputs, outputs);
    load_lock_blocks(name, with_writes);
    if (load_bank)
      load_live_bank('{0});
    configure_live();
    lock_start_word = case_config[CFG_LOCK];
    reg_expect(LOCK_CFG, lock_start_word);
    reg_expect(STATUS, 32'h0, 32'h0000_0001);
    enable_live(1'b1);

    observed_count = 0;
    live_origin    = cycle + 8;
    recording      = 1'b1;
    fork
      play_samples(live_origin);
      follow_blocks(name);
    join
    last_cycle = live_origin + longint'(expected_word(0, output_count[0] - 1)[59:28]);
    while (cycle < last_cycle + 40)
      @(negedge clk);
    check_case(name, latency);
  endtask

  // Restart through CTRL.live_en: live_lock clears in the cycle after the
  // write and rail_lock one cycle later, so rail_lock holds until the
  // access starts and is 0 from three cycles after it ends
  task automatic restart_after_case(input string name, output bit cleared);
    longint start;
    longint finish;
    longint fall;
    bit     locked;
    bit     good;

    locked = block_lock(lock_block_count - 1);
    start  = cycle;
    enable_live(1'b0);
    finish = cycle;
    while (cycle < finish + 12)
      @(negedge clk);
    recording = 1'b0;

    check_lock_trace(name, start - live_origin);
    good = 1'b1;
    fall = -1;
    for (longint offset = start - live_origin + 1; offset <= finish - live_origin + 11; offset++) begin
      if (lock_trace[offset] && !lock_trace[offset - 1])
        good = 1'b0;
      if (!lock_trace[offset] && lock_trace[offset - 1])
        fall = offset;
      if (lock_trace[offset] && offset >= finish - live_origin + 3)
        good = 1'b0;
    end
    check_count++;
    if (!good)
      fail($sformatf("%s: rail_lock not 0 by 3 cycles after the restart write (cycles %0d to %0d)",
                     name, start - live_origin, finish - live_origin));
    reg_expect(STATUS, 32'h0, 32'h0000_0001);
    cleared = locked && good && lock_trace[start - live_origin];
    if (cleared) begin
      lock_case_seen[RESTART_LOCKED]++;
      $display("%s: restart write in cycles %0d to %0d, rail_lock low from cycle %0d", name,
               start - live_origin, finish - live_origin, fall);
    end
  endtask

  // rst_n clears live_lock and rail_lock at once
  task automatic reset_after_case(input string name, output bit cleared);
    longint start;
    longint finish;
    bit     locked;
    bit     good;

    locked = block_lock(lock_block_count - 1);
    @(negedge clk);
    start = cycle;
    rst_n = 1'b0;
    #1;
    expect_equal("rail_lock 1 ns after rst_n asserts", rail_lock, 0);
    good = rail_lock == 1'b0;
    repeat (8) @(negedge clk);
    release_core_reset();
    finish = cycle;
    repeat (4) @(negedge clk);
    recording = 1'b0;

    check_lock_trace(name, start - live_origin - 1);
    for (longint offset = start - live_origin; offset <= finish - live_origin + 3; offset++)
      good &= !lock_trace[offset];
    check_count++;
    if (!good)
      fail($sformatf("%s: rail_lock high during or after rst_n", name));

    wait_core_accessible();
    reg_expect(LOCK_CFG, 32'h0);
    reg_expect(LIVE_MON, 32'h0);
    reg_expect(STATUS, 32'h0, 32'h0000_0001);
    cleared = locked && good && lock_trace[start - live_origin - 1];
    if (cleared) begin
      lock_case_seen[RESET_LOCKED]++;
      $display("%s: rst_n asserted in cycle %0d, rail_lock low 1 ns later", name,
               start - live_origin);
    end
  endtask

  task automatic test_lock_hysteresis();
    bit cleared;

    watchdog_cycles = 60_000;
    foreach (lock_case_seen[index])
      lock_case_seen[index] = 0;
    power_on_reset();

    // Edges of the band, two writes in mid-block and a partial block
    play_lock_case("live_hyst_band_in.hex", "live_hyst_band", 1'b1, 1'b1);
    judge_blocks("live_hyst_band", "");
    restart_after_case("live_hyst_band", cleared);

    // First block inside the band, after the restart and after rst_n
    play_lock_case("live_hyst_restart_in.hex", "live_hyst_restart", 1'b0, 1'b0);
    judge_blocks("live_hyst_restart", cleared ? "restart" : "");
    reset_after_case("live_hyst_restart", cleared);
    play_lock_case("live_hyst_restart_in.hex", "live_hyst_restart", 1'b0, 1'b1);
    judge_blocks("live_hyst_restart", cleared ? "reset" : "");
    restart_after_case("live_hyst_restart", cleared);

    // Hysteresis 0
    play_lock_case("live_hyst_zero_in.hex", "live_hyst_zero", 1'b0, 1'b0);
    judge_blocks("live_hyst_zero", "");
    restart_after_case("live_hyst_zero", cleared);

    // Thresholds 4097 and -32768 with hysteresis 255
    play_lock_case("live_hyst_ceiling_in.hex", "live_hyst_ceiling", 1'b0, 1'b0);
    judge_blocks("live_hyst_ceiling", "");
    restart_after_case("live_hyst_ceiling", cleared);
    play_lock_case("live_hyst_ceiling_in.hex", "live_hyst_floor", 1'b0, 1'b0);
    judge_blocks("live_hyst_floor", "");
    restart_after_case("live_hyst_floor", cleared);

    // Case report
    foreach (lock_case_seen[index]) begin
      $display("lock case seen %0d times: %s", lock_case_seen[index], lock_case_names[index]);
      check_count++;
      if (lock_case_seen[index] == 0)
        fail($sformatf("lock case did not occur: %s", lock_case_names[index]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Window changed in mid-block
  // --------------------------------------------------------------------------

  // The model's vectors hold blocks of 32, 32, 8,200, 8, 2, 8 and 8 symbols
  // (its generator checks them): window 5 to 3 past the new count, which
  // wraps the count at 8,192, then 3 to 1 and 1 to 3, each written ahead of
  // the on-time sample whose count is 1. The design must give every block
  // at the model's cycle and value, and rail_lock in every cycle.
  localparam int WINDOW_BLOCKS = 7;
  localparam int WINDOW_LONG   = 2;

  task automatic test_lock_window();
    bit cleared;
    bit all_good;
    longint symbols_between;

    watchdog_cycles = 200_000;
    power_on_reset();
    play_lock_case("live_lock_window_in.hex", "live_lock_window", 1'b1, 1'b1);
    judge_blocks("live_lock_window", "");
    restart_after_case("live_lock_window", cleared);

    check_count++;
    if (lock_block_count != WINDOW_BLOCKS || lock_write_count != 3)
      fail($sformatf("live_lock_window holds %0d blocks and %0d writes, expected %0d and 3",
                     lock_block_count, lock_write_count, WINDOW_BLOCKS));

    // Every block read back as the model gives it, and rail_lock changed
    // only where the model's blocks say (check_lock_trace above)
    all_good = 1'b1;
    for (int block = 0; block < lock_block_count; block++)
      all_good &= block_reads_good[block];
    check_count++;
    if (!all_good)
      fail("live_lock_window: a block differs from the model");

    // Finding H1: the block after the cut holds more than 8,192 symbols of
    // 16 cycles, saturates, and locks at threshold 32767
    symbols_between = (block_cycle(WINDOW_LONG) - block_cycle(WINDOW_LONG - 1)) / 16;
    check_count++;
    if (!(block_value(WINDOW_LONG) == 32767 && block_lock(WINDOW_LONG) &&
          symbols_between > 8192 && block_reads_good[WINDOW_LONG] &&
          lock_trace[block_cycle(WINDOW_LONG) + 1] && !lock_trace[block_cycle(WINDOW_LONG)]))
      fail($sformatf("live_lock_window: block %0d is not a saturated, locked block of over 8,192 symbols (%0d, lock %0b, %0d symbol times)",
                     WINDOW_LONG, block_value(WINDOW_LONG), block_lock(WINDOW_LONG), symbols_between));
    else
      $display("live_lock_window: block %0d of %0d symbol times reads %0d and raises rail_lock",
               WINDOW_LONG, symbols_between, block_value(WINDOW_LONG));
  endtask
