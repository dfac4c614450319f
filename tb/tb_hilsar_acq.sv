// ============================================================================
// tb_hilsar_acq.sv  Self-checking top-level testbench of hilsar_acq
// ============================================================================

`timescale 1ns/1ps

module tb_hilsar_acq;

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
  // Clocks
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

  // The APB clock starts 3.3 ns late so that its edges drift across the core
  // clock's instead of lining up with them.
  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #(pclk_half_ns) apb_pclk = ~apb_pclk;
  end

  // Core cycle count, read at the rising edge before it increments
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // Port monitors judge nothing before the first reset has acted
  bit    monitors_on  = 1'b0;

  `include "tb_verdict.svh"

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  longint watchdog_cycles = 400_000;

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_bench();
    end

  // --------------------------------------------------------------------------
  // Bench parts
  // --------------------------------------------------------------------------

  `include "tb_defs.svh"
  `include "tb_apb.svh"
  `include "tb_tests.svh"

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
    $display("test %s, %0d lanes", test_name, LANES);

    case (test_name)
      "workload"       : test_workload();
      "rail_off_live"  : test_rail_off_live();
      "apb_reset"      : test_apb_reset();
      "core_reset"     : test_core_reset();
      "rail"           : test_rail();
      "bist"           : test_bist();
      "sweep"          : test_sweep();
      "sweep_full"     : test_sweep_full();
      "sweep_edges"    : test_sweep_edges();
      "registers"      : test_registers();
      "live_events"    : test_live_events();
      "lock_hysteresis": test_lock_hysteresis();
      "lock_window"    : test_lock_window();
      default          : fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
