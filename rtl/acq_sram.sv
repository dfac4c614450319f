// ============================================================================
// acq_sram.sv  Wrapper of a 256-word SRAM macro
// ============================================================================

module acq_sram #(
  parameter int WIDTH            = 64,
  parameter int EXTRA_FAIL_DELAY = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  output logic             bist_fail
);

  // --------------------------------------------------------------------------
  // BIST command register
  // --------------------------------------------------------------------------

  logic       bist_en_q;
  logic       bist_en_q2;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_cmp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_en_q2  <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_cmp_q  <= 1'b0;
    end else begin
      bist_en_q   <= bist_en;
      bist_en_q2  <= bist_en_q;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q  <= bist_cmp;
    end
  end

  // --------------------------------------------------------------------------
  // Macro enables
  // --------------------------------------------------------------------------

  // The functional port is blocked from the cycle before A_BIST_EN rises to
  // the cycle after it falls, so that no operation meets a change of A_BIST_EN.
  logic bist_hold;
  logic macro_men;
  logic macro_bist_men;

  assign bist_hold      = bist_en | bist_en_q | bist_en_q2;
  assign macro_men      = men & ~bist_hold & ~test_mode;
  assign macro_bist_men = bist_men_q & ~test_mode;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] macro_dout;

  // The width selects the kit's macro.
  if (WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({WIDTH{bist_data_q}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (WIDTH == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({WIDTH{bist_data_q}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (WIDTH == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  ({WIDTH{bist_data_q}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else begin : g_macro
    $error("acq_sram: no macro of width %0d", WIDTH);
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // This is the only register on A_DOUT. Its clock is gated off in test mode,
  // so scan capture never loads the macro's unknown output.
  logic read_pending;
  logic read_enable;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (macro_men & ren) | (bist_en_q & macro_bist_men & bist_ren_q);
    end
  end

  assign read_enable = read_pending & ~test_mode;

  acq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  logic                      compare_macro;
  logic                      expect_macro;
  logic                      compare_read;
  logic                      expect_read;
  logic [EXTRA_FAIL_DELAY:0] fail_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_macro <= 1'b0;
      expect_macro  <= 1'b0;
      compare_read  <= 1'b0;
      expect_read   <= 1'b0;
      fail_stage[0] <= 1'b0;
    end else begin
      compare_macro <= bist_cmp_q & bist_en_q;
      expect_macro  <= bist_data_q;
      compare_read  <= compare_macro;
      expect_read   <= expect_macro;
      fail_stage[0] <= compare_read & (rdata != {WIDTH{expect_read}});
    end
  end

  // Delay to the partition's latency
  for (genvar stage = 1; stage <= EXTRA_FAIL_DELAY; stage++) begin : g_fail_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_stage[stage] <= 1'b0;
      end else begin
        fail_stage[stage] <= fail_stage[stage-1];
      end
    end
  end

  assign bist_fail = fail_stage[EXTRA_FAIL_DELAY];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic macro_operation;

  assign macro_operation = (macro_men & (wen | ren))
                         | (macro_bist_men & (bist_wen_q | bist_ren_q));

  // The macro needs an idle cycle on each side of a change of A_BIST_EN.
  // The check starts from the enable at the wrapper's input, so that a
  // stopped clock or a reset between two edges cannot trip it. The sampled
  // reset skips the edge that applies the reset after power-up, whose
  // sampled values are still those of the unpowered domain.
  a_bist_en_idle_before : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    (rst_n && bist_en != bist_en_q) |-> (macro_operation == 1'b0)
  );

  a_bist_en_idle_after : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    (rst_n && bist_en != bist_en_q) |=> (macro_operation == 1'b0)
  );

endmodule
