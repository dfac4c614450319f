// ============================================================================
// acq_rail.sv  Switched rail sequence, isolation and clamps
// ============================================================================

module acq_rail
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_raw,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        rail_pwr_good,
  input  logic        pd_req,
  input  logic        bist_busy,

  output logic        sw_clk,
  output logic        sw_rst_n,
  output logic        domain_ready,
  output logic [2:0]  state_code,
  output logic        pwr_good_sync,
  output logic        off_ok,
  output logic        rail_off_ok,

  // Partition outputs, raw
  input  logic        cfg_busy_raw,
  input  logic        cfg_done_raw,
  input  logic [7:0]  cfg_replay_raw,
  input  logic        seed_valid_raw,
  input  logic [7:0]  seed_index_raw,
  input  logic [5:0]  seed_set_raw,
  input  logic [31:0] seed_step_raw,
  input  logic [31:0] seed_score_raw,
  input  logic        reg_ack_raw,
  input  logic [63:0] reg_rdata_raw,
  input  logic [7:0]  bist_fail_raw,
  input  logic [3:0]  scan_out_raw,

  // Partition outputs, clamped
  output logic        cfg_busy,
  output logic        cfg_done,
  output logic [7:0]  cfg_replay,
  output logic        seed_valid,
  output logic [7:0]  seed_index,
  output logic [5:0]  seed_set,
  output logic [31:0] seed_step,
  output logic [31:0] seed_score,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic [7:0]  bist_fail,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Power good
  // ==========================================================================

  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) u_pwr_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rail_pwr_good),
    .q     (pwr_good_sync)
  );

  // ==========================================================================
  // Rail state machine
  // ==========================================================================

  rail_state_t state;
  logic        iso_open_q;
  logic        sw_rst_n_q;
  logic        clock_run_q;
  logic        via_request;
  logic        off_ok_next;
  logic [6:0]  hold_count;
  logic        hold_done;

  assign hold_done   = (hold_count == 7'(RAIL_HOLD_CYCLES));
  assign off_ok_next = (state == RAIL_OFF) & via_request & pd_req & pwr_good_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= RAIL_OFF;
      iso_open_q   <= 1'b0;
      sw_rst_n_q   <= 1'b0;
      clock_run_q  <= 1'b0;
      domain_ready <= 1'b0;
      via_request  <= 1'b0;
    end else if (!pwr_good_sync) begin
      state        <= RAIL_OFF;
      iso_open_q   <= 1'b0;
      sw_rst_n_q   <= 1'b0;
      clock_run_q  <= 1'b0;
      domain_ready <= 1'b0;
      via_request  <= 1'b0;
    end else begin
      case (state)
        // A domain that went down during BIST stays down until the run ends,
        // because the run would reach its macros with no idle cycle around
        // their BIST enable.
        // The switched clock starts one cycle ahead of the reset's release,
        // so that the partition's first clock edge still sees its reset.
        RAIL_OFF: begin
          if (!pd_req && hold_done && !off_ok && !bist_busy) begin
            clock_run_q <= 1'b1;
            via_request <= 1'b0;
            state       <= RAIL_WAKE;
          end
        end

        RAIL_WAKE: begin
          sw_rst_n_q   <= 1'b1;
          iso_open_q   <= 1'b1;
          domain_ready <= 1'b1;
          state        <= RAIL_ON;
        end

        RAIL_ON: begin
          if (pd_req) begin
            iso_open_q   <= 1'b0;
            domain_ready <= 1'b0;
            state        <= RAIL_ISO;
          end
        end

        RAIL_ISO: begin
          sw_rst_n_q  <= 1'b0;
          clock_run_q <= 1'b0;
          state       <= RAIL_DOWN;
        end

        RAIL_DOWN: begin
          via_request <= 1'b1;
          state       <= RAIL_OFF;
        end

        default: begin
          state <= RAIL_OFF;
        end
      endcase
    end
  end

  assign state_code = state;

  // --------------------------------------------------------------------------
  // Off handshake and hold
  // --------------------------------------------------------------------------

  // The hold restarts as off_ok falls, in the same edge, so that the domain
  // stays isolated while the chip may still be cutting the rail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_ok     <= 1'b0;
      hold_count <= '0;
    end else begin
      off_ok <= off_ok_next;
      if (off_ok && !off_ok_next) begin
        hold_count <= '0;
      end else if (!hold_done) begin
        hold_count <= hold_count + 7'd1;
      end
    end
  end

  assign rail_off_ok = off_ok & ~test_mode;

  // ==========================================================================
  // Switched clock and reset
  // ==========================================================================

  acq_clock_gate u_sw_clock_gate (
    .clk       (clk),
    .enable    (clock_run_q | test_mode),
    .scan_en   (scan_en),
    .clk_gated (sw_clk)
  );

  // In test mode the partition's reset follows the reset pin alone, so that
  // shifting the rail flops never clears the partition's chains.
  assign sw_rst_n = test_mode ? rst_n_raw : sw_rst_n_q;

  // ==========================================================================
  // Clamps
  // ==========================================================================

  logic iso_open;

  assign iso_open = iso_open_q | test_mode;

  acq_clamp #(.WIDTH(1))  u_clamp_cfg_busy   (.iso_open(iso_open), .in(cfg_busy_raw),   .out(cfg_busy));
  acq_clamp #(.WIDTH(1))  u_clamp_cfg_done   (.iso_open(iso_open), .in(cfg_done_raw),   .out(cfg_done));
  acq_clamp #(.WIDTH(8))  u_clamp_cfg_replay (.iso_open(iso_open), .in(cfg_replay_raw), .out(cfg_replay));
  acq_clamp #(.WIDTH(1))  u_clamp_seed_valid (.iso_open(iso_open), .in(seed_valid_raw), .out(seed_valid));
  acq_clamp #(.WIDTH(8))  u_clamp_seed_index (.iso_open(iso_open), .in(seed_index_raw), .out(seed_index));
  acq_clamp #(.WIDTH(6))  u_clamp_seed_set   (.iso_open(iso_open), .in(seed_set_raw),   .out(seed_set));
  acq_clamp #(.WIDTH(32)) u_clamp_seed_step  (.iso_open(iso_open), .in(seed_step_raw),  .out(seed_step));
  acq_clamp #(.WIDTH(32)) u_clamp_seed_score (.iso_open(iso_open), .in(seed_score_raw), .out(seed_score));
  acq_clamp #(.WIDTH(1))  u_clamp_reg_ack    (.iso_open(iso_open), .in(reg_ack_raw),    .out(reg_ack));
  acq_clamp #(.WIDTH(64)) u_clamp_reg_rdata  (.iso_open(iso_open), .in(reg_rdata_raw),  .out(reg_rdata));
  acq_clamp #(.WIDTH(8))  u_clamp_bist_fail  (.iso_open(iso_open), .in(bist_fail_raw),  .out(bist_fail));
  acq_clamp #(.WIDTH(4))  u_clamp_scan_out   (.iso_open(iso_open), .in(scan_out_raw),   .out(scan_out));

endmodule
