// ============================================================================
// acq_farrow.sv  Four-tap cubic Farrow interpolator
// ============================================================================

module acq_farrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  input  logic        mu_valid,
  input  logic [15:0] mu,
  input  logic        mu_ontime,

  input  logic [5:0]  coef_set,
  input  logic        coef_renew,
  output logic        coef_men,
  output logic        coef_ren,
  output logic [7:0]  coef_addr,
  input  logic [63:0] coef_rdata,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_ontime
);

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] round12(input logic signed [29:0] value);
    logic signed [30:0] rounded;
    logic signed [16:0] scaled;
    rounded = 31'(value) + 31'sd8192;
    scaled  = 17'(rounded >>> 14);
    if (scaled > 17'sd2047) begin
      return 12'sh7ff;
    end else if (scaled < -17'sd2048) begin
      return 12'sh800;
    end
    return scaled[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Sample history
  // --------------------------------------------------------------------------

  // Q keeps one sample more than I, because its products are formed in the
  // cycle after the closing sample has shifted in.
  logic        history_clk;
  logic [11:0] history_i [3];
  logic [11:0] history_q [4];

  acq_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_i[0] <= history_i[1];
    history_i[1] <= history_i[2];
    history_i[2] <= in_i;
    history_q[0] <= history_q[1];
    history_q[1] <= history_q[2];
    history_q[2] <= history_q[3];
    history_q[3] <= in_q;
  end

  // --------------------------------------------------------------------------
  // Coefficient refill
  // --------------------------------------------------------------------------

  // A refill starts in the cycle after a sample. The interpolant whose mu that
  // sample sets still uses the old words, and the earliest next one finds all
  // four new words, because samples are at least four cycles apart.
  logic       cache_valid;
  logic [5:0] cached_set;
  logic       fill_active;
  logic [1:0] fill_order;
  logic       fill_start;
  logic [1:0] load_valid;
  logic [1:0] load_order [2];

  assign fill_start = in_valid & (~cache_valid | (coef_set != cached_set) | coef_renew);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cached_set  <= '0;
      fill_active <= 1'b0;
      fill_order  <= '0;
      load_valid  <= '0;
      load_order  <= '{default: '0};
    end else if (restart) begin
      cache_valid <= 1'b0;
      fill_active <= 1'b0;
      load_valid  <= '0;
    end else begin
      if (fill_start) begin
        cache_valid <= 1'b1;
        cached_set  <= coef_set;
        fill_active <= 1'b1;
        fill_order  <= 2'd3;
      end else if (fill_active) begin
        fill_order <= fill_order - 2'd1;
        if (fill_order == 2'd0) begin
          fill_active <= 1'b0;
        end
      end

      load_valid    <= {load_valid[0], fill_active};
      load_order[0] <= fill_order;
      load_order[1] <= load_order[0];
    end
  end

  assign coef_men  = fill_active;
  assign coef_ren  = fill_active;
  assign coef_addr = {cached_set, fill_order};

  // Coefficient cache
  logic [63:0] cache [4];

  for (genvar order = 0; order < 4; order++) begin : g_cache
    logic        word_clk;
    logic [63:0] word;

    acq_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load_valid[1] && (load_order[1] == 2'(order))),
      .scan_en   (scan_en),
      .clk_gated (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= coef_rdata;
    end

    assign cache[order] = word;
  end

  // --------------------------------------------------------------------------
  // Tap polynomials
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] coef_of(input logic [63:0] word, input int tap);
    return word[16*tap +: 16];
  endfunction

  function automatic logic signed [15:0] horner_step(input logic signed [15:0] value,
                                                     input logic        [15:0] frac,
                                                     input logic signed [15:0] addend);
    logic signed [32:0] product;
    product = value * $signed({1'b0, frac});
    return sat16(18'(product >>> 16) + 18'(addend));
  endfunction

  // One multiplier per tap runs the three Horner steps in three cycles. The
  // last result stays in tap_weight until the closing sample has used it.
  logic        [1:0]  horner_valid;
  logic        [15:0] horner_mu;
  logic               weight_ontime;
  logic signed [15:0] tap_weight [4];
  logic signed [15:0] horner_value [4];
  logic signed [15:0] horner_addend [4];
  logic        [15:0] horner_frac;
  logic               horner_busy;

  assign horner_busy = mu_valid | (|horner_valid);
  assign horner_frac = mu_valid ? mu : horner_mu;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      if (mu_valid) begin
        horner_value[tap]  = coef_of(cache[3], tap);
        horner_addend[tap] = coef_of(cache[2], tap);
      end else begin
        horner_value[tap]  = tap_weight[tap];
        horner_addend[tap] = horner_valid[0] ? coef_of(cache[1], tap) : coef_of(cache[0], tap);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_valid <= '0;
    end else if (restart) begin
      horner_valid <= '0;
    end else begin
      horner_valid <= {horner_valid[0], mu_valid};
    end
  end

  logic operand_clk;
  logic weight_clk;

  acq_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (mu_valid),
    .scan_en   (scan_en),
    .clk_gated (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    horner_mu     <= mu;
    weight_ontime <= mu_ontime;
  end

  acq_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (horner_busy),
    .scan_en   (scan_en),
    .clk_gated (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_weight[tap] <= horner_step(horner_value[tap], horner_frac, horner_addend[tap]);
    end
  end

  // --------------------------------------------------------------------------
  // Window products and sums
  // --------------------------------------------------------------------------

  // I products are formed in the closing sample's cycle, Q products one cycle
  // later on the same four multipliers.
  logic               armed;
  logic               emit;
  logic        [3:0]  stage_valid;
  logic        [3:0]  stage_ontime;
  logic signed [11:0] operand [4];
  logic signed [27:0] product [4];
  logic signed [29:0] total;
  logic signed [11:0] rounded;

  assign emit = in_valid & armed;

  always_comb begin
    if (stage_valid[0]) begin
      for (int tap = 0; tap < 4; tap++) begin
        operand[tap] = history_q[tap];
      end
    end else begin
      operand[0] = history_i[0];
      operand[1] = history_i[1];
      operand[2] = history_i[2];
      operand[3] = in_i;
    end
  end

  assign rounded = round12(total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      stage_valid <= '0;
    end else if (restart) begin
      armed       <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (mu_valid) begin
        armed <= 1'b1;
      end else if (in_valid) begin
        armed <= 1'b0;
      end
      stage_valid <= {stage_valid[2:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    stage_ontime <= {stage_ontime[2:0], weight_ontime};
    for (int tap = 0; tap < 4; tap++) begin
      product[tap] <= operand[tap] * tap_weight[tap];
    end
    total <= 30'(product[0]) + 30'(product[1]) + 30'(product[2]) + 30'(product[3]);
  end

  // Output registers
  logic out_i_clk;
  logic out_q_clk;

  acq_clock_gate u_out_i_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .clk_gated (out_i_clk)
  );

  always_ff @(posedge out_i_clk) begin
    out_i <= rounded;
  end

  acq_clock_gate u_out_q_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .clk_gated (out_q_clk)
  );

  always_ff @(posedge out_q_clk) begin
    out_q <= rounded;
  end

  assign out_valid  = stage_valid[3];
  assign out_ontime = stage_ontime[3];

endmodule
