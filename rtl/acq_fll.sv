// ============================================================================
// acq_fll.sv  Carrier frequency-locked loop
// ============================================================================

module acq_fll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        enable,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,

  input  logic        freq_load,
  input  logic [23:0] freq_init,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_ontime,

  output logic [23:0] freq
);

  function automatic logic signed [23:0] sat24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'sh7f_ffff;
    end else if (value < -27'sd8388608) begin
      return 24'sh80_0000;
    end
    return value[23:0];
  endfunction

  // --------------------------------------------------------------------------
  // Products with the previous on-time sample
  // --------------------------------------------------------------------------

  // Two multipliers form the real part's products in the sample's cycle and
  // the imaginary part's one cycle later, from the shifted history.
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [11:0] older_i;
  logic signed [11:0] older_q;
  logic        [2:0]  stage_valid;

  logic history_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid & in_ontime};
    end
  end

  acq_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (restart | (in_valid & in_ontime)),
    .scan_en   (scan_en),
    .clk_gated (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      older_i    <= '0;
      older_q    <= '0;
    end else if (restart) begin
      previous_i <= '0;
      previous_q <= '0;
      older_i    <= '0;
      older_q    <= '0;
    end else begin
      previous_i <= in_i;
      previous_q <= in_q;
      older_i    <= previous_i;
      older_q    <= previous_q;
    end
  end

  logic signed [11:0] current_a;
  logic signed [11:0] current_b;
  logic signed [11:0] past_a;
  logic signed [11:0] past_b;
  logic signed [23:0] product_a;
  logic signed [23:0] product_b;
  logic signed [24:0] real_part;
  logic signed [24:0] imag_part;
  logic signed [25:0] detector;

  assign current_a = stage_valid[0] ? previous_q : $signed(in_i);
  assign past_a    = stage_valid[0] ? older_i    : previous_i;
  assign current_b = stage_valid[0] ? previous_i : $signed(in_q);
  assign past_b    = stage_valid[0] ? older_q    : previous_q;
  assign imag_part = 25'(product_a) - 25'(product_b);

  // --------------------------------------------------------------------------
  // Detector with the QPSK quadrant folded out
  // --------------------------------------------------------------------------

  logic        [24:0] real_magnitude;
  logic        [24:0] imag_magnitude;
  logic signed [25:0] folded;

  assign real_magnitude = real_part[24] ? 25'(-real_part) : real_part;
  assign imag_magnitude = imag_part[24] ? 25'(-imag_part) : imag_part;

  always_comb begin
    if (real_magnitude >= imag_magnitude) begin
      folded = real_part[24] ? -26'(imag_part) : 26'(imag_part);
    end else begin
      folded = imag_part[24] ? 26'(real_part) : -26'(real_part);
    end
  end

  always_ff @(posedge clk) begin
    product_a <= current_a * past_a;
    product_b <= current_b * past_b;
  end

  logic real_clk;
  logic detector_clk;

  acq_clock_gate u_real_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .clk_gated (real_clk)
  );

  always_ff @(posedge real_clk) begin
    real_part <= 25'(product_a) + 25'(product_b);
  end

  acq_clock_gate u_detector_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .clk_gated (detector_clk)
  );

  always_ff @(posedge detector_clk) begin
    detector <= folded;
  end

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  logic signed [23:0] rate;
  logic signed [23:0] rate_next;
  logic signed [25:0] proportional;
  logic signed [25:0] increment;

  assign increment    = detector >>> ki_shift;
  assign proportional = detector >>> kp_shift;
  assign rate_next    = sat24(27'(rate) + 27'(increment));

  logic filter_clk;

  acq_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (freq_load | restart | (enable & stage_valid[2])),
    .scan_en   (scan_en),
    .clk_gated (filter_clk)
  );

  // The gate also opens on a restart, which clears the rate alone.
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      rate <= '0;
    end else if (freq_load) begin
      freq <= freq_init;
      rate <= '0;
    end else if (restart) begin
      rate <= '0;
    end else begin
      rate <= rate_next;
      freq <= sat24(27'($signed(freq)) + 27'(proportional) + 27'(rate_next));
    end
  end

endmodule
