// ============================================================================
// acq_derotator.sv  Carrier NCO and complex derotator
// ============================================================================

module acq_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_ontime,

  input  logic [23:0] freq,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_ontime
);

  // --------------------------------------------------------------------------
  // Quarter-wave sine table
  // --------------------------------------------------------------------------

  // Entry k is 16383 * sin(2 pi (k + 0.5) / 1024), so the other quadrants are
  // exact mirrors of it.
  localparam logic [14:0] QUARTER [256] = '{
    15'd   50, 15'd  151, 15'd  251, 15'd  352, 15'd  452, 15'd  553, 15'd  653, 15'd  754,
    15'd  854, 15'd  954, 15'd 1055, 15'd 1155, 15'd 1255, 15'd 1356, 15'd 1456, 15'd 1556,
    15'd 1656, 15'd 1756, 15'd 1856, 15'd 1956, 15'd 2055, 15'd 2155, 15'd 2255, 15'd 2354,
    15'd 2454, 15'd 2553, 15'd 2652, 15'd 2751, 15'd 2850, 15'd 2949, 15'd 3048, 15'd 3147,
    15'd 3245, 15'd 3344, 15'd 3442, 15'd 3540, 15'd 3639, 15'd 3737, 15'd 3834, 15'd 3932,
    15'd 4029, 15'd 4127, 15'd 4224, 15'd 4321, 15'd 4418, 15'd 4515, 15'd 4611, 15'd 4708,
    15'd 4804, 15'd 4900, 15'd 4996, 15'd 5091, 15'd 5187, 15'd 5282, 15'd 5377, 15'd 5472,
    15'd 5567, 15'd 5661, 15'd 5755, 15'd 5849, 15'd 5943, 15'd 6037, 15'd 6130, 15'd 6223,
    15'd 6316, 15'd 6409, 15'd 6501, 15'd 6593, 15'd 6685, 15'd 6777, 15'd 6868, 15'd 6959,
    15'd 7050, 15'd 7141, 15'd 7231, 15'd 7321, 15'd 7411, 15'd 7500, 15'd 7590, 15'd 7679,
    15'd 7767, 15'd 7856, 15'd 7944, 15'd 8031, 15'd 8119, 15'd 8206, 15'd 8293, 15'd 8379,
    15'd 8466, 15'd 8552, 15'd 8637, 15'd 8722, 15'd 8807, 15'd 8892, 15'd 8976, 15'd 9060,
    15'd 9144, 15'd 9227, 15'd 9310, 15'd 9392, 15'd 9475, 15'd 9556, 15'd 9638, 15'd 9719,
    15'd 9800, 15'd 9880, 15'd 9960, 15'd10040, 15'd10119, 15'd10198, 15'd10276, 15'd10354,
    15'd10432, 15'd10509, 15'd10586, 15'd10663, 15'd10739, 15'd10815, 15'd10890, 15'd10965,
    15'd11039, 15'd11113, 15'd11187, 15'd11260, 15'd11333, 15'd11405, 15'd11477, 15'd11549,
    15'd11620, 15'd11691, 15'd11761, 15'd11831, 15'd11900, 15'd11969, 15'd12037, 15'd12105,
    15'd12173, 15'd12240, 15'd12306, 15'd12372, 15'd12438, 15'd12503, 15'd12568, 15'd12632,
    15'd12696, 15'd12759, 15'd12822, 15'd12884, 15'd12946, 15'd13008, 15'd13069, 15'd13129,
    15'd13189, 15'd13248, 15'd13307, 15'd13365, 15'd13423, 15'd13481, 15'd13538, 15'd13594,
    15'd13650, 15'd13705, 15'd13760, 15'd13814, 15'd13868, 15'd13921, 15'd13974, 15'd14026,
    15'd14078, 15'd14129, 15'd14180, 15'd14230, 15'd14279, 15'd14328, 15'd14377, 15'd14425,
    15'd14472, 15'd14519, 15'd14565, 15'd14611, 15'd14656, 15'd14701, 15'd14745, 15'd14788,
    15'd14831, 15'd14874, 15'd14916, 15'd14957, 15'd14998, 15'd15038, 15'd15078, 15'd15117,
    15'd15155, 15'd15193, 15'd15230, 15'd15267, 15'd15303, 15'd15339, 15'd15374, 15'd15408,
    15'd15442, 15'd15475, 15'd15508, 15'd15540, 15'd15572, 15'd15603, 15'd15633, 15'd15663,
    15'd15692, 15'd15721, 15'd15749, 15'd15776, 15'd15803, 15'd15829, 15'd15855, 15'd15880,
    15'd15904, 15'd15928, 15'd15951, 15'd15974, 15'd15996, 15'd16017, 15'd16038, 15'd16058,
    15'd16078, 15'd16097, 15'd16115, 15'd16133, 15'd16150, 15'd16167, 15'd16183, 15'd16198,
    15'd16213, 15'd16227, 15'd16241, 15'd16254, 15'd16266, 15'd16278, 15'd16289, 15'd16299,
    15'd16309, 15'd16318, 15'd16327, 15'd16335, 15'd16342, 15'd16349, 15'd16355, 15'd16361,
    15'd16366, 15'd16370, 15'd16374, 15'd16377, 15'd16379, 15'd16381, 15'd16382, 15'd16383
  };

  function automatic logic signed [15:0] sine(input logic [9:0] index);
    logic [14:0] magnitude;
    magnitude = index[8] ? QUARTER[~index[7:0]] : QUARTER[index[7:0]];
    return index[9] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  function automatic logic signed [11:0] round12(input logic signed [28:0] value);
    logic signed [29:0] rounded;
    logic signed [15:0] scaled;
    rounded = 30'(value) + 30'sd8192;
    scaled  = 16'(rounded >>> 14);
    if (scaled > 16'sd2047) begin
      return 12'sh7ff;
    end else if (scaled < -16'sd2048) begin
      return 12'sh800;
    end
    return scaled[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Carrier phase
  // --------------------------------------------------------------------------

  logic        [23:0] phase;
  logic               lookup_cosine;
  logic        [9:0]  lookup_index;
  logic signed [15:0] lookup_value;
  logic signed [15:0] sine_value;
  logic signed [15:0] cosine_value;

  logic phase_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_cosine <= 1'b0;
    end else begin
      lookup_cosine <= ~lookup_cosine;
    end
  end

  acq_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (restart | in_valid),
    .scan_en   (scan_en),
    .clk_gated (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else begin
      phase <= phase + freq;
    end
  end

  // One table serves sine and cosine in alternate cycles. A new phase reaches
  // both registers within two cycles of the advance, before the next
  // interpolant, while the cycle after the advance still sees the old values.
  assign lookup_index = phase[23:14] + (lookup_cosine ? 10'd256 : 10'd0);
  assign lookup_value = sine(lookup_index);

  logic cosine_clk;
  logic sine_clk;

  acq_clock_gate u_cosine_gate (
    .clk       (clk),
    .enable    (lookup_cosine),
    .scan_en   (scan_en),
    .clk_gated (cosine_clk)
  );

  always_ff @(posedge cosine_clk) begin
    cosine_value <= lookup_value;
  end

  acq_clock_gate u_sine_gate (
    .clk       (clk),
    .enable    (~lookup_cosine),
    .scan_en   (scan_en),
    .clk_gated (sine_clk)
  );

  always_ff @(posedge sine_clk) begin
    sine_value <= lookup_value;
  end

  // --------------------------------------------------------------------------
  // Complex multiply
  // --------------------------------------------------------------------------

  // Two multipliers form the I products in the sample's cycle and the Q
  // products in the next one.
  logic        [2:0]  stage_valid;
  logic        [2:0]  stage_ontime;
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [27:0] product_a;
  logic signed [27:0] product_b;
  logic signed [28:0] combined;
  logic signed [11:0] rounded;
  logic signed [11:0] held_out_i;

  assign operand_a = stage_valid[0] ? held_q : $signed(in_i);
  assign operand_b = stage_valid[0] ? held_i : $signed(in_q);
  assign combined  = stage_valid[1] ? 29'(product_a) - 29'(product_b)
                                    : 29'(product_a) + 29'(product_b);
  assign rounded   = round12(combined);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_ontime <= {stage_ontime[1:0], in_ontime};
    product_a    <= operand_a * cosine_value;
    product_b    <= operand_b * sine_value;
  end

  logic held_clk;
  logic held_out_clk;
  logic out_clk;

  acq_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_i <= in_i;
    held_q <= in_q;
  end

  acq_clock_gate u_held_out_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .clk_gated (held_out_clk)
  );

  always_ff @(posedge held_out_clk) begin
    held_out_i <= rounded;
  end

  acq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_i <= held_out_i;
    out_q <= rounded;
  end

  assign out_valid  = stage_valid[2];
  assign out_ontime = stage_ontime[2];

endmodule
