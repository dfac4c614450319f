// ============================================================================
// tb_sweep_drive.svh  Port drivers, memory shadow and sweep expectations
// ============================================================================

  localparam string CASES = "tests/cases/";

  // --------------------------------------------------------------------------
  // Cycle helpers
  // --------------------------------------------------------------------------

  // Returns after the falling edge of cycle target, or at once if later
  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Inputs that qualify nothing while their strobe is low carry noise then.
  // Like the register driver, this runs half a nanosecond after the falling
  // edge, so that it always sees what the tests set at the edge.
  bit noise_on = 1'b0;

  always @(negedge clk) begin
    #0.5;
    if (noise_on) begin
      if (!cfg_start) begin
        cfg_count     = COUNT_WIDTH'($urandom);
        cfg_step0     = $urandom;
        cfg_step_inc  = $urandom;
        cfg_set0      = SET_WIDTH'($urandom);
        cfg_set_shift = 3'($urandom);
        cfg_kp_shift  = 4'($urandom);
        cfg_ki_shift  = 4'($urandom);
      end
      if (!cap_valid) begin
        cap_i = SAMPLE_WIDTH'($urandom);
        cap_q = SAMPLE_WIDTH'($urandom);
      end
      if (!bist_men) begin
        bist_addr = MEM_ADDR_WIDTH'($urandom);
        bist_data = 1'($urandom);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory shadow
  // --------------------------------------------------------------------------

  localparam int SEL_LANE0  = 2;
  localparam int SEL_SNAP0  = 2 + LANES;
  localparam int SEL_REC_LO = 2 + LANES + 4;
  localparam int SEL_REC_HI = SEL_REC_LO + 1;
  localparam int SEL_LANES  = 15;

  logic [COEF_WIDTH-1:0] shadow       [16][256];
  bit                    shadow_known [16][256];

  function automatic int width_of(input int sel);
    if (sel >= SEL_LANE0 && sel < SEL_SNAP0)
      return 64;
    if (sel >= SEL_SNAP0 && sel < SEL_REC_LO)
      return 48;
    if (sel == SEL_REC_LO || sel == SEL_REC_HI)
      return 32;
    return 0;
  endfunction

  function automatic logic [COEF_WIDTH-1:0] width_mask(input int sel);
    int width;
    width = width_of(sel);
    return (width == 64) ? '1 : ((64'(1) << width) - 64'(1));
  endfunction

  function automatic void shadow_store(input int sel, input int addr, input logic [COEF_WIDTH-1:0] data);
    for (int target = SEL_LANE0; target <= SEL_REC_HI; target++)
      if (target == sel || (sel == SEL_LANES && target < SEL_SNAP0)) begin
        shadow[target][addr]       = data & width_mask(target);
        shadow_known[target][addr] = 1'b1;
      end
  endfunction

  function automatic void shadow_forget();
    foreach (shadow_known[sel, addr])
      shadow_known[sel][addr] = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  typedef struct {
    bit                         write;
    logic [MEM_INDEX_WIDTH-1:0] sel;
    logic [MEM_ADDR_WIDTH-1:0]  addr;
    logic [COEF_WIDTH-1:0]      wdata;
  } access_t;

  access_t accesses [$];

  // Set by the tests while a capture, a replay or a sweep runs
  bit access_refused = 1'b0;

  // Holds the queue while the switched reset is asserted
  bit access_hold    = 1'b0;

  // One access a cycle from the queue; the answer is due five cycles later
  always @(negedge clk) begin
    #0.5;
    if (!access_hold && accesses.size() > 0) begin
      access_t access;
      answer_t answer;
      access    = accesses.pop_front();
      reg_req   = 1'b1;
      reg_write = access.write;
      reg_sel   = access.sel;
      reg_addr  = access.addr;
      reg_wdata = access.wdata;

      answer.due  = cycle + 5;
      answer.read = !access.write;
      answer.care = 1'b0;
      answer.data = '0;
      if (access.write) begin
        if (!access_refused)
          shadow_store(access.sel, access.addr, access.wdata);
      end else if (access_refused) begin
        answer.care = 1'b1;
      end else if (width_of(access.sel) > 0) begin
        answer.care = shadow_known[access.sel][access.addr];
        answer.data = shadow[access.sel][access.addr];
      end
      answers.push_back(answer);
    end else begin
      reg_req = 1'b0;
      if (noise_on) begin
        reg_write = 1'($urandom);
        reg_sel   = MEM_INDEX_WIDTH'($urandom);
        reg_addr  = MEM_ADDR_WIDTH'($urandom);
        reg_wdata = {$urandom, $urandom};
      end
    end
  end

  task automatic reg_write_word(input int sel, input int addr, input logic [COEF_WIDTH-1:0] data);
    accesses.push_back('{1'b1, MEM_INDEX_WIDTH'(sel), MEM_ADDR_WIDTH'(addr), data});
  endtask

  task automatic reg_read_word(input int sel, input int addr);
    accesses.push_back('{1'b0, MEM_INDEX_WIDTH'(sel), MEM_ADDR_WIDTH'(addr), {$urandom, $urandom}});
  endtask

  // Waits until every queued access has been answered
  task automatic reg_drain();
    longint start;
    start = cycle;
    while ((accesses.size() > 0 || answers.size() > 0) && cycle - start < 20_000)
      @(negedge clk);
    expect_true("register accesses drained", accesses.size() == 0 && answers.size() == 0);
  endtask

  // Reads every known word of one macro back
  task automatic reg_check_macro(input int sel, input int first = 0, input int last = 255);
    for (int addr = first; addr <= last; addr++)
      if (shadow_known[sel][addr])
        reg_read_word(sel, addr);
    reg_drain();
  endtask

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [COEF_WIDTH-1:0] coef_words [256];

  // Sets first to last into both lane SRAMs, through the broadcast index or
  // through each lane's own
  task automatic load_lane_sets(input int first, input int last, input bit broadcast = 1'b1);
    for (int set = first; set <= last; set++)
      for (int order = 0; order < 4; order++)
        if (broadcast) begin
          reg_write_word(SEL_LANES, 4 * set + order, coef_words[4 * set + order]);
        end else begin
          for (int lane = 0; lane < LANES; lane++)
            reg_write_word(SEL_LANE0 + lane, 4 * set + order, coef_words[4 * set + order]);
        end
    reg_drain();
  endtask

  // --------------------------------------------------------------------------
  // Capture port
  // --------------------------------------------------------------------------

  logic [23:0] snapshot_words [2048];
  longint      last_sample_cycle;

  // Gap in cycles before sample index (index > 0); pattern 0 is the top's
  // rate of one sample every four cycles
  function automatic int sample_gap(input int pattern, input int index);
    case (pattern)
      0:       return 4;
      1:       return 1 + (index * 7 + index / 5) % 3;
      2:       return 4 + (index * 5) % 6;
      default: return 1;
    endcase
  endfunction

  function automatic void snapshot_to_shadow();
    for (int sample = 0; sample < 2048; sample += 2)
      shadow_store(SEL_SNAP0 + sample / 512, (sample % 512) / 2,
                   {16'h0, snapshot_words[sample + 1], snapshot_words[sample]});
  endfunction

  // cap_start comes with the first sample, or lead cycles before it, in
  // this cycle or the next. The window may be cut after stop samples.
  task automatic capture_snapshot(input int pattern, input int lead = 0, input int stop = 2048,
                                  input bit now = 1'b0);
    if (!now)
      @(negedge clk);
    cap_start = 1'b1;
    access_refused = 1'b1;
    if (lead > 0) begin
      @(negedge clk);
      cap_start = 1'b0;
      repeat (lead - 1) @(negedge clk);
    end
    for (int sample = 0; sample < stop; sample++) begin
      if (sample > 0) begin
        repeat (sample_gap(pattern, sample) - 1) @(negedge clk);
        @(negedge clk);
      end
      cap_valid = 1'b1;
      cap_i     = snapshot_words[sample][11:0];
      cap_q     = snapshot_words[sample][23:12];
      last_sample_cycle = cycle;
      @(negedge clk);
      cap_start = 1'b0;
      cap_valid = 1'b0;
    end
    if (stop == 2048)
      snapshot_to_shadow();
    else
      for (int snap = 0; snap < 4; snap++)
        for (int addr = 0; addr < 256; addr++)
          shadow_known[SEL_SNAP0 + snap][addr] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sweep vectors
  // --------------------------------------------------------------------------

  // {count, replays, period, cfg_start, cfg_busy, first replay, cfg_done}
  logic [179:0] timing_words [7];
  // {count, index, set, step, score}
  logic [91:0]  best_word;
  logic [91:0]  best_lines [1];
  logic [31:0]  sweep_config [4];
  logic [63:0]  record_words [256];

  typedef struct {
    int     count;
    int     replays;
    longint period;
    longint start;
    longint busy;
    longint first;
    longint done;
  } timing_t;

  function automatic timing_t timing_of(input int count);
    timing_t timing;
    timing.count = -1;
    foreach (timing_words[line])
      if (int'(timing_words[line][179:168]) == count) begin
        timing.count   = count;
        timing.replays = int'(timing_words[line][167:160]);
        timing.period  = longint'(timing_words[line][159:128]);
        timing.start   = longint'(timing_words[line][127:96]);
        timing.busy    = longint'(timing_words[line][95:64]);
        timing.first   = longint'(timing_words[line][63:32]);
        timing.done    = longint'(timing_words[line][31:0]);
      end
    return timing;
  endfunction

  task automatic load_sweep_case(input string prefix);
    foreach (record_words[index])
      record_words[index] = 'x;
    $readmemh({CASES, prefix, "_cfg.hex"}, sweep_config);
    $readmemh({CASES, prefix, "_records.hex"}, record_words);
    load_best({prefix, "_best.hex"});
  endtask

  task automatic load_best(input string name);
    $readmemh({CASES, name}, best_lines);
    best_word = best_lines[0];
  endtask

  function automatic int set_of(input int hypothesis);
    int set;
    set = int'(sweep_config[2][5:0]) + (hypothesis >> sweep_config[2][10:8]);
    return (set > 63) ? 63 : set;
  endfunction

  function automatic logic [63:0] record_fill(input int address);
    return {16'hFEED, 8'h00, 8'(address), 16'hBEEF, 8'h00, 8'(address)};
  endfunction

  task automatic prefill_records(input int first, input int last);
    for (int address = first; address <= last; address++) begin
      reg_write_word(SEL_REC_LO, address, record_fill(address));
      reg_write_word(SEL_REC_HI, address, record_fill(address) >> 32);
    end
    reg_drain();
  endtask

  // --------------------------------------------------------------------------
  // Sweep commands and expected outputs
  // --------------------------------------------------------------------------

  int     sweep_epoch  = 0;
  longint start_cycle  = -1;
  longint done_cycle   = -1;

  // cfg_start with the case's settings in one cycle; the settings are noise
  // before and after it
  task automatic start_sweep(input int count, input longint at = -1);
    if (at < 0)
      @(negedge clk);
    else
      wait_cycle(at);
    cfg_start     = 1'b1;
    cfg_count     = COUNT_WIDTH'(count);
    cfg_step0     = sweep_config[0];
    cfg_step_inc  = sweep_config[1];
    cfg_set0      = sweep_config[2][5:0];
    cfg_set_shift = sweep_config[2][10:8];
    cfg_kp_shift  = sweep_config[2][19:16];
    cfg_ki_shift  = sweep_config[2][23:20];
    start_cycle   = cycle;
    @(negedge clk);
    cfg_start = 1'b0;
  endtask

  // Follows one sweep from its start in cycle started. Events after the
  // capture count from last_sample; early lets the first replay land up to
  // that many cycles sooner, for a start that came during the capture.
  // Returns when the sweep ends or another command takes over.
  task automatic expect_sweep(input longint started, input longint last_sample, input int count,
                              input int early = 0);
    timing_t timing;
    int      epoch;
    longint  shift;
    longint  event_cycle;

    timing = timing_of(count > 256 ? 256 : count);
    if (timing.count < 0) begin
      fail($sformatf("no timing line for count %0d", count));
      return;
    end
    epoch = ++sweep_epoch;

    // Taken: busy rises, done and the old seed clear, no replay yet
    wait_cycle(started + timing.busy - timing.start);
    if (epoch != sweep_epoch) return;
    care_status    = 1'b1;
    care_replay    = 1'b1;
    care_seed      = 1'b1;
    exp_busy       = 1'b1;
    exp_done       = 1'b0;
    exp_replay     = '0;
    exp_seed_valid = 1'b0;

    if (count == 0) begin
      wait_cycle(started + timing.done - timing.start);
      if (epoch != sweep_epoch) return;
      exp_busy   = 1'b0;
      exp_done   = 1'b1;
      done_cycle = cycle;
      return;
    end

    // First replay, found within the allowed window
    shift = 0;
    event_cycle = last_sample + timing.first;
    if (early > 0) begin
      wait_cycle(event_cycle - early);
      care_replay = 1'b0;
      while (cycle <= event_cycle && cfg_replay == '0 && epoch == sweep_epoch)
        @(negedge clk);
      if (epoch != sweep_epoch) return;
      shift = event_cycle - cycle;
      care_replay = 1'b1;
    end

    for (int replay = 0; replay < timing.replays; replay++) begin
      wait_cycle(last_sample + timing.first + longint'(replay) * timing.period - shift);
      if (epoch != sweep_epoch) return;
      exp_replay = HYP_WIDTH'(replay + 1);
    end

    // Seed ready
    wait_cycle(last_sample + timing.done - shift);
    if (epoch != sweep_epoch) return;
    exp_busy       = 1'b0;
    exp_done       = 1'b1;
    exp_seed_valid = 1'b1;
    exp_seed_index = best_word[79:72];
    exp_seed_set   = best_word[69:64];
    exp_seed_step  = best_word[63:32];
    exp_seed_score = best_word[31:0];
    done_cycle     = cycle;
  endtask

  // Abort in the next cycle: busy, done and the seed fall three cycles
  // later, as a start's busy rises. The replays completed stay counted.
  task automatic abort_sweep();
    longint aborted;
    @(negedge clk);
    cfg_abort = 1'b1;
    aborted = cycle;
    sweep_epoch++;
    @(negedge clk);
    cfg_abort = 1'b0;
    wait_cycle(aborted + 3);
    care_status    = 1'b1;
    care_seed      = 1'b1;
    exp_busy       = 1'b0;
    exp_done       = 1'b0;
    exp_seed_valid = 1'b0;
  endtask

  // Writes the model's records of a finished sweep into the shadow
  function automatic void records_to_shadow(input int count);
    for (int hypothesis = 0; hypothesis < count && hypothesis < 256; hypothesis++) begin
      shadow_store(SEL_REC_LO, hypothesis, record_words[hypothesis][31:0]);
      shadow_store(SEL_REC_HI, hypothesis, record_words[hypothesis][63:32]);
    end
  endfunction

  // Records prefilled up to check_last and the lane sets of the case loaded
  task automatic prepare_sweep(input int count, input int check_last, input bit broadcast = 1'b1);
    prefill_records(0, check_last);
    load_lane_sets(set_of(0), set_of((count > 256 ? 256 : count) - 1), broadcast);
  endtask

  // Start one cycle after the last sample, as the top does, and follow the
  // sweep in the background
  task automatic launch_sweep(input int count);
    done_cycle = -1;
    start_sweep(count, last_sample_cycle + timing_of(count > 256 ? 256 : count).start);
    fork
      expect_sweep(start_cycle, last_sample_cycle, count);
    join_none
  endtask

  task automatic wait_sweep_done();
    while (done_cycle < 0 && cycle < watchdog_cycles)
      @(negedge clk);
    access_refused = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Every record to check_last read back against the model and the fill
  task automatic check_records(input int count, input int check_last);
    records_to_shadow(count);
    reg_check_macro(SEL_REC_LO, 0, check_last);
    reg_check_macro(SEL_REC_HI, 0, check_last);
  endtask

  task automatic run_sweep(input int count, input int pattern, input int check_last,
                           input bit broadcast = 1'b1);
    prepare_sweep(count, check_last, broadcast);
    capture_snapshot(pattern);
    launch_sweep(count);
    wait_sweep_done();
    check_records(count, check_last);
  endtask

  // --------------------------------------------------------------------------
  // Switched reset
  // --------------------------------------------------------------------------

  // Asserted after a falling edge, so that it never meets a rising one. The
  // SRAM words are taken as undefined afterwards, because the reset may cut
  // an operation short.
  task automatic switched_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    access_hold = 1'b1;
    sweep_epoch++;
    accesses.delete();
    answers.delete();
    fail_due.delete();
    expect_idle_outputs();
    access_refused = 1'b0;
    cap_valid      = 1'b0;
    cap_start      = 1'b0;
    cfg_start      = 1'b0;
    cfg_abort      = 1'b0;
    reg_req        = 1'b0;
    shadow_forget();
    repeat (low_cycles) @(negedge clk);

    // Accesses queued now go out in the cycle in which reset ends
    rst_n       = 1'b1;
    access_hold = 1'b0;
  endtask
