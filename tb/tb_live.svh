// ============================================================================
// tb_live.svh  Live path vectors, stimulus, output recording and checks
// ============================================================================

  // --------------------------------------------------------------------------
  // Vector storage
  // --------------------------------------------------------------------------

  localparam int    MAX_SAMPLES  = 40960;
  localparam int    MAX_OUTPUTS  = 20480;
  localparam int    CANDIDATES   = 3;
  localparam string CASES        = "build/eco1/src/tests/cases/";

  // Cycles from the closing sample's in_valid to its output's out_valid in
  // the model's vectors
  localparam int MODEL_LIVE_LATENCY = 10;

  logic [63:0] coef_words   [256];
  logic [55:0] sample_words [MAX_SAMPLES];
  logic [31:0] case_config  [64];
  logic [59:0] expected_0   [MAX_OUTPUTS];
  logic [59:0] expected_1   [MAX_OUTPUTS];
  logic [59:0] expected_2   [MAX_OUTPUTS];

  int sample_count;
  int candidate_count;
  int output_count      [CANDIDATES];
  int candidate_latency [CANDIDATES];

  // Configuration words of a case file
  localparam int CFG_CTRL     = 0;
  localparam int CFG_SET      = 1;
  localparam int CFG_STEP     = 2;
  localparam int CFG_GAIN     = 3;
  localparam int CFG_FREQ     = 4;
  localparam int CFG_LOCK     = 5;
  localparam int CFG_SAMPLES  = 6;
  localparam int CFG_OUTPUTS  = 9;
  localparam int CFG_LATENCY  = 10;

  function automatic logic [59:0] expected_word(input int candidate, input int index);
    case (candidate)
      0:       return expected_0[index];
      1:       return expected_1[index];
      default: return expected_2[index];
    endcase
  endfunction

  function automatic longint sample_cycle(input int index);
    return longint'(sample_words[index][55:24]);
  endfunction

  task automatic load_coefficients_file();
    $readmemh({CASES, "coef_bank.hex"}, coef_words);
  endtask

  // Reads one case; outputs of several loop latencies are candidates
  task automatic load_case(input string inputs, input string outputs[]);
    candidate_count = outputs.size();
    $readmemh({CASES, inputs}, sample_words);
    foreach (outputs[candidate]) begin
      $readmemh({CASES, outputs[candidate], "_cfg.hex"}, case_config);
      output_count[candidate]      = int'(case_config[CFG_OUTPUTS]);
      candidate_latency[candidate] = int'(case_config[CFG_LATENCY]);
      case (candidate)
        0:       $readmemh({CASES, outputs[candidate], "_out.hex"}, expected_0);
        1:       $readmemh({CASES, outputs[candidate], "_out.hex"}, expected_1);
        default: $readmemh({CASES, outputs[candidate], "_out.hex"}, expected_2);
      endcase
    end
    sample_count = int'(case_config[CFG_SAMPLES]);
    check_count++;
    if (sample_count == 0 || sample_count > MAX_SAMPLES || output_count[0] == 0)
      fail($sformatf("case %s holds %0d samples and %0d outputs", inputs, sample_count,
                     output_count[0]));
  endtask

  // --------------------------------------------------------------------------
  // Coefficients and live configuration
  // --------------------------------------------------------------------------

  // Writes the four words of each listed set into one macro
  task automatic load_sets(input int index, input int sets[]);
    foreach (sets[entry])
      for (int order = 0; order < 4; order++)
        mem_write(index, sets[entry] * 4 + order, coef_words[sets[entry] * 4 + order]);
  endtask

  // SRAM contents are undefined after rst_n, so every run loads bank B,
  // which is inactive after reset, and makes it active while live_en is 0
  task automatic load_live_bank(input int sets[]);
    load_coefficients_file();
    reg_write(CTRL, 32'h0);
    load_sets(MEM_COEF_B, sets);
    reg_write(CTRL, 32'h0000_0002);
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_0006);
  endtask

  task automatic configure_live();
    reg_write(LIVE_SET,  case_config[CFG_SET]);
    reg_write(LIVE_STEP, case_config[CFG_STEP]);
    reg_write(LIVE_GAIN, case_config[CFG_GAIN]);
    reg_write(LIVE_FREQ, case_config[CFG_FREQ]);
    reg_write(LOCK_CFG,  case_config[CFG_LOCK]);
  endtask

  task automatic enable_live(input bit enable);
    reg_write(CTRL, enable ? (case_config[CFG_CTRL] | 32'h2) : 32'h2);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  longint live_origin;

  // Presents sample k in cycle origin + its vector cycle; returns after the
  // last one, or after the first limit samples when limit is given. Inputs
  // change on the falling edge, and at a falling edge the cycle count names
  // the cycle in progress.
  task automatic play_samples(input longint origin, input int limit = -1);
    int next;
    int last;
    next = 0;
    last = (limit < 0 || limit > sample_count) ? sample_count : limit;
    @(negedge clk);
    check_count++;
    if (cycle > origin + sample_cycle(0))
      fail($sformatf("stimulus origin %0d already passed at cycle %0d", origin, cycle));
    while (next < last) begin
      if (cycle == origin + sample_cycle(next)) begin
        in_valid = 1'b1;
        in_i     = sample_words[next][23:12];
        in_q     = sample_words[next][11:0];
        next++;
      end
      else
        in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  // Snapshot samples, one every four cycles. last_sample_cycle is the cycle
  // in which in_valid presents the last of them.
  logic [23:0] snapshot_words [2048];
  longint      last_sample_cycle;

  task automatic play_snapshot();
    for (int sample = 0; sample < 2048; sample++) begin
      @(negedge clk);
      in_valid          = 1'b1;
      in_i              = snapshot_words[sample][11:0];
      in_q              = snapshot_words[sample][23:12];
      last_sample_cycle = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Output recording
  // --------------------------------------------------------------------------

  bit          recording = 1'b0;
  int          observed_count;
  longint      observed_cycle [MAX_OUTPUTS];
  logic [24:0] observed_word  [MAX_OUTPUTS];

  // rail_lock in every cycle of a recorded case
  localparam int TRACE_CYCLES = 163840;

  bit lock_trace [TRACE_CYCLES];

  always @(posedge clk)
    if (recording && cycle >= live_origin && cycle - live_origin < TRACE_CYCLES)
      lock_trace[cycle - live_origin] = rail_lock;

  always @(posedge clk)
    if (recording && out_valid) begin
      if (observed_count < MAX_OUTPUTS) begin
        observed_cycle[observed_count] = cycle;
        observed_word[observed_count]  = {out_strobe, out_i, out_q};
      end
      observed_count++;
    end

  // Plays the loaded case from a fresh origin and records its outputs
  task automatic run_case();
    longint last_cycle;
    observed_count = 0;
    live_origin    = cycle + 8;
    recording      = 1'b1;
    play_samples(live_origin);
    last_cycle = live_origin + longint'(expected_word(0, output_count[0] - 1)[59:28]);
    while (cycle < last_cycle + 40)
      @(negedge clk);
    recording = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // Mismatches of the recorded outputs against one candidate; the first few
  // are printed when report is set
  function automatic int compare_outputs(input int candidate, input bit report);
    int          mismatches;
    logic [59:0] wanted;
    longint      wanted_cycle;
    mismatches = 0;
    if (observed_count != output_count[candidate]) begin
      mismatches++;
      if (report)
        fail($sformatf("%0d output samples, expected %0d", observed_count,
                       output_count[candidate]));
    end
    for (int index = 0; index < observed_count && index < output_count[candidate]; index++) begin
      wanted       = expected_word(candidate, index);
      wanted_cycle = live_origin + longint'(wanted[59:28]);
      if (observed_cycle[index] != wanted_cycle ||
          observed_word[index] != {wanted[24], wanted[23:0]}) begin
        mismatches++;
        if (report && mismatches <= 5)
          fail($sformatf("output %0d at cycle %0d is strobe %0b i %0d q %0d, expected cycle %0d strobe %0b i %0d q %0d",
                         index, observed_cycle[index] - live_origin, observed_word[index][24],
                         $signed(observed_word[index][23:12]), $signed(observed_word[index][11:0]),
                         wanted[59:28], wanted[24], $signed(wanted[23:12]), $signed(wanted[11:0])));
      end
    end
    return mismatches;
  endfunction

  // Worst cycles from a closing sample to its output. The closing sample is
  // the one presented in the model's output cycle less the model's latency.
  function automatic int worst_latency(input int candidate);
    int     worst;
    longint closing_cycle;
    bit     found;
    worst = 0;
    for (int index = 0; index < observed_count && index < output_count[candidate]; index++) begin
      closing_cycle = longint'(expected_word(candidate, index)[59:28]) - MODEL_LIVE_LATENCY;
      found = 1'b0;
      for (int sample = 0; sample < sample_count && !found; sample++)
        found = sample_cycle(sample) == closing_cycle;
      if (!found)
        fail($sformatf("no sample closes output %0d in the vectors", index));
      else if (observed_cycle[index] - (live_origin + closing_cycle) > worst)
        worst = int'(observed_cycle[index] - (live_origin + closing_cycle));
    end
    return worst;
  endfunction

  // Checks a single-candidate case; returns its worst live latency
  task automatic check_case(input string what, output int latency);
    int mismatches;
    mismatches = compare_outputs(0, 1'b1);
    check_count++;
    if (mismatches != 0)
      fail($sformatf("%s: %0d of %0d output samples differ from the model", what, mismatches,
                     output_count[0]));
    latency = worst_latency(0);
    $display("%s: %0d outputs, %0d mismatches (%0d in value alone), worst live latency %0d",
             what, observed_count, mismatches, value_mismatches(0), latency);
  endtask

  // Outputs whose values, but not necessarily cycles, differ from a candidate
  function automatic int value_mismatches(input int candidate);
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < observed_count && index < output_count[candidate]; index++)
      if (observed_word[index] != {expected_word(candidate, index)[24],
                                   expected_word(candidate, index)[23:0]})
        mismatches++;
    return mismatches;
  endfunction

  // rail_lock against the model's lock blocks: the lock detector shows a
  // block from its listed cycle, and rail_lock follows one cycle later from
  // its port register
  task automatic check_lock(input string lock_file);
    logic [51:0] blocks [64];
    int          block_count;
    int          mismatches;
    longint      last_cycle;
    bit          wanted;
    int          block;

    foreach (blocks[index])
      blocks[index] = '0;
    $readmemh({CASES, lock_file}, blocks);
    block_count = 0;
    while (block_count < 64 && blocks[block_count][51:20] != 0)
      block_count++;

    last_cycle = longint'(expected_word(0, output_count[0] - 1)[59:28]);
    mismatches = 0;
    block      = 0;
    wanted     = 1'b0;
    for (longint offset = 0; offset <= last_cycle && offset < TRACE_CYCLES; offset++) begin
      while (block < block_count && longint'(blocks[block][51:20]) + 1 <= offset) begin
        wanted = blocks[block][0];
        block++;
      end
      if (lock_trace[offset] != wanted) begin
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("rail_lock is %0b in cycle %0d, expected %0b", lock_trace[offset],
                         offset, wanted));
      end
    end
    check_count++;
    if (block_count == 0)
      fail($sformatf("%s holds no lock block", lock_file));
    $display("rail_lock: %0d blocks, %0d cycles differ", block_count, mismatches);

    // The samples have ended, so LIVE_MON holds the last block's metric
    if (block_count > 0)
      reg_expect(LIVE_MON, {16'h0, blocks[block_count - 1][19:4]}, 32'h0000_FFFF);
  endtask

  // Finds the one candidate that the outputs match; returns its index or -1
  task automatic match_candidates(input string what, output int matched);
    int mismatches;
    matched = -1;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      mismatches = compare_outputs(candidate, 1'b0);
      $display("%s: loop latency %0d vectors, %0d mismatches (%0d in value alone)", what,
               candidate_latency[candidate], mismatches, value_mismatches(candidate));
      if (mismatches == 0) begin
        check_count++;
        if (matched >= 0)
          fail($sformatf("%s: outputs match loop latencies %0d and %0d", what,
                         candidate_latency[matched], candidate_latency[candidate]));
        matched = candidate;
      end
    end
    check_count++;
    if (matched < 0) begin
      fail($sformatf("%s: outputs match no loop latency vectors", what));
      void'(compare_outputs(1, 1'b1));
    end
  endtask
