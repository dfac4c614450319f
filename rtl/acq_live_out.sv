// ============================================================================
// acq_live_out.sv  Output stage, lock detector and seed loading
// ============================================================================

module acq_live_out
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_ontime,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_strobe,

  input  logic [15:0] lock_threshold,
  input  logic [7:0]  lock_window,
  input  logic [7:0]  lock_hysteresis,
  output logic        live_lock,
  output logic [15:0] lock_metric,

  input  logic        step_write,
  input  logic [31:0] step_wdata,
  input  logic        set_write,
  input  logic [5:0]  set_wdata,
  input  logic        seed_load,
  input  logic [31:0] seed_step,
  input  logic [5:0]  seed_set,
  output logic [31:0] live_step,
  output logic [5:0]  live_set,
  output logic        seed_pending,
  output logic        integrator_clear
);

  localparam int WINDOW_MAX = 12;

  // --------------------------------------------------------------------------
  // East register and output register
  // --------------------------------------------------------------------------

  logic        east_valid;
  logic        east_strobe;
  logic [11:0] east_i;
  logic [11:0] east_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid  <= 1'b0;
      east_strobe <= 1'b0;
      out_valid   <= 1'b0;
      out_strobe  <= 1'b0;
    end else if (restart) begin
      east_valid  <= 1'b0;
      east_strobe <= 1'b0;
      out_valid   <= 1'b0;
      out_strobe  <= 1'b0;
    end else begin
      east_valid  <= in_valid;
      east_strobe <= in_valid & in_ontime;
      out_valid   <= east_valid;
      out_strobe  <= east_strobe;
    end
  end

  // The sample registers load only with a valid sample, so that the ports
  // read 0 from reset until the first output sample and never show the
  // unloaded registers ahead of them.
  logic east_clk;
  logic out_clk;

  acq_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (east_clk)
  );

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_i <= '0;
      east_q <= '0;
    end else begin
      east_i <= in_i;
      east_q <= in_q;
    end
  end

  acq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (east_valid),
    .scan_en   (scan_en),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= east_i;
      out_q <= east_q;
    end
  end

  // --------------------------------------------------------------------------
  // Lock detector
  // --------------------------------------------------------------------------

  logic        [12:0] mid_level;
  logic        [12:0] level;
  logic signed [13:0] symbol_metric;
  logic               symbol_valid;
  logic        [3:0]  window;
  logic signed [26:0] metric_sum;
  logic signed [26:0] metric_sum_next;
  logic        [12:0] symbol_count;
  logic               block_done;
  logic signed [26:0] block_sum;
  logic signed [26:0] block_mean;
  logic signed [16:0] lock_floor;
  logic signed [16:0] lock_level;

  function automatic logic [11:0] magnitude(input logic [11:0] value);
    return value[11] ? 12'(-value) : value;
  endfunction

  assign level           = 13'(magnitude(in_i)) + 13'(magnitude(in_q));
  assign window          = (lock_window > 8'(WINDOW_MAX)) ? 4'(WINDOW_MAX) : lock_window[3:0];
  assign metric_sum_next = metric_sum + 27'(symbol_metric);
  assign block_mean      = block_sum >>> window;

  // A held lock is judged against the threshold less the hysteresis, in 17
  // bits so that the lower level never wraps.
  assign lock_floor = 17'($signed(lock_threshold)) - $signed({9'd0, lock_hysteresis});
  assign lock_level = live_lock ? lock_floor : 17'($signed(lock_threshold));

  logic block_end;

  assign block_end = symbol_valid & (symbol_count == (13'd1 << window) - 13'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_metric <= '0;
      symbol_valid  <= 1'b0;
      block_done    <= 1'b0;
      live_lock     <= 1'b0;
    end else if (restart) begin
      symbol_valid <= 1'b0;
      block_done   <= 1'b0;
      live_lock    <= 1'b0;
    end else begin
      symbol_valid  <= in_valid & in_ontime;
      symbol_metric <= $signed({1'b0, level}) - $signed({1'b0, mid_level});
      block_done    <= block_end;
      if (block_done) begin
        live_lock <= (block_mean >= 27'(lock_level));
      end
    end
  end

  logic mid_clk;
  logic sum_clk;
  logic block_clk;
  logic metric_clk;

  acq_clock_gate u_mid_gate (
    .clk       (clk),
    .enable    (restart | (in_valid & ~in_ontime)),
    .scan_en   (scan_en),
    .clk_gated (mid_clk)
  );

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_level <= '0;
    end else if (restart) begin
      mid_level <= '0;
    end else begin
      mid_level <= level;
    end
  end

  // Symbol sum and count
  acq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (restart | symbol_valid),
    .scan_en   (scan_en),
    .clk_gated (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_sum   <= '0;
      symbol_count <= '0;
    end else if (restart || block_end) begin
      metric_sum   <= '0;
      symbol_count <= '0;
    end else begin
      metric_sum   <= metric_sum_next;
      symbol_count <= symbol_count + 13'd1;
    end
  end

  // Block sum and lock metric
  acq_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (~restart & block_end),
    .scan_en   (scan_en),
    .clk_gated (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum <= '0;
    end else begin
      block_sum <= metric_sum_next;
    end
  end

  acq_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (~restart & block_done),
    .scan_en   (scan_en),
    .clk_gated (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_metric <= '0;
    end else if (block_mean > 27'sd32767) begin
      lock_metric <= 16'h7fff;
    end else if (block_mean < -27'sd32768) begin
      lock_metric <= 16'h8000;
    end else begin
      lock_metric <= block_mean[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Rate word, coefficient set and seed
  // --------------------------------------------------------------------------

  logic [31:0] pending_step;
  logic [5:0]  pending_set;
  logic        seed_apply;
  logic [31:0] written_step;
  logic [31:0] seeded_step;

  assign written_step = (step_wdata < STEP_ONE) ? STEP_ONE : step_wdata;
  assign seeded_step  = (seed_step < STEP_ONE) ? STEP_ONE : seed_step;

  // While the live path is stopped no strobe comes, so the seed loads at once.
  assign seed_apply = seed_pending & (restart | (out_valid & out_strobe));

  // The rate word stays on the free clock. Its reset value is not zero, and
  // a simulation that starts with the reset already low applies it only at
  // a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_step        <= STEP_ONE;
      live_set         <= '0;
      seed_pending     <= 1'b0;
      integrator_clear <= 1'b0;
    end else begin
      integrator_clear <= seed_apply;
      if (seed_load) begin
        seed_pending <= 1'b1;
      end else if (seed_apply) begin
        seed_pending <= 1'b0;
      end

      if (seed_apply) begin
        live_step <= pending_step;
        live_set  <= pending_set;
      end else begin
        if (step_write) begin
          live_step <= written_step;
        end
        if (set_write) begin
          live_set <= set_wdata;
        end
      end
    end
  end

  logic pending_clk;

  acq_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (seed_load),
    .scan_en   (scan_en),
    .clk_gated (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step <= STEP_ONE;
      pending_set  <= '0;
    end else begin
      pending_step <= seeded_step;
      pending_set  <= seed_set;
    end
  end

endmodule
