// ============================================================================
// tb_apb.svh  APB master tasks and memory access helpers
// ============================================================================

  // --------------------------------------------------------------------------
  // Idle levels
  // --------------------------------------------------------------------------

  task automatic idle_inputs();
    rst_n           = 1'b0;
    apb_presetn     = 1'b0;
    in_i            = '0;
    in_q            = '0;
    in_valid        = 1'b0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    test_mode       = 1'b0;
    test_scan_en    = 1'b0;
    test_scan_in    = '0;
    test_bist_start = 1'b0;
    rail_pwr_good   = 1'b1;
  endtask

  function automatic string direction(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // --------------------------------------------------------------------------
  // One transfer
  // --------------------------------------------------------------------------

  // Outcome of the last transfer; edges count rising edges from the one
  // that samples the setup phase to the one that ends the transfer
  int          apb_last_edges;
  logic [31:0] apb_last_rdata;
  bit          apb_last_error;
  bit          apb_last_timeout;

  // Both answers are 0 while the APB half is in reset
  always @(posedge apb_pclk)
    if (monitors_on && !apb_presetn && (apb_pready || apb_pslverr))
      fail($sformatf("apb_pready or apb_pslverr high during apb_presetn at %0t", $time));

  // Every APB input is driven and every answer read on the falling edge of
  // apb_pclk, where nothing in the design moves, so that no simulator's
  // event order decides what the bench sees. An answer read at a falling
  // edge is the one that the next rising edge samples. With start_now set
  // the setup phase begins at once; the caller is at a falling edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input bit start_now = 1'b0);
    int waits;

    if (!start_now)
      @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;

    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 1;
    while (!apb_pready && waits < APB_TIMEOUT) begin
      @(negedge apb_pclk);
      waits++;
    end

    apb_last_timeout = !apb_pready;
    apb_last_rdata   = apb_prdata;
    apb_last_error   = apb_pslverr;
    apb_last_edges   = waits + 1;

    // The transfer ends at the next rising edge
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;

    if (apb_last_timeout)
      fail($sformatf("APB %s of 0x%03h never completed", direction(write), address));

    // The bridge always inserts a wait state, so an answer in the first
    // access cycle is a stale acknowledge
    check_count++;
    if (waits == 1)
      fail($sformatf("APB %s of 0x%03h completed with no wait state",
                     direction(write), address));
  endtask

  // --------------------------------------------------------------------------
  // Checked register access
  // --------------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input bit error_wanted = 1'b0);
    apb_transfer(1'b1, address, data);
    check_count++;
    if (!apb_last_timeout && apb_last_error != error_wanted)
      fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR %0b, expected %0b",
                     data, address, apb_last_error, error_wanted));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input bit error_wanted = 1'b0);
    apb_transfer(1'b0, address, 32'h0);
    data = apb_last_rdata;
    check_count++;
    if (!apb_last_timeout && apb_last_error != error_wanted)
      fail($sformatf("read of 0x%03h ended with PSLVERR %0b, expected %0b",
                     address, apb_last_error, error_wanted));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    check_count++;
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, wanted, mask));
  endtask

  task automatic reg_set_bits(input logic [11:0] address, input logic [31:0] bits);
    logic [31:0] data;
    reg_read(address, data);
    reg_write(address, data | bits);
  endtask

  task automatic reg_clear_bits(input logic [11:0] address, input logic [31:0] bits);
    logic [31:0] data;
    reg_read(address, data);
    reg_write(address, data & ~bits);
  endtask

  // Polls until (register & mask) == wanted; fails after timeout_cycles
  task automatic reg_wait(input logic [11:0] address, input logic [31:0] mask,
                          input logic [31:0] wanted, input longint timeout_cycles,
                          input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      reg_read(address, data);
    end while ((data & mask) != wanted && cycle - start < timeout_cycles);
    check_count++;
    if ((data & mask) != wanted)
      fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d cycles", what, address, data,
                     timeout_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Indirect SRAM access
  // --------------------------------------------------------------------------

  localparam logic [31:0] MEM_WRITE = 32'h1;
  localparam logic [31:0] MEM_READ  = 32'h2;

  task automatic mem_write(input int index, input int address, input logic [63:0] data,
                           input bit error_wanted = 1'b0);
    reg_write(MEM_ADDR, {20'h0, 4'(index), 8'(address)});
    reg_write(MEM_WDATA_LO, data[31:0]);
    reg_write(MEM_WDATA_HI, data[63:32]);
    reg_write(MEM_CMD, MEM_WRITE, error_wanted);
  endtask

  task automatic mem_read(input int index, input int address, output logic [63:0] data,
                          input bit error_wanted = 1'b0);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(MEM_ADDR, {20'h0, 4'(index), 8'(address)});
    reg_write(MEM_CMD, MEM_READ, error_wanted);
    reg_read(MEM_RDATA_LO, low);
    reg_read(MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  function automatic logic [63:0] mem_mask(input int index);
    if (index >= MEM_REC_LO)
      return 64'h0000_0000_FFFF_FFFF;
    else if (index >= MEM_SNAP0)
      return 64'h0000_FFFF_FFFF_FFFF;
    else
      return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic mem_expect(input int index, input int address, input logic [63:0] wanted);
    logic [63:0] data;
    mem_read(index, address, data);
    check_count++;
    if ((data & mem_mask(index)) !== (wanted & mem_mask(index)))
      fail($sformatf("macro %0d address %0d reads 0x%016h, expected 0x%016h",
                     index, address, data & mem_mask(index), wanted & mem_mask(index)));
  endtask

  // --------------------------------------------------------------------------
  // Transfers cut by a reset
  // --------------------------------------------------------------------------

  // Drives a transfer and asserts apb_presetn (core_side 0) or rst_n
  // (core_side 1) 1 ns after rising edge cut_edge, where edge 1 samples the
  // setup phase. A transfer that ends first is cut 1 ns after its last edge
  // instead, and ended_first is set. apb_last_edges gives the edge that
  // ended it.
  task automatic apb_transfer_cut(input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input int cut_edge,
                                  input bit core_side, output bit ended_first);
    int edges;
    bit ending;

    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    edges       = 0;
    ending      = 1'b0;
    ended_first = 1'b0;

    while (edges < cut_edge && !ended_first) begin
      @(posedge apb_pclk);
      edges++;
      ended_first = ending;
      if (!ended_first) begin
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        if (apb_pready) begin
          ending         = 1'b1;
          apb_last_error = apb_pslverr;
          apb_last_rdata = apb_prdata;
        end
      end
    end
    apb_last_edges = edges;

    #1;
    if (core_side)
      rst_n = 1'b0;
    else
      apb_presetn = 1'b0;

    // A reset APB master drops its transfer; a core reset leaves it running
    if (!core_side || ended_first) begin
      @(negedge apb_pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Waits for the end of a transfer left running by apb_transfer_cut
  task automatic apb_finish_cut();
    int waits;
    waits = 0;
    do begin
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      waits++;
    end while (!apb_pready && waits < APB_TIMEOUT);
    apb_last_timeout = !apb_pready;
    apb_last_rdata   = apb_prdata;
    apb_last_error   = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    check_count++;
    if (apb_last_timeout)
      fail("APB transfer cut by rst_n never completed");
  endtask
