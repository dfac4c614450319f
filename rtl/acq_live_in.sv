// ============================================================================
// acq_live_in.sv  Input register, overrun check and capture tap
// ============================================================================

module acq_live_in
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,

  input  logic        live_en,
  output logic        live_restart,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        overrun,

  input  logic        cap_request,
  input  logic        cap_abort,
  output logic        cap_busy,
  output logic        cap_done,
  output logic        cap_start,
  output logic        cap_valid,
  output logic [11:0] cap_i,
  output logic [11:0] cap_q
);

  // --------------------------------------------------------------------------
  // Input register and spacing check
  // --------------------------------------------------------------------------

  logic       port_valid;
  logic [1:0] spacing;
  logic       accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // spacing counts cycles since the last accepted sample, up to 3
  assign accept = port_valid & (spacing == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing      <= 2'd3;
      overrun      <= 1'b0;
      live_restart <= 1'b1;
    end else begin
      if (accept) begin
        spacing <= 2'd0;
      end else if (spacing != 2'd3) begin
        spacing <= spacing + 2'd1;
      end
      overrun      <= port_valid & ~accept;
      live_restart <= ~live_en;
    end
  end

  assign sample_valid = accept & ~live_restart;

  // --------------------------------------------------------------------------
  // Capture tap
  // --------------------------------------------------------------------------

  logic [11:0] captured;
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy  <= 1'b0;
      cap_done  <= 1'b0;
      cap_start <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      cap_start <= cap_request & ~cap_abort;
      cap_done  <= 1'b0;
      cap_valid <= cap_busy & accept & ~cap_abort;
      if (cap_abort) begin
        cap_busy <= 1'b0;
      end else if (cap_request) begin
        cap_busy <= 1'b1;
      end else if (cap_busy && accept) begin
        if (captured == 12'(CAPTURE_SAMPLES - 1)) begin
          cap_busy <= 1'b0;
          cap_done <= 1'b1;
        end
      end
    end
  end

  acq_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (~cap_abort & (cap_request | (cap_busy & accept))),
    .scan_en   (scan_en),
    .clk_gated (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else if (cap_request) begin
      captured <= '0;
    end else begin
      captured <= captured + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    cap_i <= sample_i;
    cap_q <= sample_q;
  end

endmodule
