// ============================================================================
// clocks.svh  Core and APB clocks at their functional rates
// ============================================================================

// Core at 140 MHz, APB at 50 MHz with an offset so that no edges meet
  always #3.571 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 apb_pclk = ~apb_pclk;
  end
