// ============================================================================
// tb_scan_shift.sv  Flush of all eight scan chains
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  // Chain lengths from the layout's chain lists
  `include "scan_chains.svh"

  localparam int    CHAINS      = 8;
  localparam int    EXTRA_BITS  = 256;
  localparam real   SHIFT_HALF  = 20.0;

`ifdef SCAN_TEST_MODE_LOW
  localparam logic  TEST_MODE   = 1'b0;
`else
  localparam logic  TEST_MODE   = 1'b1;
`endif

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  `include "dut.svh"

  // Both clocks at the shift period, in phase
  always #SHIFT_HALF clk = ~clk;
  always #SHIFT_HALF apb_pclk = ~apb_pclk;

  // --------------------------------------------------------------------------
  // rail_off_ok watch
  // --------------------------------------------------------------------------

  int  errors      = 0;
  int  off_ok_rise = 0;
  bit  watching    = 1'b0;

  initial begin
    #1;
    watching = 1'b1;
    if (rail_off_ok !== 1'b0) begin
      off_ok_rise++;
      $display("SCAN FAIL: rail_off_ok is %b after time 0", rail_off_ok);
    end
    if (memory_enables !== 10'h0 || bist_enables !== 10'h0) begin
      enable_events++;
      $display("SCAN FAIL: macro enables A_MEN %b, A_BIST_MEN %b after time 0",
               memory_enables, bist_enables);
    end
  end

  always @(rail_off_ok) begin
    if (watching && rail_off_ok !== 1'b0) begin
      off_ok_rise++;
      if (off_ok_rise <= 5)
        $display("SCAN FAIL: rail_off_ok is %b at %0t", rail_off_ok, $time);
    end
  end

  // --------------------------------------------------------------------------
  // Macro enables watch
  // --------------------------------------------------------------------------

  // A_MEN and A_BIST_MEN of all ten macros, which test_mode holds at 0
`define ALL_MACROS(pin) { \
    dut.\u_coef_bank.g_bank[0].u_sram.g_macro.u_macro .pin, \
    dut.\u_coef_bank.g_bank[1].u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\g_lane[0].u_lane.u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\g_lane[1].u_lane.u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\u_snapshot.g_snap[0].u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\u_snapshot.g_snap[1].u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\u_snapshot.g_snap[2].u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\u_snapshot.g_snap[3].u_sram.g_macro.u_macro .pin, \
    dut.u_sweep.\u_rec_lo.g_macro.u_macro .pin, \
    dut.u_sweep.\u_rec_hi.g_macro.u_macro .pin \
  }

  wire [9:0] memory_enables = `ALL_MACROS(A_MEN);
  wire [9:0] bist_enables   = `ALL_MACROS(A_BIST_MEN);

`undef ALL_MACROS

  int enable_events = 0;

  always @(memory_enables or bist_enables) begin
    if (watching && (memory_enables !== 10'h0 || bist_enables !== 10'h0)) begin
      enable_events++;
      if (enable_events <= 5)
        $display("SCAN FAIL: macro enables A_MEN %b, A_BIST_MEN %b at %0t",
                 memory_enables, bist_enables, $time);
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  int longest;
  int shift_cycles;
  bit pattern [CHAINS][];

  // One pass shifts a fresh random pattern through every chain at once and
  // compares each output bit with the bit shifted in its chain's length
  // earlier. Returns the number of wrong or unknown bits.
  task automatic flush(input string label, output int wrong_total);
    int wrong   [CHAINS];
    int unknown [CHAINS];
    int first_wrong [CHAINS];
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shift_cycles];
      for (int bit_index = 0; bit_index < shift_cycles; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
      wrong[chain]       = 0;
      unknown[chain]     = 0;
      first_wrong[chain] = -1;
    end

    // Inputs change at the falling edge, outputs are read just before it
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]];
          if (test_scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (test_scan_out[chain] !== 1'b0 && test_scan_out[chain] !== 1'b1)
              unknown[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
        test_scan_in[chain] = pattern[chain][cycle];
      end
    end

    wrong_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %s chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown%s",
               label, chain, CHAIN_LENGTH[chain], shift_cycles - CHAIN_LENGTH[chain],
               wrong[chain], unknown[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(", first at shift %0d", first_wrong[chain]));
      wrong_total += wrong[chain];
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int wrong_up;
    int wrong_down;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    shift_cycles = longest + EXTRA_BITS;
    void'($urandom(17));

    // Reset in test mode, then shift
    repeat (4) @(negedge clk);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    repeat (2) @(negedge clk);
    test_scan_en = 1'b1;

    flush("power-good high", wrong_up);

    // The rail state machine sees power-good fall, which must change nothing
    rail_pwr_good = 1'b0;
    flush("power-good low", wrong_down);

    test_scan_en = 1'b0;
    repeat (2) @(negedge clk);

    // The off_ok flop is held at 1, as a shifted bit may leave it, and the
    // gate after it must keep rail_off_ok low
    force `OFF_OK_Q = 1'b1;
    repeat (4) @(negedge clk);
    release `OFF_OK_Q;
    repeat (2) @(negedge clk);

    if (wrong_up != 0 || wrong_down != 0) begin
      errors++;
      $display("SCAN FAIL: %0d and %0d wrong bits at test_scan_out", wrong_up, wrong_down);
    end
    if (enable_events != 0) begin
      errors++;
      $display("SCAN FAIL: macro enables left 0 %0d times", enable_events);
    end
    if (off_ok_rise != 0) begin
      errors++;
      $display("SCAN FAIL: rail_off_ok left 0 %0d times", off_ok_rise);
    end
    $display("FIGURE scan_shift_cycles %0d", 2 * shift_cycles);
    if (errors == 0)
      $display("SCAN PASS: %0d chains flushed twice, macro enables held 0, rail_off_ok held 0, also with its flop at 1", CHAINS);
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
