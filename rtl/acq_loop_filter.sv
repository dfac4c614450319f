// ============================================================================
// acq_loop_filter.sv  PI filter of the timing loop
// ============================================================================

module acq_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        enable,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,

  input  logic        err_valid,
  input  logic [15:0] err,

  output logic        corr_valid,
  output logic [31:0] corr,
  output logic [31:0] integrator
);

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value > 33'sh0_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (value < -33'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // --------------------------------------------------------------------------
  // Proportional term and integrator
  // --------------------------------------------------------------------------

  logic signed [27:0] scaled;
  logic signed [31:0] proportional;
  logic signed [31:0] increment;
  logic signed [31:0] held_proportional;
  logic               held_valid;

  assign scaled       = {$signed(err), 12'b0};
  assign proportional = 32'(scaled >>> kp_shift);
  assign increment    = 32'(scaled >>> ki_shift);

  logic integrator_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      corr_valid <= 1'b0;
    end else if (restart || !enable) begin
      held_valid <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      held_valid <= err_valid;
      corr_valid <= held_valid;
    end
  end

  // A stopped loop clears the integrator in every cycle.
  acq_clock_gate u_integrator_gate (
    .clk       (clk),
    .enable    (restart | ~enable | err_valid),
    .scan_en   (scan_en),
    .clk_gated (integrator_clk)
  );

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (restart || !enable) begin
      integrator <= '0;
    end else begin
      integrator <= sat32(33'($signed(integrator)) + 33'(increment));
    end
  end

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    held_proportional <= proportional;
    corr              <= sat32(33'(held_proportional) + 33'($signed(integrator)));
  end

endmodule
