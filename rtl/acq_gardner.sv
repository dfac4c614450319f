// ============================================================================
// acq_gardner.sv  Gardner timing error detector
// ============================================================================

module acq_gardner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_ontime,

  output logic        err_valid,
  output logic [15:0] err
);

  // --------------------------------------------------------------------------
  // Symbol history
  // --------------------------------------------------------------------------

  logic signed [11:0] mid_i;
  logic signed [11:0] mid_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;

  logic mid_clk;
  logic previous_clk;

  acq_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (restart | (in_valid & ~in_ontime)),
    .scan_en   (scan_en),
    .clk_gated (mid_clk)
  );

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_i <= '0;
      mid_q <= '0;
    end else if (restart) begin
      mid_i <= '0;
      mid_q <= '0;
    end else begin
      mid_i <= in_i;
      mid_q <= in_q;
    end
  end

  acq_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (restart | (in_valid & in_ontime)),
    .scan_en   (scan_en),
    .clk_gated (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (restart) begin
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      previous_i <= in_i;
      previous_q <= in_q;
    end
  end

  // --------------------------------------------------------------------------
  // Error
  // --------------------------------------------------------------------------

  logic               product_valid;
  logic signed [12:0] slope_i;
  logic signed [12:0] slope_q;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic signed [25:0] total;
  logic signed [17:0] scaled;

  assign slope_i = 13'(previous_i) - 13'($signed(in_i));
  assign slope_q = 13'(previous_q) - 13'($signed(in_q));
  assign total   = 26'(product_i) + 26'(product_q);
  assign scaled  = 18'(total >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      err_valid     <= 1'b0;
    end else if (restart) begin
      product_valid <= 1'b0;
      err_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid & in_ontime;
      err_valid     <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_i <= mid_i * slope_i;
    product_q <= mid_q * slope_q;
    if (scaled > 18'sd32767) begin
      err <= 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      err <= 16'h8000;
    end else begin
      err <= scaled[15:0];
    end
  end

endmodule
