// ============================================================================
// tb_xreset.sv  Control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module tb_xreset;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        apb_presetn = 1'b0;

  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_valid;
  logic        out_strobe;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  test_scan_out;
  logic        test_bist_done;
  logic        test_bist_fail;
  logic        rail_off_ok;
  logic        rail_lock;

  hilsar_acq dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_i            (12'h0),
    .in_q            (12'h0),
    .in_valid        (1'b0),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_valid       (out_valid),
    .out_strobe      (out_strobe),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h0),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .test_scan_en    (1'b0),
    .test_scan_in    (8'h0),
    .test_scan_out   (test_scan_out),
    .test_bist_start (1'b0),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail),
    .rail_pwr_good   (1'b1),
    .rail_off_ok     (rail_off_ok),
    .rail_lock       (rail_lock)
  );

  always #3.571 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 apb_pclk = ~apb_pclk;
  end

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
