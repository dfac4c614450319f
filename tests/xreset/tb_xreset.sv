// ============================================================================
// tb_xreset.sv  Control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module tb_xreset;

  localparam logic TEST_MODE = 1'b0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  `include "dut.svh"
  `include "clocks.svh"

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  int unknown_count = 0;
  int sample_count  = 0;

  task automatic check_controls(input string phase);
    logic [16:0] controls;
    controls = {out_valid, out_strobe, apb_pready, apb_pslverr, test_bist_done,
                test_bist_fail, rail_off_ok, rail_lock, test_scan_out, 1'b0};
    sample_count++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("XRESET FAIL %s at %0t: out_valid %b out_strobe %b apb_pready %b apb_pslverr %b test_bist_done %b test_bist_fail %b rail_off_ok %b rail_lock %b test_scan_out %b",
                 phase, $time, out_valid, out_strobe, apb_pready, apb_pslverr, test_bist_done,
                 test_bist_fail, rail_off_ok, rail_lock, test_scan_out);
    end
  endtask

  initial begin
    // Reset acts asynchronously; judge from the third edge of each clock
    repeat (3) @(posedge clk);
    repeat (3) @(posedge apb_pclk);
    repeat (20) begin
      @(negedge clk);
      check_controls("in reset");
    end

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (400) begin
      @(negedge clk);
      check_controls("after reset");
    end

    if (unknown_count == 0 && sample_count > 0)
      $display("XRESET PASS: %0d samples of the control outputs, none unknown", sample_count);
    else
      $error("XRESET FAIL: %0d of %0d samples had an unknown control output", unknown_count,
             sample_count);
    $finish;
  end

endmodule
