// ============================================================================
// tb_hilsar_acq_extra.sv  Extra tests of resets, interlocks and results
// ============================================================================

`timescale 1ns/1ps

module tb_hilsar_acq_extra;

  import acq_pkg::LANES;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;

  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_valid;

  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_valid;
  logic        out_strobe;

  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode;
  logic        test_scan_en;
  logic [7:0]  test_scan_in;
  logic [7:0]  test_scan_out;
  logic        test_bist_start;
  logic        test_bist_done;
  logic        test_bist_fail;

  logic        rail_pwr_good;
  logic        rail_off_ok;
  logic        rail_lock;

  hilsar_acq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_valid        (in_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_valid       (out_valid),
    .out_strobe      (out_strobe),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_bist_start (test_bist_start),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail),
    .rail_pwr_good   (rail_pwr_good),
    .rail_off_ok     (rail_off_ok),
    .rail_lock       (rail_lock)
  );

  // --------------------------------------------------------------------------
  // Clocks and cycle count
  // --------------------------------------------------------------------------

  real clk_half_ns  = 3.571;
  real pclk_half_ns = 10.0;

  initial begin
    real period_ns;
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
  end

  initial begin
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The APB clock is offset from the core clock, so their edges drift
  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #(pclk_half_ns) apb_pclk = ~apb_pclk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Verdict, watchdog and the shared helpers
  // --------------------------------------------------------------------------

  bit monitors_on = 1'b0;

  `include "tb_verdict.svh"

  longint watchdog_cycles = 20_000;

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_bench();
    end

  `include "tb_defs.svh"
  `include "tb_apb.svh"
  `include "tb_common.svh"
  `include "tb_test_bist.svh"

  // ==========================================================================
  // Read data of refused transfers
  // ==========================================================================

  // A transfer that ends with PSLVERR is refused and returns 0 (Interface,
  // section 2.1), whatever the transfer ahead of it returned.
  task automatic expect_refused(input string what);
    check_count++;
    if (!apb_last_error || apb_last_rdata !== 32'h0)
      fail($sformatf("%s: PSLVERR %0b and read data 0x%08h, expected PSLVERR with 0", what,
                     apb_last_error, apb_last_rdata));
  endtask

  task automatic test_refused_read();
    bit ended;

    watchdog_cycles = 20_000;
    power_on_reset();

    // Reads and writes while rst_n is low, each behind a read of ID
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_expect(ID, ID_VALUE);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2 + 3 * attempt) @(negedge clk);
      apb_transfer(1'b0, ID, 32'h0);
      expect_refused($sformatf("read of ID with rst_n low, attempt %0d", attempt));
      apb_transfer(1'b0, SWEEP_STEP0, 32'h0);
      expect_refused($sformatf("read of SWEEP_STEP0 with rst_n low, attempt %0d", attempt));
      apb_transfer(1'b1, CTRL, 32'h0000_0001);
      expect_refused($sformatf("write of CTRL with rst_n low, attempt %0d", attempt));
      release_core_reset();
      wait_core_accessible();
      reg_expect(CTRL, 32'h0);
    end

    // rst_n asserted at each edge of a read of ID: the read ends once,
    // with ID if the core's answer came first and with 0 and PSLVERR if not
    for (int edge_index = 1; edge_index <= 12; edge_index++) begin
      reg_expect(ID, ID_VALUE);
      apb_transfer_cut(1'b0, ID, 32'h0, edge_index, 1'b1, ended);
      if (!ended)
        apb_finish_cut();
      check_count++;
      if (apb_last_error ? (apb_last_rdata !== 32'h0) : (apb_last_rdata !== ID_VALUE))
        fail($sformatf("read of ID cut by rst_n at edge %0d: PSLVERR %0b with 0x%08h",
                       edge_index, apb_last_error, apb_last_rdata));
      repeat (3) @(negedge clk);
      release_core_reset();
      wait_core_accessible();
    end

    // Other refusals behind a read of ID
    reg_expect(ID, ID_VALUE);
    apb_transfer(1'b0, 12'h0FC, 32'h0);
    expect_refused("read of an unmapped address");
    reg_expect(ID, ID_VALUE);
    apb_transfer(1'b1, STATUS, 32'hFFFF_FFFF);
    expect_refused("write of STATUS");
    reg_expect(ID, ID_VALUE);
    apb_transfer(1'b1, SEED_CMD, 32'h1);
    expect_refused("seed load with no seed");
  endtask

  // ==========================================================================
  // SRAM accesses cut by a BIST start from the pin
  // ==========================================================================

  localparam int CUT_OFFSETS = 30;

  // test_bist_done falls as a run starts and rises at its end
  task automatic wait_bist_run();
    longint start;
    start = cycle;
    while (test_bist_done && cycle - start < 100)
      @(negedge clk);
    while (!test_bist_done && cycle - start < 4_000)
      @(negedge clk);
    check_count++;
    if (!test_bist_done)
      fail("BIST run from the pin did not end");
  endtask

  task automatic read_mem_rdata(output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(MEM_RDATA_LO, low);
    reg_read(MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  // One MEM_CMD read of index target, with the pin raised offset core
  // cycles after the transfer is begun. MEM_RDATA holds previous from the
  // read ahead of it. The read either completes with the word, or ends with
  // PSLVERR and no effect, so that MEM_RDATA still holds previous.
  task automatic cut_read(input int target, input int address, input logic [63:0] word,
                          input logic [63:0] previous, input int offset, output bit refused);
    logic [63:0] data;
    string       what;

    reg_write(MEM_ADDR, {20'h0, 4'(target), 8'(address)});
    fork
      apb_transfer(1'b1, MEM_CMD, MEM_READ);
      begin
        repeat (offset) @(negedge clk);
        pulse_bist_pin();
      end
    join
    refused = apb_last_error;
    read_mem_rdata(data);
    what = $sformatf("read of macro %0d with BIST %0d cycles into it", target, offset);
    if (refused)
      expect_equal({what, ", refused: MEM_RDATA"}, data & mem_mask(target),
                   previous & mem_mask(target));
    else
      expect_equal({what, ", completed: MEM_RDATA"}, data & mem_mask(target),
                   word & mem_mask(target));
    wait_bist_run();
  endtask

  task automatic test_bist_cut();
    int          refused_count [2];
    int          served_count  [2];
    int          target;
    int          other;
    bit          refused;
    logic [63:0] word;
    logic [63:0] previous;
    logic [63:0] data;

    watchdog_cycles = 230_000;
    power_on_reset();

    // COEF B is not the active bank after reset, so it takes writes
    for (int series = 0; series < 2; series++) begin
      target = (series == 0) ? MEM_COEF_B : MEM_LANE0;
      other  = (series == 0) ? MEM_LANE0 : MEM_COEF_B;
      refused_count[series] = 0;
      served_count[series]  = 0;
      for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
        word   = {$urandom, $urandom};
        previous = {$urandom, $urandom};
        mem_write(target, 40, word);
        mem_write(other, 41, previous);
        mem_read(other, 41, data);
        expect_equal("word ahead of the cut read", data & mem_mask(other),
                     previous & mem_mask(other));
        cut_read(target, 40, word, data, offset, refused);
        if (refused)
          refused_count[series]++;
        else
          served_count[series]++;
      end
      $display("macro %0d: %0d reads refused, %0d served", target, refused_count[series],
               served_count[series]);

      // The offsets reach from a run that starts ahead of the access to
      // one that starts after it
      expect_true($sformatf("macro %0d: some reads refused", target), refused_count[series] > 0);
      expect_true($sformatf("macro %0d: some reads served", target), served_count[series] > 0);
    end
    reg_expect(BIST_STATUS, 32'h0000_0002, 32'h0000_000F);
  endtask

  // ==========================================================================
  // Samples, coefficients and sweeps of the tests below
  // ==========================================================================

  // Set whose interpolant is the sample at tap 1 for every mu
  // (Specification, section 5.1)
  localparam int PLAIN_SET = 5;

  function automatic logic [63:0] plain_word(input int order);
    return (order == 0) ? 64'h0000_0000_4000_0000 : 64'h0;
  endfunction

  // Sweeps start on PLAIN_SET, and a set shift of 7 keeps every hypothesis
  // below 128 on it
  localparam logic [31:0] SEED_RATE       = 32'h0140_0000;
  localparam logic [31:0] PLAIN_SWEEP_SET = 32'h00A6_0700 | PLAIN_SET;
  localparam logic [31:0] PLAIN_SEED_INFO = 32'h8000_0000 | (PLAIN_SET << 8);
  localparam logic [31:0] LIVE_STEP_RESET = 32'h0100_0000;

  longint last_sample_cycle;

  // One sample every four cycles; last_sample_cycle is the cycle in which
  // in_valid presents the last of them
  task automatic play_plain(input int count);
    for (int sample = 0; sample < count; sample++) begin
      @(negedge clk);
      in_valid          = 1'b1;
      in_i              = sample[1] ? 12'h258 : 12'hDA8;
      in_q              = sample[2] ? 12'h12C : 12'hED4;
      last_sample_cycle = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // Bank B takes the set while the live path is stopped and becomes active
  // at once
  task automatic start_plain_live();
    reg_write(CTRL, 32'h0);
    for (int order = 0; order < 4; order++)
      mem_write(MEM_COEF_B, PLAIN_SET * 4 + order, plain_word(order));
    reg_write(LIVE_SET, PLAIN_SET);
    reg_write(CTRL, 32'h0000_0002);
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_0006);
    reg_write(CTRL, 32'h0000_0003);
  endtask

  // Lane SRAMs are lost with the domain, so every sweep loads them again
  task automatic configure_plain_sweep(input int count);
    for (int order = 0; order < 4; order++)
      mem_write(MEM_ALL_LANES, PLAIN_SET * 4 + order, plain_word(order));
    reg_write(SWEEP_STEP0, SEED_RATE);
    reg_write(SWEEP_STEP_INC, 32'h0004_0000);
    reg_write(SWEEP_SET, PLAIN_SWEEP_SET);
    reg_write(SWEEP_COUNT, 32'(count));
  endtask

  task automatic start_plain_sweep();
    reg_write(SWEEP_CMD, 32'h1);
    reg_expect(SWEEP_STATUS, 32'h0000_0005, 32'h0000_FF07);
  endtask

  function automatic int replays_of(input int count);
    return (count + 1) / 2;
  endfunction

  // SWEEP_STATUS.done rises in P + 8,225 + 8,209 (R - 1) + N (Interface,
  // section 1.3)
  function automatic longint sweep_done_cycle(input int count);
    return last_sample_cycle + 8225 + 8209 * longint'(replays_of(count) - 1) + longint'(count);
  endfunction

  task automatic run_plain_sweep(input int count);
    configure_plain_sweep(count);
    start_plain_sweep();
    play_plain(2048);
    reg_wait(SWEEP_STATUS, 32'h0000_0003, 32'h0000_0002,
             2000 + 8300 * longint'(replays_of(count)), "sweep completion");
  endtask

  task automatic expect_register(input string what, input string name,
                                 input logic [11:0] address, input logic [31:0] wanted,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    check_count++;
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, name, data,
                     wanted, mask));
  endtask

  // No result anywhere. The load is tried last, because a wrongly accepted
  // one changes the live path.
  task automatic expect_no_seed(input string what);
    logic [31:0] data;

    reg_read(SEED_INFO, data);
    check_count++;
    if (data[31])
      fail($sformatf("%s: SEED_INFO reads 0x%08h, a valid seed", what, data));

    reg_read(STATUS, data);
    check_count++;
    if (data[5:3] != 3'b000)
      fail($sformatf("%s: STATUS reads 0x%08h, expected sweep_busy, sweep_done and seed_valid 0",
                     what, data));

    apb_transfer(1'b1, SEED_CMD, 32'h1);
    check_count++;
    if (!apb_last_error)
      fail($sformatf("%s: SEED_CMD.load accepted with no seed", what));
  endtask

  // ==========================================================================
  // Core reset during a register write
  // ==========================================================================

  // rst_n low for low_cycles clk cycles, asserted at the falling clk edge
  // offset + 1 after the setup phase of a write begins. released_early is
  // set when rst_n rose before the rising apb_pclk edge that samples the
  // setup phase.
  task automatic write_cut_by_core_reset(input logic [11:0] address, input logic [31:0] data,
                                         input int offset, input int low_cycles,
                                         output bit released_early);
    realtime sample_time;

    @(negedge apb_pclk);
    sample_time = $realtime + pclk_half_ns;
    fork
      apb_transfer(1'b1, address, data, 1'b1);
      begin
        repeat (offset + 1) @(negedge clk);
        rst_n = 1'b0;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
        released_early = $realtime < sample_time;
      end
    join
  endtask

  // After the reset the register holds its reset value, and no BIST run or
  // power-down follows, whether the write ended OKAY or with PSLVERR
  // (Interface, sections 2.1, 2.2 and 5). A reset that is over before the
  // edge that samples the setup phase leaves that phase in the first
  // apb_pclk cycle after rst_n rises, where the access may also be served
  // in full (Interface, section 5). seen describes a wrong outcome and is
  // empty otherwise.
  task automatic check_after_cut(input logic [11:0] address, input string name,
                                 input logic [31:0] data, input bit refused,
                                 input bit released_early, output string seen);
    logic [31:0] value;
    logic [31:0] wanted;
    longint      release_cycle;
    bit          served;
    bit          ready;

    release_cycle = cycle;
    served = released_early && !refused;
    wanted = served ? data : 32'h0;
    seen   = "";
    wait_core_accessible();
    reg_read(address, value);
    check_count++;
    if (value !== wanted)
      seen = $sformatf("%s reads 0x%08h", name, value);

    if (address == RAIL_CTRL) begin
      if (!served && value === 32'h0) begin
        ready = 1'b0;
        while (!ready && cycle < release_cycle + RAIL_HOLD_CYCLES + 150) begin
          reg_read(RAIL_STATUS, value);
          ready = value[RAIL_READY];
        end
        check_count++;
        if (!ready)
          seen = $sformatf("switched domain not ready, RAIL_STATUS 0x%08h", value);
      end
      if (value !== 32'h0) begin
        reg_write(RAIL_CTRL, 32'h0);
        wait_domain_ready();
      end
    end

    if (address == BIST_CMD) begin
      reg_read(BIST_STATUS, value);
      check_count++;
      if (!served && value[1:0] != 2'b00)
        seen = $sformatf("a run followed, BIST_STATUS 0x%08h", value);
      if (value[0])
        pulse_core_reset();
    end
  endtask

  task automatic cut_writes(input logic [11:0] address, input logic [31:0] data,
                            input string name);
    longint start;
    int     write_cycles;
    int     refused_count;
    int     served_count;
    int     early_count;
    bit     released_early;
    bit     refused;
    string  seen;
    string  first_seen;
    string  bad_offsets;
    string  ending;

    // An undisturbed write with no bits set, which changes nothing
    @(negedge apb_pclk);
    start = cycle;
    apb_transfer(1'b1, address, 32'h0, 1'b1);
    write_cycles = int'(cycle - start);
    $display("%s: undisturbed write of %0d clk cycles", name, write_cycles);

    // The reset is stepped from the setup phase to beyond the transfer's end
    refused_count = 0;
    served_count  = 0;
    early_count   = 0;
    for (int low_cycles = 1; low_cycles <= 5; low_cycles++) begin
      first_seen  = "";
      bad_offsets = "";
      for (int offset = 0; offset <= write_cycles + 2; offset++) begin
        write_cut_by_core_reset(address, data, offset, low_cycles, released_early);
        refused = apb_last_error;
        if (released_early)
          early_count++;
        if (refused)
          refused_count++;
        else
          served_count++;
        check_after_cut(address, name, data, refused, released_early, seen);
        if (seen != "") begin
          if (first_seen == "")
            first_seen = seen;
          ending      = refused ? "E" : "";
          bad_offsets = $sformatf("%s %0d%s", bad_offsets, offset, ending);
        end
      end
      if (first_seen != "")
        fail({$sformatf("%s write, rst_n low %0d cycles: after the reset %s; ", name, low_cycles,
                        first_seen),
              $sformatf("cut at cycles%s (E ended with PSLVERR)", bad_offsets)});
    end
    $display("%s: %0d writes ended with PSLVERR and %0d OKAY, %0d resets ended before the setup",
             name, refused_count, served_count, early_count);

    // The resets reached both ahead of the acknowledge and after the end
    expect_true($sformatf("%s: some writes ended with PSLVERR", name), refused_count > 0);
    expect_true($sformatf("%s: some writes ended OKAY", name), served_count > 0);
  endtask

  task automatic test_apb_reset_cut();
    watchdog_cycles = 150_000;
    power_on_reset();
    cut_writes(LIVE_GAIN, 32'h0000_A007, "LIVE_GAIN");
    cut_writes(RAIL_CTRL, 32'h0000_0001, "RAIL_CTRL.pd_req");
    cut_writes(BIST_CMD, 32'h0000_0001, "BIST_CMD.start");
  endtask

  // ==========================================================================
  // BIST pin edge against a sweep start
  // ==========================================================================

  realtime clk_rise_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // Waits for a falling apb_pclk edge that lies phase_ns after a rising clk
  // edge. The clocks drift by about 1.4 ns a pclk cycle, so every offset
  // below starts from the same phase and steps the pin one clk cycle at a
  // time.
  task automatic align_to_clk(input real phase_ns);
    real lag;
    int  attempts;
    attempts = 0;
    do begin
      @(negedge apb_pclk);
      lag = $realtime - clk_rise_time;
      attempts++;
    end while ((lag < phase_ns || lag >= phase_ns + clk_half_ns / 2.0) && attempts < 40);
  endtask

  // A sweep start and a pin edge offset + 1 falling clk edges after its
  // setup phase begins. Either BIST starts first and the sweep start is
  // refused, or the sweep starts and the edge is refused and counted
  // (Specification, section 11.2, and Interface, section 4).
  task automatic edge_against_sweep(input int offset, output bit sweep_refused);
    logic [31:0] data;
    logic [31:0] status;
    logic [7:0]  refused_before;
    string       what;

    reg_read(BIST_STATUS, data);
    refused_before = data[15:8];
    align_to_clk(1.0);
    fork
      apb_transfer(1'b1, SWEEP_CMD, 32'h1, 1'b1);
      begin
        repeat (offset + 1) @(negedge clk);
        test_bist_start = 1'b1;
        repeat (4) @(negedge clk);
        test_bist_start = 1'b0;
      end
    join
    sweep_refused = apb_last_error;
    what = $sformatf("pin edge %0d cycles into a sweep start (%s)", offset,
                     sweep_refused ? "start refused" : "start accepted");

    // Never both busy
    reg_read(STATUS, status);
    check_count++;
    if (status[3] && status[7])
      fail($sformatf("%s: STATUS reads 0x%08h, sweep and BIST busy together", what, status));

    reg_read(BIST_STATUS, data);
    if (sweep_refused) begin
      expect_equal({what, ": BIST_STATUS.busy"}, data[0], 1);
      expect_equal({what, ": BIST_STATUS.refused"}, data[15:8], refused_before);
      expect_register(what, "SWEEP_STATUS", SWEEP_STATUS, 32'h0, 32'h0000_0007);
    end
    else begin
      expect_equal({what, ": BIST_STATUS.busy"}, data[0], 0);
      expect_equal({what, ": BIST_STATUS.refused"}, data[15:8], refused_before + 8'd1);
      expect_register(what, "SWEEP_STATUS", SWEEP_STATUS, 32'h0000_0005, 32'h0000_0007);
    end

    reg_read(STATUS, status);
    check_count++;
    if (status[3] && status[7])
      fail($sformatf("%s: STATUS reads 0x%08h, sweep and BIST busy together", what, status));

    // A core reset ends a run at once; a sweep in its capture is aborted
    if (status[7]) begin
      pulse_core_reset();
      wait_domain_ready();
      reg_write(SWEEP_COUNT, 32'd1);
    end
    else begin
      reg_write(SWEEP_CMD, 32'h2);
      reg_expect(SWEEP_STATUS, 32'h0, 32'h0000_0007);
    end
  endtask

  task automatic test_bist_sweep_same_cycle();
    bit sweep_refused;
    int bist_first;
    int sweep_first;

    watchdog_cycles = 60_000;
    power_on_reset();
    reg_write(SWEEP_COUNT, 32'd1);

    bist_first  = 0;
    sweep_first = 0;
    for (int offset = 0; offset < 40; offset++) begin
      edge_against_sweep(offset, sweep_refused);
      if (sweep_refused)
        bist_first++;
      else
        sweep_first++;
    end
    $display("%0d offsets started BIST, %0d the sweep", bist_first, sweep_first);

    // The offsets reach from an edge ahead of the start to one after it,
    // so one of them meets the start in its own cycle
    expect_true("some pin edges started BIST ahead of the sweep", bist_first > 0);
    expect_true("some sweeps started ahead of the pin edge", sweep_first > 0);
  endtask

  // ==========================================================================
  // Switched domain lost just before a sweep's end
  // ==========================================================================

  // The domain leaves ready lead cycles before the cycle in which
  // SWEEP_STATUS.done would rise. Before that cycle the sweep ends without
  // a result, and from that cycle on it keeps the whole result (Interface,
  // sections 1.3 and 4). CTRL.seed_auto is set and the live path stopped,
  // so a seed load takes effect at once (Specification, section 5.10).
  task automatic leave_ready_before_done(input int lead);
    longint done_cycle;
    longint leave_cycle;
    string  what;

    configure_plain_sweep(1);
    reg_write(LIVE_STEP, LIVE_STEP_RESET);
    reg_write(LIVE_SET, 32'h0);
    start_plain_sweep();
    play_plain(2048);

    // Power-good held low at the edge ending cycle x takes the domain out
    // of ready in cycle x + 3
    done_cycle  = sweep_done_cycle(1);
    leave_cycle = done_cycle - lead;
    what = $sformatf("domain leaving ready in P + %0d, done due in P + %0d",
                     leave_cycle - last_sample_cycle, done_cycle - last_sample_cycle);
    expect_true($sformatf("%s: cycle %0d already past", what, cycle), cycle < leave_cycle - 3);
    while (cycle < leave_cycle - 3)
      @(negedge clk);
    rail_pwr_good = 1'b0;
    repeat (10) @(negedge clk);

    // Without a result CTRL.seed_auto loads nothing
    if (lead > 0) begin
      expect_register(what, "SWEEP_STATUS", SWEEP_STATUS, 32'h0, 32'h0000_0007);
      expect_register(what, "LIVE_STEP", LIVE_STEP, LIVE_STEP_RESET);
      expect_register(what, "LIVE_SET", LIVE_SET, 32'h0);
      expect_no_seed(what);
    end
    else begin
      expect_register(what, "SWEEP_STATUS", SWEEP_STATUS, 32'h0000_0002, 32'h0000_0007);
      expect_register(what, "STATUS", STATUS, 32'h0000_0030, 32'h0000_0038);
      expect_register(what, "SEED_INFO", SEED_INFO, PLAIN_SEED_INFO);
      expect_register(what, "SEED_STEP", SEED_STEP, SEED_RATE);
      expect_register(what, "LIVE_STEP", LIVE_STEP, SEED_RATE);
      expect_register(what, "LIVE_SET", LIVE_SET, PLAIN_SET);
      reg_write(SEED_CMD, 32'h1);
    end

    rail_pwr_good = 1'b1;
    wait_domain_ready();
    expect_register({what, ", domain ready again"}, "SEED_INFO", SEED_INFO, 32'h0);
  endtask

  task automatic test_seed_late_loss();
    watchdog_cycles = 70_000;
    power_on_reset();
    reg_write(CTRL, 32'h0000_0010);
    leave_ready_before_done(1);
    leave_ready_before_done(2);
    leave_ready_before_done(0);
  endtask

  // ==========================================================================
  // Sweep cancelled while the domain is not ready
  // ==========================================================================

  // A cancelled sweep and an abort leave no seed, also while the domain is
  // not ready (Interface, section 4)
  task automatic test_seed_cancel();
    watchdog_cycles = 70_000;
    power_on_reset();

    // Power-down request 2,000 cycles into a capture
    run_plain_sweep(1);
    reg_expect(SEED_INFO, PLAIN_SEED_INFO);
    start_plain_sweep();
    play_plain(500);
    reg_write(RAIL_CTRL, 32'h1);
    repeat (50) @(negedge clk);
    expect_register("power-down request in a capture", "SWEEP_STATUS", SWEEP_STATUS, 32'h0,
                    32'h0000_0007);
    expect_no_seed("power-down request in a capture");
    reg_write(RAIL_CTRL, 32'h0);
    wait_domain_ready();

    // Power-good lost 2,000 cycles into a capture
    run_plain_sweep(1);
    reg_expect(SEED_INFO, PLAIN_SEED_INFO);
    start_plain_sweep();
    play_plain(500);
    rail_pwr_good = 1'b0;
    repeat (50) @(negedge clk);
    expect_register("power-good lost in a capture", "SWEEP_STATUS", SWEEP_STATUS, 32'h0,
                    32'h0000_0007);
    expect_no_seed("power-good lost in a capture");
    rail_pwr_good = 1'b1;
    wait_domain_ready();

    // Abort with no sweep running, after the domain went down with the seed
    run_plain_sweep(1);
    reg_write(RAIL_CTRL, 32'h1);
    wait_domain_off();
    expect_register("domain down after a sweep", "SEED_INFO", SEED_INFO, PLAIN_SEED_INFO);
    reg_write(SWEEP_CMD, 32'h2);
    expect_register("abort with the domain down", "SWEEP_STATUS", SWEEP_STATUS, 32'h0,
                    32'h0000_0007);
    expect_no_seed("abort with the domain down");
    reg_write(RAIL_CTRL, 32'h0);
    wait_domain_ready();
  endtask

  // ==========================================================================
  // Replay count after an abort in the capture
  // ==========================================================================

  // SWEEP_STATUS.replays counts the replays of this sweep, so a sweep
  // aborted in its capture shows none (Interface, section 3.2)
  task automatic test_replays_abort();
    watchdog_cycles = 50_000;
    power_on_reset();
    run_plain_sweep(4);
    reg_expect(SWEEP_STATUS, 32'h0000_0202, 32'h0000_FF07);

    start_plain_sweep();
    play_plain(750);
    reg_write(SWEEP_CMD, 32'h2);
    expect_register("abort 3,000 cycles into a capture", "SWEEP_STATUS", SWEEP_STATUS, 32'h0);
    repeat (20) @(negedge clk);
    expect_register("20 cycles after the abort", "SWEEP_STATUS", SWEEP_STATUS, 32'h0);
  endtask

  // ==========================================================================
  // Switched domain lost just before the end of a BIST run
  // ==========================================================================

  // Pin held high at the edge ending cycle x alone. With leave above 0 the
  // domain leaves ready in cycle x + leave. Returns the cycle, counted from
  // x, in which test_bist_done rises.
  task automatic pin_run(input longint leave, output longint done_after);
    longint x;

    wait_domain_ready();
    @(negedge clk);
    x = cycle;
    test_bist_start = 1'b1;
    @(negedge clk);
    test_bist_start = 1'b0;
    wait_bist_started(x);
    while (!test_bist_done && cycle - x < BIST_OP_CYCLES + 1000) begin
      if (leave > 0 && cycle == x + leave - 3)
        rail_pwr_good = 1'b0;
      @(negedge clk);
    end
    done_after  = cycle - x;
    bist_cycles = done_after;
    check_count++;
    if (!test_bist_done)
      fail($sformatf("test_bist_done not high %0d cycles after the pin", done_after));
  endtask

  // A domain that leaves ready at any time during the run marks the eight
  // switched macros not tested and fails the run (Specification, section
  // 11.2). The undisturbed run gives the cycle of done.
  task automatic test_bist_late_loss();
    longint done_after;
    longint seen_after;
    string  what;

    watchdog_cycles = 20_000;
    power_on_reset();

    pin_run(0, done_after);
    check_bist_result(16'h0000, 16'h0000, "undisturbed run");
    $display("test_bist_done rises in x + %0d", done_after);
    expect_true($sformatf("undisturbed run of %0d cycles", done_after),
                done_after >= BIST_OP_CYCLES && done_after <= BIST_OP_CYCLES + BIST_OVERHEAD);

    // Two cycles and one cycle before done, then in the cycle of done
    for (int lead = 2; lead >= 0; lead--) begin
      what = $sformatf("domain leaving ready in x + %0d, done in x + %0d", done_after - lead,
                       done_after);
      pin_run(done_after - lead, seen_after);
      expect_equal({what, ": cycle of test_bist_done"}, seen_after, done_after);
      if (lead > 0)
        check_bist_result(16'h0000, SWITCHED_MACROS, what);
      else
        check_bist_result(16'h0000, 16'h0000, what);
      rail_pwr_good = 1'b1;
    end
  endtask

  // ==========================================================================
  // Output samples in reset
  // ==========================================================================

  // out_i and out_q at every falling clk edge from first to last of a
  // reset, one failure for the whole stretch
  task automatic expect_outputs_zero(input int first, input int last, input string what);
    int          nonzero_count;
    int          first_nonzero;
    logic [11:0] seen_i;
    logic [11:0] seen_q;

    nonzero_count = 0;
    first_nonzero = 0;
    for (int low_cycle = 1; low_cycle <= last; low_cycle++) begin
      @(negedge clk);
      if (low_cycle >= first) begin
        check_count++;
        if (out_i !== 12'h0 || out_q !== 12'h0) begin
          if (nonzero_count == 0) begin
            first_nonzero = low_cycle;
            seen_i        = out_i;
            seen_q        = out_q;
          end
          nonzero_count++;
        end
      end
    end
    if (nonzero_count > 0)
      fail($sformatf("%s: out_i %0d and out_q %0d in cycle %0d of rst_n, not 0 in %0d of %0d",
                     what, $signed(seen_i), $signed(seen_q), first_nonzero, nonzero_count,
                     last - first + 1));
  endtask

  // rst_n asserted delay cycles after a run of non-zero output samples
  task automatic reset_after_samples(input int delay);
    int     outputs;
    longint start;

    start_plain_live();
    outputs = 0;
    fork
      play_plain(40);
      begin
        start = cycle;
        while (outputs < 12 && cycle - start < 200) begin
          @(negedge clk);
          if (out_valid === 1'b1 && (out_i !== 12'h0 || out_q !== 12'h0))
            outputs++;
        end
        expect_true($sformatf("non-zero output samples ahead of the reset, %0d seen", outputs),
                    outputs >= 12);
        repeat (delay) @(negedge clk);
        rst_n = 1'b0;
        expect_outputs_zero(1, 10, $sformatf("rst_n asserted %0d cycles after an output sample",
                                              delay));
        release_core_reset();
      end
    join
    wait_core_accessible();
  endtask

  // out_i and out_q are 0 while rst_n is low (Interface, section 1.1). The
  // power-on reset is judged once two clk edges have met it.
  task automatic test_out_reset();
    watchdog_cycles = 20_000;

    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    expect_outputs_zero(3, 10, "power-on reset");
    monitors_on = 1'b1;
    release_apb_reset();
    release_core_reset();
    wait_core_accessible();

    reset_after_samples(0);
    reset_after_samples(1);
    reset_after_samples(5);
  endtask

  // ==========================================================================
  // Seed loads against the clearing of the seed
  // ==========================================================================

  // A taken load sets the seed's values from its own cycle, even if the
  // seed clears in the next (Specification, section 5.10). Each test steps
  // the execute cycle of one write across the event that clears the seed.
  localparam logic [31:0] SINGLE_SWEEP_SET = 32'h00A6_0000 | PLAIN_SET;
  localparam logic [31:0] OLD_LIVE_STEP    = 32'h0300_0000;
  localparam logic [31:0] OLD_LIVE_SET     = 32'd9;
  localparam int          LOAD_OFFSETS     = 5;

  // Cycles from a setup phase begun at a planned edge to the cycle in which
  // the register file executes the write, as the RTL gives it. The value
  // only centers the offsets, and no outcome is judged by it.
  localparam int WRITE_LEAD = 11;

  task automatic configure_single_sweep();
    for (int order = 0; order < 4; order++)
      mem_write(MEM_ALL_LANES, PLAIN_SET * 4 + order, plain_word(order));
    reg_write(SWEEP_COUNT, 32'd1);
    reg_write(SWEEP_STEP0, SEED_RATE);
    reg_write(SWEEP_STEP_INC, 32'h0);
    reg_write(SWEEP_SET, SINGLE_SWEEP_SET);
  endtask

  task automatic expect_seed_present(input string what);
    expect_register(what, "SEED_INFO", SEED_INFO, PLAIN_SEED_INFO);
    expect_register(what, "SEED_STEP", SEED_STEP, SEED_RATE);
  endtask

  task automatic write_old_live();
    reg_write(LIVE_STEP, OLD_LIVE_STEP);
    reg_write(LIVE_SET, OLD_LIVE_SET);
  endtask

  // Called at a falling apb_pclk edge. Finds the first falling edge in
  // cycle earliest or later that lies in the phase window of
  // align_to_clk(1.0), where the bridge's latency is the same for every
  // edge. Both clocks keep exact periods, so the edge follows from them.
  task automatic plan_write_edge(input longint earliest, output int edges,
                                 output longint edge_cycle);
    longint clk_ps;
    longint pclk_ps;
    longint lag_ps;
    longint phase_ps;
    longint start;

    clk_ps  = longint'(clk_half_ns * 2000.0);
    pclk_ps = longint'(pclk_half_ns * 2000.0);
    lag_ps  = longint'(($realtime - clk_rise_time) * 1000.0);
    start   = cycle;
    edges   = 0;
    do begin
      edges++;
      edge_cycle = start + (lag_ps + edges * pclk_ps) / clk_ps;
      phase_ps   = (lag_ps + edges * pclk_ps) % clk_ps;
    end while (edge_cycle < earliest || phase_ps < 1000 || phase_ps >= 1000 + clk_ps / 4);
  endtask

  task automatic planned_write(input logic [11:0] address, input logic [31:0] data,
                               input int edges, input longint edge_cycle);
    repeat (edges) @(negedge apb_pclk);
    expect_equal("cycle of the planned setup phase", cycle, edge_cycle);
    apb_transfer(1'b1, address, data, 1'b1);
  endtask

  // Returns at the falling clk edge of cycle target
  task automatic wait_for_cycle(input longint target);
    expect_true($sformatf("cycle %0d already reached at cycle %0d", target, cycle),
                cycle < target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic play_last_sample(input longint target);
    wait_for_cycle(target - 1);
    play_plain(1);
    expect_equal("cycle of the last captured sample", last_sample_cycle, target);
  endtask

  // A refused load has no effect (Interface, sections 2.1 and 4)
  task automatic expect_load_outcome(input string what, input bit refused);
    if (refused) begin
      expect_register({what, ", refused"}, "LIVE_STEP", LIVE_STEP, OLD_LIVE_STEP);
      expect_register({what, ", refused"}, "LIVE_SET", LIVE_SET, OLD_LIVE_SET);
    end
    else begin
      expect_register({what, ", taken"}, "LIVE_STEP", LIVE_STEP, SEED_RATE);
      expect_register({what, ", taken"}, "LIVE_SET", LIVE_SET, PLAIN_SET);
    end
  endtask

  // The offsets step one cycle at a time from early to late, so the early
  // outcome must come first. Both outcomes show that one offset met the
  // boundary cycle itself.
  task automatic expect_boundary_crossed(input string what, input bit late [LOAD_OFFSETS],
                                         input string early_name, input string late_name);
    int early_count;
    int late_count;

    early_count = 0;
    late_count  = 0;
    for (int index = 0; index < LOAD_OFFSETS; index++) begin
      if (late[index]) begin
        late_count++;
      end
      else begin
        early_count++;
        expect_true($sformatf("%s: %s at offset %0d, after one %s", what, early_name, index,
                              late_name), late_count == 0);
      end
    end
    $display("%s: %0d offsets %s, %0d %s", what, early_count, early_name, late_count,
             late_name);
    expect_true($sformatf("%s: no offset %s", what, early_name), early_count > 0);
    expect_true($sformatf("%s: no offset %s", what, late_name), late_count > 0);
  endtask

  // --------------------------------------------------------------------------
  // Load against the end of a new capture
  // --------------------------------------------------------------------------

  // The start of a new sweep clears the seed in P + 7, so a load executed
  // in P + 6 is the last one taken. Each sweep then completes and leaves
  // the seed for the next offset.
  task automatic test_seed_load_last();
    int     edges;
    longint edge_cycle;
    longint target;
    bit     refused [LOAD_OFFSETS];
    string  what;

    watchdog_cycles = 120_000;
    power_on_reset();

    // First seed
    configure_single_sweep();
    start_plain_sweep();
    play_plain(2048);
    reg_wait(SWEEP_STATUS, 32'h0000_0003, 32'h0000_0002, 10_000, "first sweep");

    for (int index = 0; index < LOAD_OFFSETS; index++) begin
      target = 6 + index - LOAD_OFFSETS / 2;
      what   = $sformatf("seed load aimed at P + %0d", target);
      expect_seed_present(what);
      write_old_live();
      start_plain_sweep();
      play_plain(2047);

      // Load against the last sample
      @(negedge apb_pclk);
      plan_write_edge(cycle + 24, edges, edge_cycle);
      fork
        planned_write(SEED_CMD, 32'h1, edges, edge_cycle);
        play_last_sample(edge_cycle + WRITE_LEAD - target);
      join
      refused[index] = apb_last_error;
      expect_load_outcome(what, refused[index]);

      reg_wait(SWEEP_STATUS, 32'h0000_0003, 32'h0000_0002, 10_000, {what, ", sweep"});
    end
    expect_boundary_crossed("seed load at the end of a capture", refused, "taken",
                            "refused");
  endtask

  // --------------------------------------------------------------------------
  // Load against the loss of the domain in a capture
  // --------------------------------------------------------------------------

  // Power-good low at the edge ending cycle x takes the domain out of ready
  // in x + 3. The capture then ends without a result, so a load executed
  // in x + 3 is the last one taken.
  task automatic test_seed_load_lost();
    int     edges;
    longint edge_cycle;
    longint target;
    bit     refused [LOAD_OFFSETS];
    string  what;

    watchdog_cycles = 110_000;
    power_on_reset();

    for (int index = 0; index < LOAD_OFFSETS; index++) begin
      target = 3 + index - LOAD_OFFSETS / 2;
      what   = $sformatf("seed load aimed at x + %0d", target);

      // Seed, and a capture that waits
      configure_single_sweep();
      start_plain_sweep();
      play_plain(2048);
      reg_wait(SWEEP_STATUS, 32'h0000_0003, 32'h0000_0002, 10_000, {what, ", sweep ahead"});
      expect_seed_present(what);
      write_old_live();
      start_plain_sweep();

      // Load against power-good
      @(negedge apb_pclk);
      plan_write_edge(cycle + 24, edges, edge_cycle);
      fork
        planned_write(SEED_CMD, 32'h1, edges, edge_cycle);
        begin
          wait_for_cycle(edge_cycle + WRITE_LEAD - target);
          rail_pwr_good = 1'b0;
        end
      join
      refused[index] = apb_last_error;
      expect_load_outcome(what, refused[index]);
      expect_register(what, "SWEEP_STATUS", SWEEP_STATUS, 32'h0, 32'h0000_0007);
      expect_register(what, "SEED_INFO", SEED_INFO, 32'h0);

      rail_pwr_good = 1'b1;
      wait_domain_ready();
    end
    expect_boundary_crossed("seed load against the domain leaving ready", refused, "taken",
                            "refused");
  endtask

  // --------------------------------------------------------------------------
  // Abort against the automatic load
  // --------------------------------------------------------------------------

  // With CTRL.seed_auto, an abort ahead of the cycle in which
  // SWEEP_STATUS.done rises leaves no result and no load. One executed in
  // that cycle or later finds the seed loaded. Either way the abort clears
  // done and the seed.
  task automatic test_seed_auto_abort();
    int          edges;
    longint      edge_cycle;
    longint      target;
    longint      done_after;
    logic [31:0] step_seen;
    logic [31:0] set_seen;
    bit          loaded [LOAD_OFFSETS];
    string       what;

    watchdog_cycles = 110_000;
    power_on_reset();
    reg_write(CTRL, 32'h0000_0010);
    configure_single_sweep();

    for (int index = 0; index < LOAD_OFFSETS; index++) begin
      write_old_live();
      start_plain_sweep();
      play_plain(2047);
      done_after = sweep_done_cycle(1) - last_sample_cycle;
      target     = done_after + index - LOAD_OFFSETS / 2;
      what       = $sformatf("abort aimed at P + %0d, done in P + %0d", target, done_after);

      // Abort against done
      @(negedge apb_pclk);
      plan_write_edge(cycle + done_after + 24, edges, edge_cycle);
      fork
        planned_write(SWEEP_CMD, 32'h2, edges, edge_cycle);
        play_last_sample(edge_cycle + WRITE_LEAD - target);
      join
      check_count++;
      if (apb_last_error)
        fail($sformatf("%s: SWEEP_CMD.abort ended with PSLVERR", what));

      // Either the old words or the seed's
      reg_read(LIVE_STEP, step_seen);
      reg_read(LIVE_SET, set_seen);
      loaded[index] = (step_seen === SEED_RATE && set_seen === PLAIN_SET);
      check_count++;
      if (!loaded[index] && (step_seen !== OLD_LIVE_STEP || set_seen !== OLD_LIVE_SET))
        fail({$sformatf("%s: LIVE_STEP 0x%08h and LIVE_SET %0d, ", what, step_seen, set_seen),
              $sformatf("expected 0x%08h and %0d or 0x%08h and %0d", SEED_RATE, PLAIN_SET,
                        OLD_LIVE_STEP, OLD_LIVE_SET)});
      expect_register(what, "SWEEP_STATUS", SWEEP_STATUS, 32'h0, 32'h0000_0007);
      expect_register(what, "SEED_INFO", SEED_INFO, 32'h0);
    end
    expect_boundary_crossed("abort against the automatic load", loaded, "not loaded",
                            "loaded");
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------

  initial begin
    idle_inputs();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= plusarg");
      finish_bench();
    end

    case (test_name)
      "refused_read":          test_refused_read();
      "bist_cut":              test_bist_cut();
      "apb_reset_cut":         test_apb_reset_cut();
      "bist_sweep_same_cycle": test_bist_sweep_same_cycle();
      "seed_late_loss":        test_seed_late_loss();
      "seed_cancel":           test_seed_cancel();
      "replays_abort":         test_replays_abort();
      "bist_late_loss":        test_bist_late_loss();
      "out_reset":             test_out_reset();
      "seed_load_last":        test_seed_load_last();
      "seed_load_lost":        test_seed_load_lost();
      "seed_auto_abort":       test_seed_auto_abort();
      default:                 fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
