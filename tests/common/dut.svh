// ============================================================================
// dut.svh  hilsar_acq instance for the four-state benches
// ============================================================================

// Every input is a variable at its idle value, so a bench drives only the
// pins it uses. The bench declares the constant TEST_MODE before the include.

  logic        clk             = 1'b0;
  logic        apb_pclk        = 1'b0;
  logic        rst_n           = 1'b0;
  logic        apb_presetn     = 1'b0;
  logic [11:0] in_i            = '0;
  logic [11:0] in_q            = '0;
  logic        in_valid        = 1'b0;
  logic        apb_psel        = 1'b0;
  logic        apb_penable     = 1'b0;
  logic        apb_pwrite      = 1'b0;
  logic [11:0] apb_paddr       = '0;
  logic [31:0] apb_pwdata      = '0;
  logic        test_scan_en    = 1'b0;
  logic [7:0]  test_scan_in    = '0;
  logic        test_bist_start = 1'b0;
  logic        rail_pwr_good   = 1'b1;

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
    .test_mode       (TEST_MODE),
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
