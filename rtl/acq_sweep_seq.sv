// ============================================================================
// acq_sweep_seq.sv  Hypothesis sequencer, records and best pick
// ============================================================================

module acq_sweep_seq
  import acq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                cfg_start,
  input  logic                                cfg_abort,
  input  logic [COUNT_WIDTH-1:0]              cfg_count,
  input  logic [RATE_WIDTH-1:0]               cfg_step0,
  input  logic [RATE_WIDTH-1:0]               cfg_step_inc,
  input  logic [SET_WIDTH-1:0]                cfg_set0,
  input  logic [2:0]                          cfg_set_shift,
  input  logic [3:0]                          cfg_kp_shift,
  input  logic [3:0]                          cfg_ki_shift,

  input  logic                                captured,
  output logic                                replay_start,
  output logic                                replay_stop,

  output logic [LANES-1:0]                    lane_run,
  output logic                                lane_start,
  output logic [LANES-1:0][RATE_WIDTH-1:0]    lane_step,
  output logic [LANES-1:0][SET_WIDTH-1:0]     lane_set,
  output logic [3:0]                          lane_kp_shift,
  output logic [3:0]                          lane_ki_shift,
  input  logic [LANES-1:0]                    lane_done,
  input  logic [LANES-1:0][SCORE_WIDTH-1:0]   lane_metric,
  input  logic [LANES-1:0][SCORE_WIDTH-1:0]   lane_energy,

  output logic                                rec_lo_men,
  output logic                                rec_hi_men,
  output logic                                rec_wen,
  output logic                                rec_ren,
  output logic [MEM_ADDR_WIDTH-1:0]           rec_addr,
  output logic [REC_WIDTH-1:0]                rec_lo_din,
  output logic [REC_WIDTH-1:0]                rec_hi_din,
  input  logic [REC_WIDTH-1:0]                rec_lo_rdata,
  input  logic [REC_WIDTH-1:0]                rec_hi_rdata,

  input  logic                                reg_req,
  input  logic                                reg_write,
  input  logic                                reg_high,
  input  logic [MEM_ADDR_WIDTH-1:0]           reg_addr,
  input  logic [REC_WIDTH-1:0]                reg_wdata,

  output logic                                busy,
  output logic                                done,
  output logic [HYP_WIDTH-1:0]                replay_count,
  output logic                                seed_valid,
  output logic [HYP_WIDTH-1:0]                seed_index,
  output logic [SET_WIDTH-1:0]                seed_set,
  output logic [RATE_WIDTH-1:0]               seed_step,
  output logic [SCORE_WIDTH-1:0]              seed_score
);

  // --------------------------------------------------------------------------
  // Sequencer states
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE    = 4'd0,
    S_INIT    = 4'd1,
    S_CAPTURE = 4'd2,
    S_SETUP   = 4'd3,
    S_START   = 4'd4,
    S_RUN     = 4'd5,
    S_WRITE   = 4'd6,
    S_PICK    = 4'd7,
    S_SEED    = 4'd8
  } seq_state_t;

  seq_state_t state;

  logic start_accept;

  assign start_accept = cfg_start & ~cfg_abort & (state == S_IDLE);

  // --------------------------------------------------------------------------
  // Configuration held for the sweep
  // --------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] count_held;
  logic [RATE_WIDTH-1:0]  step0_held;
  logic [RATE_WIDTH-1:0]  step_inc_held;
  logic [SET_WIDTH-1:0]   set0_held;
  logic [2:0]             set_shift_held;
  logic                   config_clk;

  acq_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start_accept),
    .scan_en   (scan_en),
    .clk_gated (config_clk)
  );

  // Counts above the record depth are cut to it, so that no hypothesis
  // index wraps onto a record of the same sweep.
  always_ff @(posedge config_clk) begin
    count_held     <= (cfg_count > COUNT_WIDTH'(MAX_HYPOTHESES)) ? COUNT_WIDTH'(MAX_HYPOTHESES) : cfg_count;
    step0_held     <= cfg_step0;
    step_inc_held  <= cfg_step_inc;
    set0_held      <= cfg_set0;
    set_shift_held <= cfg_set_shift;
    lane_kp_shift  <= cfg_kp_shift;
    lane_ki_shift  <= cfg_ki_shift;
  end

  // --------------------------------------------------------------------------
  // Coefficient set of a hypothesis
  // --------------------------------------------------------------------------

  function automatic logic [SET_WIDTH-1:0] hyp_set(
    input logic [SET_WIDTH-1:0]   set0,
    input logic [2:0]             shift,
    input logic [COUNT_WIDTH-1:0] hyp
  );
    logic [COUNT_WIDTH:0] sum;
    sum = (COUNT_WIDTH+1)'(set0) + (COUNT_WIDTH+1)'(hyp >> shift);
    if (sum > (COUNT_WIDTH+1)'(2**SET_WIDTH - 1)) begin
      return {SET_WIDTH{1'b1}};
    end
    return sum[SET_WIDTH-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Hypothesis stepping
  // --------------------------------------------------------------------------

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [COUNT_WIDTH-1:0] hyp_base;
  logic [COUNT_WIDTH-1:0] hyp_next;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_finished;
  logic [LANE_BITS-1:0]   write_lane;
  logic                   write_last;
  logic                   lanes_drained;
  logic [RATE_WIDTH-1:0]  step_stride;
  logic                   replay_end;
  logic                   pick_enter;

  assign hyp_next      = hyp_base + COUNT_WIDTH'(LANES);
  assign write_last    = (write_lane == LANE_BITS'(LANES - 1));
  assign lanes_drained = &(lane_finished | lane_done | ~lane_active);
  assign step_stride   = RATE_WIDTH'(LANES) * step_inc_held;

  assign replay_end = (state == S_WRITE) & write_last;
  assign pick_enter = replay_end & (hyp_next >= count_held);

  // --------------------------------------------------------------------------
  // Best pick pipeline
  // --------------------------------------------------------------------------

  localparam int LOG_WIDTH  = 13;
  localparam int PICK_WIDTH = 16;

  localparam logic signed [PICK_WIDTH-1:0] PICK_FLOOR = {1'b1, {(PICK_WIDTH-1){1'b0}}};

  logic [COUNT_WIDTH-1:0]       pick_issue;
  logic                         pick_issuing;
  logic                         pick_read;
  logic                         pick_macro;
  logic                         pick_data;
  logic                         pick_logged;
  logic                         pick_scored;
  logic                         log_positive;
  logic [LOG_WIDTH-1:0]         log_metric;
  logic [LOG_WIDTH-1:0]         log_energy;
  logic signed [PICK_WIDTH-1:0] pick_score;
  logic [COUNT_WIDTH-1:0]       pick_index;
  logic [RATE_WIDTH-1:0]        pick_step;
  logic                         pick_last;
  logic                         best_valid;
  logic signed [PICK_WIDTH-1:0] best_score;
  logic                         best_better;

  assign pick_issuing = (state == S_PICK) & (pick_issue < count_held);
  assign pick_last    = pick_scored & (pick_index == count_held - 1'b1);
  assign best_better  = ~best_valid | (pick_score > best_score);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      busy          <= 1'b0;
      done          <= 1'b0;
      replay_start  <= 1'b0;
      replay_stop   <= 1'b0;
      lane_run      <= '0;
      lane_start    <= 1'b0;
      lane_active   <= '0;
      lane_finished <= '0;
      write_lane    <= '0;
      seed_valid    <= 1'b0;
    end else begin
      replay_start <= 1'b0;
      replay_stop  <= 1'b0;
      lane_start   <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start_accept) begin
            state        <= S_INIT;
            busy         <= 1'b1;
            done         <= 1'b0;
            seed_valid   <= 1'b0;
          end
        end

        S_INIT: begin
          if (count_held == '0) begin
            state <= S_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end else begin
            state <= S_CAPTURE;
          end
        end

        S_CAPTURE: begin
          if (captured) begin
            state <= S_SETUP;
          end
        end

        S_SETUP: begin
          for (int lane = 0; lane < LANES; lane++) begin
            lane_active[lane] <= (hyp_base + COUNT_WIDTH'(lane)) < count_held;
            lane_run[lane]    <= (hyp_base + COUNT_WIDTH'(lane)) < count_held;
          end
          state <= S_START;
        end

        S_START: begin
          lane_start    <= 1'b1;
          replay_start  <= 1'b1;
          lane_finished <= '0;
          state         <= S_RUN;
        end

        S_RUN: begin
          lane_finished <= lane_finished | lane_done;
          if (lanes_drained) begin
            state      <= S_WRITE;
            write_lane <= '0;
          end
        end

        S_WRITE: begin
          write_lane <= write_lane + 1'b1;
          if (write_last) begin
            if (hyp_next >= count_held) begin
              state    <= S_PICK;
              lane_run <= '0;
            end else begin
              state <= S_SETUP;
            end
          end
        end

        S_PICK: begin
          if (pick_last) begin
            state <= S_SEED;
          end
        end

        S_SEED: begin
          state      <= S_IDLE;
          busy       <= 1'b0;
          done       <= 1'b1;
          seed_valid <= 1'b1;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // Abort from any state
      if (cfg_abort) begin
        state       <= S_IDLE;
        busy        <= 1'b0;
        done        <= 1'b0;
        seed_valid  <= 1'b0;
        lane_run    <= '0;
        lane_start  <= 1'b0;
        replay_stop <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay and read counters
  // --------------------------------------------------------------------------

  logic issue_clk;

  // The replay count reaches a port in every cycle from reset on. Behind a
  // gate that is closed through the reset, a simulation that starts with the
  // reset already low never resets it, so it stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_count <= '0;
      hyp_base     <= '0;
    end else if (start_accept) begin
      replay_count <= '0;
      hyp_base     <= '0;
    end else if (replay_end) begin
      replay_count <= replay_count + 1'b1;
      hyp_base     <= hyp_next;
    end
  end

  acq_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (pick_enter | pick_issuing),
    .scan_en   (scan_en),
    .clk_gated (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_issue <= '0;
    end else if (pick_enter) begin
      pick_issue <= '0;
    end else begin
      pick_issue <= pick_issue + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane hypotheses
  // --------------------------------------------------------------------------

  logic step_enable;
  logic step_clk;

  assign step_enable = (state == S_INIT) | replay_end;

  acq_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_enable),
    .scan_en   (scan_en),
    .clk_gated (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (state == S_INIT) begin
        lane_step[lane] <= step0_held + RATE_WIDTH'(lane) * step_inc_held;
      end else begin
        lane_step[lane] <= lane_step[lane] + step_stride;
      end
    end
  end

  logic set_clk;

  acq_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (state == S_SETUP),
    .scan_en   (scan_en),
    .clk_gated (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_set[lane] <= hyp_set(set0_held, set_shift_held, hyp_base + COUNT_WIDTH'(lane));
    end
  end

  // --------------------------------------------------------------------------
  // Record port
  // --------------------------------------------------------------------------

  logic record_write;

  assign record_write = (state == S_WRITE) & lane_active[write_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_lo_men <= 1'b0;
      rec_hi_men <= 1'b0;
      rec_wen    <= 1'b0;
      rec_ren    <= 1'b0;
    end else begin
      rec_lo_men <= record_write | pick_issuing | (reg_req & ~reg_high);
      rec_hi_men <= record_write | pick_issuing | (reg_req & reg_high);
      rec_wen    <= record_write | (reg_req & reg_write);
      rec_ren    <= pick_issuing | (reg_req & ~reg_write);
    end
  end

  logic addr_clk;

  acq_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (record_write | pick_issuing | reg_req),
    .scan_en   (scan_en),
    .clk_gated (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (record_write) begin
      rec_addr <= hyp_base[MEM_ADDR_WIDTH-1:0] + MEM_ADDR_WIDTH'(write_lane);
    end else if (pick_issuing) begin
      rec_addr <= pick_issue[MEM_ADDR_WIDTH-1:0];
    end else begin
      rec_addr <= reg_addr;
    end
  end

  logic din_enable;
  logic din_clk;

  assign din_enable = record_write | (reg_req & ~pick_issuing);

  acq_clock_gate u_din_gate (
    .clk       (clk),
    .enable    (din_enable),
    .scan_en   (scan_en),
    .clk_gated (din_clk)
  );

  always_ff @(posedge din_clk) begin
    rec_lo_din <= record_write ? lane_metric[write_lane] : reg_wdata;
    rec_hi_din <= record_write ? lane_energy[write_lane] : reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Best pick
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_read   <= 1'b0;
      pick_macro  <= 1'b0;
      pick_data   <= 1'b0;
      pick_logged <= 1'b0;
      pick_scored <= 1'b0;
    end else begin
      pick_read   <= pick_issuing;
      pick_macro  <= pick_read & (state == S_PICK);
      pick_data   <= pick_macro & (state == S_PICK);
      pick_logged <= pick_data & (state == S_PICK);
      pick_scored <= pick_logged & (state == S_PICK);
    end
  end

  // Leading-one position with the eight bits after it as fraction, a
  // piecewise-linear log2. Zero gives the same value as one.
  function automatic logic [LOG_WIDTH-1:0] log2_approx(input logic [REC_WIDTH-1:0] value);
    logic [4:0]           top;
    logic [REC_WIDTH-1:0] aligned;
    top = '0;
    for (int bit_index = 1; bit_index < REC_WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        top = 5'(bit_index);
      end
    end
    aligned = value << (5'd31 - top);
    return {top, aligned[REC_WIDTH-2:REC_WIDTH-9]};
  endfunction

  logic log_clk;
  logic score_clk;
  logic index_clk;

  // Logarithms of M and E
  acq_clock_gate u_log_gate (
    .clk       (clk),
    .enable    (pick_data),
    .scan_en   (scan_en),
    .clk_gated (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_positive <= ~rec_lo_rdata[REC_WIDTH-1] & (|rec_lo_rdata);
    log_metric   <= log2_approx(rec_lo_rdata);
    log_energy   <= log2_approx(rec_hi_rdata);
  end

  // Score log2(M * M / E) in 1/256 steps, the floor for M <= 0
  acq_clock_gate u_score_gate (
    .clk       (clk),
    .enable    (pick_logged),
    .scan_en   (scan_en),
    .clk_gated (score_clk)
  );

  always_ff @(posedge score_clk) begin
    if (log_positive) begin
      pick_score <= $signed({2'b00, log_metric, 1'b0}) - $signed({3'b000, log_energy});
    end else begin
      pick_score <= PICK_FLOOR;
    end
  end

  // Index and rate word follow the scored records in order. They are read
  // only with pick_scored, so they take their start values once, as the
  // sweep starts, in place of every cycle outside the pick.
  acq_clock_gate u_index_gate (
    .clk       (clk),
    .enable    ((state == S_INIT) | pick_scored),
    .scan_en   (scan_en),
    .clk_gated (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (state != S_PICK) begin
      pick_index <= '0;
      pick_step  <= step0_held;
    end else begin
      pick_index <= pick_index + 1'b1;
      pick_step  <= pick_step + step_inc_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (state != S_PICK) begin
      best_valid <= 1'b0;
    end else if (pick_scored) begin
      best_valid <= 1'b1;
    end
  end

  // Strictly greater, so a tie keeps the lower index
  logic best_clk;

  acq_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (pick_scored & best_better),
    .scan_en   (scan_en),
    .clk_gated (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score <= pick_score;
    seed_index <= pick_index[HYP_WIDTH-1:0];
    seed_step  <= pick_step;
  end

  // --------------------------------------------------------------------------
  // Seed
  // --------------------------------------------------------------------------

  logic seed_clk;

  acq_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (state == S_SEED),
    .scan_en   (scan_en),
    .clk_gated (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_set   <= hyp_set(set0_held, set_shift_held, COUNT_WIDTH'(seed_index));
    seed_score <= {{(SCORE_WIDTH-PICK_WIDTH){best_score[PICK_WIDTH-1]}}, best_score};
  end

endmodule
