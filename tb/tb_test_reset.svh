// ============================================================================
// tb_test_reset.svh  Each reset alone in mid-access
// ============================================================================

  // Edges of an undisturbed register transfer and of a lane SRAM access
  int register_edges;
  int memory_edges;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic measure_transfers();
    register_edges = APB_TIMEOUT;
    memory_edges   = APB_TIMEOUT;
    reg_write(MEM_ADDR, {20'h0, 4'(MEM_LANE0), 8'd40});
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_transfer(1'b1, LOCK_CFG, 32'h0000_0000);
      register_edges = (apb_last_edges < register_edges) ? apb_last_edges : register_edges;
      apb_transfer(1'b1, MEM_CMD, MEM_READ);
      memory_edges = (apb_last_edges < memory_edges) ? apb_last_edges : memory_edges;
    end
    $display("transfer edges: register %0d, lane SRAM %0d", register_edges, memory_edges);
    check_count++;
    if (register_edges < 3 || memory_edges < register_edges)
      fail($sformatf("transfer lengths %0d and %0d out of range", register_edges, memory_edges));
  endtask

  // Releases apb_presetn on a falling edge, where the next transfer can
  // start at once, in the first cycle after the reset ends
  task automatic end_apb_reset(input int low_edges = 3);
    repeat (low_edges) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  // The first transfer after a reset: a read of a register whose value the
  // cut transfer did not hold
  task automatic first_read_after_reset(input logic [11:0] address, input logic [31:0] wanted,
                                        input string what);
    apb_transfer(1'b0, address, 32'h0, 1'b1);
    check_count++;
    if (apb_last_error || apb_last_rdata !== wanted)
      fail($sformatf("%s: first read of 0x%03h gave 0x%08h PSLVERR %0b, expected 0x%08h",
                     what, address, apb_last_rdata, apb_last_error, wanted));
  endtask

  task automatic first_write_after_reset(input logic [11:0] address, input logic [31:0] data,
                                         input string what);
    apb_transfer(1'b1, address, data, 1'b1);
    check_count++;
    if (apb_last_error)
      fail($sformatf("%s: first write to 0x%03h ended with PSLVERR", what, address));
    reg_expect(address, data);
  endtask

  // --------------------------------------------------------------------------
  // apb_presetn alone
  // --------------------------------------------------------------------------

  task automatic test_apb_reset();
    bit          ended;
    logic [31:0] data;
    logic [63:0] word;
    string       what;

    watchdog_cycles = 60_000;
    power_on_reset();
    reg_write(SWEEP_STEP0, 32'h1111_1111);
    reg_write(SWEEP_STEP_INC, 32'h2222_2222);
    reg_write(LIVE_STEP, 32'h0133_3333);
    measure_transfers();

    // Register write cut at each edge
    for (int edge_index = 0; edge_index <= register_edges; edge_index++) begin
      what = $sformatf("register write cut at edge %0d", edge_index);
      apb_transfer_cut(1'b1, SWEEP_STEP0, 32'hA000_0000 + edge_index, edge_index, 1'b0, ended);
      end_apb_reset();
      first_read_after_reset(SWEEP_STEP_INC, 32'h2222_2222, what);
      reg_read(SWEEP_STEP0, data);
      check_count++;
      if (ended || edge_index >= register_edges - 1) begin
        if (data !== 32'hA000_0000 + edge_index)
          fail($sformatf("%s: sampled write lost, register holds 0x%08h", what, data));
      end
      else if (edge_index == 0) begin
        if (data !== 32'h1111_1111)
          fail($sformatf("%s: write executed, register holds 0x%08h", what, data));
      end
      else if (data !== 32'h1111_1111 && data !== 32'hA000_0000 + edge_index)
        fail($sformatf("%s: register holds 0x%08h, neither old nor new", what, data));
      reg_write(SWEEP_STEP0, 32'h1111_1111);
    end

    // Register read cut at each edge; the next transfer must not take its data
    for (int edge_index = 0; edge_index <= register_edges; edge_index++) begin
      what = $sformatf("register read cut at edge %0d", edge_index);
      apb_transfer_cut(1'b0, SWEEP_STEP0, 32'h0, edge_index, 1'b0, ended);
      end_apb_reset();
      if (edge_index[0])
        first_read_after_reset(SWEEP_STEP_INC, 32'h2222_2222, what);
      else
        first_write_after_reset(LIVE_STEP, 32'h0133_3333 + edge_index, what);
    end

    // Lane SRAM write cut at each edge: once sampled, it completes
    for (int edge_index = 0; edge_index <= memory_edges; edge_index++) begin
      what = $sformatf("lane SRAM write cut at edge %0d", edge_index);
      word = {32'hC0DE_0000 + edge_index, 32'h5EED_0000 + edge_index};
      mem_write(MEM_LANE0, 50 + edge_index, 64'h0);
      reg_write(MEM_WDATA_LO, word[31:0]);
      reg_write(MEM_WDATA_HI, word[63:32]);
      apb_transfer_cut(1'b1, MEM_CMD, MEM_WRITE, edge_index, 1'b0, ended);
      end_apb_reset();
      first_read_after_reset(SWEEP_STEP_INC, 32'h2222_2222, what);
      mem_read(MEM_LANE0, 50 + edge_index, word);
      check_count++;
      if (ended || edge_index >= register_edges - 1) begin
        if (word !== {32'hC0DE_0000 + edge_index, 32'h5EED_0000 + edge_index})
          fail($sformatf("%s: sampled write lost, SRAM holds 0x%016h", what, word));
      end
      else if (edge_index == 0) begin
        if (word !== 64'h0)
          fail($sformatf("%s: write executed, SRAM holds 0x%016h", what, word));
      end
      else if (word !== 64'h0 && word !== {32'hC0DE_0000 + edge_index, 32'h5EED_0000 + edge_index})
        fail($sformatf("%s: SRAM holds 0x%016h, neither old nor new", what, word));
    end

    // Lane SRAM read cut after the core sampled it: the read data lands
    mem_write(MEM_LANE0, 90, 64'h0BAD_F00D_1234_5678);
    mem_write(MEM_LANE0, 91, 64'h7777_6666_5555_4444);
    for (int edge_index = register_edges - 1; edge_index <= memory_edges; edge_index++) begin
      what = $sformatf("lane SRAM read cut at edge %0d", edge_index);
      mem_expect(MEM_LANE0, 91, 64'h7777_6666_5555_4444);
      reg_write(MEM_ADDR, {20'h0, 4'(MEM_LANE0), 8'd90});
      apb_transfer_cut(1'b1, MEM_CMD, MEM_READ, edge_index, 1'b0, ended);
      end_apb_reset();
      first_read_after_reset(MEM_RDATA_LO, 32'h1234_5678, what);
      reg_expect(MEM_RDATA_HI, 32'h0BAD_F00D);
    end

    // The core kept its registers
    reg_expect(SWEEP_STEP0, 32'h1111_1111);
    reg_expect(SWEEP_STEP_INC, 32'h2222_2222);
    reg_expect(RAIL_STATUS, 32'h0000_001A, 32'h0000_003F);
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone
  // --------------------------------------------------------------------------

  // A transfer cut by rst_n ends once: OKAY with its answer if the core's
  // acknowledge had reached the APB half, else PSLVERR. Before the setup
  // phase has been sampled no acknowledge can exist.
  task automatic check_cut_outcome(input string what, input int cut_edge, input bit is_read,
                                   input logic [31:0] wanted);
    check_count++;
    if (cut_edge <= 1 && !apb_last_error)
      fail($sformatf("%s: ended OKAY though the core never saw it", what));
    else if (!apb_last_error && is_read && apb_last_rdata !== wanted)
      fail($sformatf("%s: ended OKAY with 0x%08h, expected 0x%08h", what, apb_last_rdata,
                     wanted));
  endtask

  // The first transfer after rst_n ends may still find the core-in-reset
  // flag set. It then ends with PSLVERR and has no effect.
  task automatic first_write_after_core_reset(input logic [11:0] address,
                                              input logic [31:0] data,
                                              input logic [31:0] reset_value,
                                              input string what);
    logic [31:0] value;
    bit          refused;
    apb_transfer(1'b1, address, data, 1'b1);
    refused = apb_last_error;
    wait_core_accessible();
    reg_read(address, value);
    check_count++;
    if (refused && value !== reset_value)
      fail($sformatf("%s: refused first write changed 0x%03h to 0x%08h", what, address, value));
    else if (!refused && value !== data)
      fail($sformatf("%s: accepted first write left 0x%03h at 0x%08h", what, address, value));
  endtask

  task automatic test_core_reset();
    bit          ended;
    logic [31:0] data;
    string       what;

    watchdog_cycles = 80_000;
    power_on_reset();
    measure_transfers();

    // Transfers during rst_n
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge apb_pclk);
    reg_read(ID, data, 1'b1);
    reg_write(SWEEP_STEP0, 32'h5555_5555, 1'b1);
    reg_write(MEM_CMD, MEM_READ, 1'b1);
    repeat (10) @(negedge apb_pclk);
    release_core_reset();
    @(negedge apb_pclk);
    first_write_after_core_reset(SWEEP_STEP0, 32'h3C3C_3C3C, 32'h0, "rst_n release");
    wait_core_accessible();

    // Register transfers cut by rst_n
    for (int edge_index = 0; edge_index <= register_edges; edge_index++) begin
      wait_core_accessible();
      reg_write(SWEEP_STEP0, 32'h6000_0000 + edge_index);
      what = $sformatf("register read cut by rst_n at edge %0d", edge_index);
      apb_transfer_cut(1'b0, SWEEP_STEP0, 32'h0, edge_index, 1'b1, ended);
      if (!ended)
        apb_finish_cut();
      check_cut_outcome(what, edge_index, 1'b1, 32'h6000_0000 + edge_index);
      repeat (6) @(negedge clk);
      release_core_reset();
      @(negedge apb_pclk);
      first_write_after_core_reset(SWEEP_STEP_INC, 32'h0000_1000 + edge_index, 32'h0, what);
    end

    for (int edge_index = 0; edge_index <= register_edges; edge_index++) begin
      wait_core_accessible();
      what = $sformatf("register write cut by rst_n at edge %0d", edge_index);
      apb_transfer_cut(1'b1, SWEEP_STEP0, 32'h7000_0000, edge_index, 1'b1, ended);
      if (!ended)
        apb_finish_cut();
      check_cut_outcome(what, edge_index, 1'b0, 32'h0);
      repeat (6) @(negedge clk);
      release_core_reset();
      @(negedge apb_pclk);
      first_write_after_core_reset(SWEEP_STEP_INC, 32'h0000_2000 + edge_index, 32'h0, what);
      wait_core_accessible();
      reg_expect(SWEEP_STEP0, 32'h0);
    end

    // Lane SRAM access cut by rst_n
    for (int edge_index = register_edges - 2; edge_index <= memory_edges; edge_index++) begin
      wait_core_accessible();
      wait_domain_ready();
      mem_write(MEM_LANE0, 100, 64'h1357_9BDF_2468_ACE0);
      reg_write(MEM_ADDR, {20'h0, 4'(MEM_LANE0), 8'd100});
      what = $sformatf("lane SRAM read cut by rst_n at edge %0d", edge_index);
      apb_transfer_cut(1'b1, MEM_CMD, MEM_READ, edge_index, 1'b1, ended);
      if (!ended)
        apb_finish_cut();
      check_cut_outcome(what, edge_index, 1'b0, 32'h0);
      repeat (6) @(negedge clk);
      release_core_reset();
      @(negedge apb_pclk);
      first_write_after_core_reset(SWEEP_STEP_INC, 32'h0000_3000 + edge_index, 32'h0, what);
    end

    // Served once the flag has had two clk and three apb_pclk cycles
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    release_core_reset();
    repeat (2) @(negedge clk);
    repeat (3) @(negedge apb_pclk);
    reg_expect(ID, ID_VALUE);

    // Registers at their reset values, domain back after the hold
    wait_core_accessible();
    reg_expect(SWEEP_STEP0, 32'h0);
    reg_expect(RAIL_CTRL, 32'h0);
    wait_domain_ready();

    samples_at_reset_release();
  endtask

  // The core leaves reset on the second clk edge after rst_n rises. A sample
  // taken at that edge still meets the reset and is ignored, so the sample
  // two cycles later is the first that the spacing check sees and sets no
  // overrun. Two samples two cycles apart afterwards do set it.
  task automatic samples_at_reset_release();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    release_core_reset();

    // Samples at the second and the fourth edge
    @(negedge clk);
    in_valid = 1'b1;
    in_i     = 12'h123;
    in_q     = 12'h456;
    @(negedge clk);
    in_valid = 1'b0;
    @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;

    wait_core_accessible();
    reg_expect(STATUS, 32'h0, 32'h0000_0200);

    // The spacing check is active
    @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    @(negedge clk);
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    reg_expect(STATUS, 32'h0000_0200, 32'h0000_0200);
  endtask
