// ============================================================================
// tb_hilsar_acq_extra.sv  Refused transfers and SRAM accesses cut by BIST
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

  task automatic pulse_bist_pin();
    @(negedge clk);
    test_bist_start = 1'b1;
    repeat (4) @(negedge clk);
    test_bist_start = 1'b0;
  endtask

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
      "refused_read": test_refused_read();
      "bist_cut":     test_bist_cut();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
