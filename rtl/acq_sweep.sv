// ============================================================================
// acq_sweep.sv  Switched sweep partition
// ============================================================================

module acq_sweep
  import acq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         cap_valid,
  input  logic [SAMPLE_WIDTH-1:0]      cap_i,
  input  logic [SAMPLE_WIDTH-1:0]      cap_q,
  input  logic                         cap_start,

  input  logic                         cfg_start,
  input  logic                         cfg_abort,
  input  logic [COUNT_WIDTH-1:0]       cfg_count,
  input  logic [RATE_WIDTH-1:0]        cfg_step0,
  input  logic [RATE_WIDTH-1:0]        cfg_step_inc,
  input  logic [SET_WIDTH-1:0]         cfg_set0,
  input  logic [2:0]                   cfg_set_shift,
  input  logic [3:0]                   cfg_kp_shift,
  input  logic [3:0]                   cfg_ki_shift,
  output logic                         cfg_busy,
  output logic                         cfg_done,
  output logic [HYP_WIDTH-1:0]         cfg_replay,

  output logic                         seed_valid,
  output logic [HYP_WIDTH-1:0]         seed_index,
  output logic [SET_WIDTH-1:0]         seed_set,
  output logic [RATE_WIDTH-1:0]        seed_step,
  output logic [SCORE_WIDTH-1:0]       seed_score,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [MEM_INDEX_WIDTH-1:0]   reg_sel,
  input  logic [MEM_ADDR_WIDTH-1:0]    reg_addr,
  input  logic [COEF_WIDTH-1:0]        reg_wdata,
  output logic                         reg_ack,
  output logic [COEF_WIDTH-1:0]        reg_rdata,

  input  logic                         bist_en,
  input  logic                         bist_men,
  input  logic                         bist_wen,
  input  logic                         bist_ren,
  input  logic [MEM_ADDR_WIDTH-1:0]    bist_addr,
  input  logic                         bist_data,
  input  logic                         bist_cmp,
  output logic [SWEEP_MACROS-1:0]      bist_fail,

  input  logic [3:0]                   scan_in,
  input  logic                         scan_en,
  input  logic                         test_mode,
  output logic [3:0]                   scan_out
);

  localparam int INDEX_WIDTH = $clog2(CAPTURE_SAMPLES);
  localparam int BIT_SNAP    = mem_snap(0) - SWEEP_MEM_FIRST;
  localparam int BIT_REC_LO  = MEM_REC_LO - SWEEP_MEM_FIRST;
  localparam int BIT_REC_HI  = MEM_REC_HI - SWEEP_MEM_FIRST;

  // Chains are stitched after placement
  assign scan_out = '0;

  // scan_en and test_mode reach the clock gates and wrappers without a port
  // register, because such a register would be shifted along a chain.

  // --------------------------------------------------------------------------
  // Input port registers
  // --------------------------------------------------------------------------

  logic                       cap_valid_q;
  logic [SAMPLE_WIDTH-1:0]    cap_i_q;
  logic [SAMPLE_WIDTH-1:0]    cap_q_q;
  logic                       cap_start_q;
  logic                       cfg_start_q;
  logic                       cfg_abort_q;
  logic [COUNT_WIDTH-1:0]     cfg_count_q;
  logic [RATE_WIDTH-1:0]      cfg_step0_q;
  logic [RATE_WIDTH-1:0]      cfg_step_inc_q;
  logic [SET_WIDTH-1:0]       cfg_set0_q;
  logic [2:0]                 cfg_set_shift_q;
  logic [3:0]                 cfg_kp_shift_q;
  logic [3:0]                 cfg_ki_shift_q;
  logic                       reg_req_q;
  logic                       reg_write_q;
  logic [MEM_INDEX_WIDTH-1:0] reg_sel_q;
  logic [MEM_ADDR_WIDTH-1:0]  reg_addr_q;
  logic [COEF_WIDTH-1:0]      reg_wdata_q;
  logic                       bist_en_q;
  logic                       bist_men_q;
  logic                       bist_wen_q;
  logic                       bist_ren_q;
  logic [MEM_ADDR_WIDTH-1:0]  bist_addr_q;
  logic                       bist_data_q;
  logic                       bist_cmp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
      cap_start_q <= 1'b0;
      cfg_start_q <= 1'b0;
      cfg_abort_q <= 1'b0;
      reg_req_q   <= 1'b0;
      bist_en_q   <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_cmp_q  <= 1'b0;
    end else begin
      cap_valid_q <= cap_valid;
      cap_start_q <= cap_start;
      cfg_start_q <= cfg_start;
      cfg_abort_q <= cfg_abort;
      reg_req_q   <= reg_req;
      bist_en_q   <= bist_en;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_cmp_q  <= bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // These banks load only with their command at the port, because the logic
  // behind reads them only while that command is in its port register.
  logic sample_clk;
  logic config_clk;
  logic request_clk;

  acq_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (cap_valid),
    .scan_en   (scan_en),
    .clk_gated (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    cap_i_q <= cap_i;
    cap_q_q <= cap_q;
  end

  acq_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (cfg_start),
    .scan_en   (scan_en),
    .clk_gated (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_count_q     <= cfg_count;
    cfg_step0_q     <= cfg_step0;
    cfg_step_inc_q  <= cfg_step_inc;
    cfg_set0_q      <= cfg_set0;
    cfg_set_shift_q <= cfg_set_shift;
    cfg_kp_shift_q  <= cfg_kp_shift;
    cfg_ki_shift_q  <= cfg_ki_shift;
  end

  acq_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req),
    .scan_en   (scan_en),
    .clk_gated (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write_q <= reg_write;
    reg_sel_q   <= reg_sel;
    reg_addr_q  <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // --------------------------------------------------------------------------
  // Register access decode
  // --------------------------------------------------------------------------

  logic                       snapshot_capturing;
  logic                       snapshot_captured;
  logic                       snapshot_replaying;
  logic                       seq_busy;
  logic                       reg_refused;
  logic                       reg_snap_hit;
  logic                       reg_rec_hit;
  logic [LANES-1:0]           reg_lane_hit;
  logic [MEM_INDEX_WIDTH-1:0] reg_snap_offset;

  // Accesses that meet a capture, a replay or a sweep are acknowledged
  // without touching a macro and read as zero.
  assign reg_refused     = seq_busy | snapshot_capturing | snapshot_replaying;
  assign reg_snap_offset = reg_sel_q - MEM_INDEX_WIDTH'(mem_snap(0));
  assign reg_snap_hit    = reg_req_q & ~reg_refused
                         & (reg_sel_q >= MEM_INDEX_WIDTH'(mem_snap(0)))
                         & (reg_sel_q <= MEM_INDEX_WIDTH'(mem_snap(SNAP_MACROS - 1)));
  assign reg_rec_hit     = reg_req_q & ~reg_refused
                         & ((reg_sel_q == MEM_INDEX_WIDTH'(MEM_REC_LO))
                          | (reg_sel_q == MEM_INDEX_WIDTH'(MEM_REC_HI)));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_hit
    assign reg_lane_hit[lane] = reg_req_q & ~reg_refused
                              & ((reg_sel_q == MEM_INDEX_WIDTH'(mem_lane(lane)))
                               | ((reg_sel_q == MEM_INDEX_WIDTH'(MEM_ALL_LANES)) & reg_write_q));
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  logic                                   sample_valid;
  logic [SAMPLE_WIDTH-1:0]                sample_i;
  logic [SAMPLE_WIDTH-1:0]                sample_q;
  logic [INDEX_WIDTH-1:0]                 sample_index;
  logic                                   replay_start;
  logic                                   replay_stop;
  logic [SNAP_MACROS-1:0][SNAP_WIDTH-1:0] snap_rdata;
  logic [SWEEP_MACROS-1:0]                macro_fail;

  acq_snapshot u_snapshot (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .cap_start    (cap_start_q),
    .cap_stop     (cfg_abort_q),
    .cap_valid    (cap_valid_q),
    .cap_i        (cap_i_q),
    .cap_q        (cap_q_q),
    .capturing    (snapshot_capturing),
    .captured     (snapshot_captured),
    .replay_start (replay_start),
    .replay_stop  (replay_stop),
    .replaying    (snapshot_replaying),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_index (sample_index),
    .reg_req      (reg_snap_hit),
    .reg_write    (reg_write_q),
    .reg_snap     (reg_snap_offset[1:0]),
    .reg_addr     (reg_addr_q),
    .reg_wdata    (reg_wdata_q[SNAP_WIDTH-1:0]),
    .reg_rdata    (snap_rdata),
    .bist_en      (bist_en_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_cmp     (bist_cmp_q),
    .bist_fail    (macro_fail[BIT_SNAP +: SNAP_MACROS])
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                  lane_run;
  logic                              lane_start;
  logic [LANES-1:0][RATE_WIDTH-1:0]  lane_step;
  logic [LANES-1:0][SET_WIDTH-1:0]   lane_set;
  logic [3:0]                        lane_kp_shift;
  logic [3:0]                        lane_ki_shift;
  logic [LANES-1:0]                  lane_done;
  logic [LANES-1:0][SCORE_WIDTH-1:0] lane_metric;
  logic [LANES-1:0][SCORE_WIDTH-1:0] lane_energy;
  logic                              rec_lo_men;
  logic                              rec_hi_men;
  logic                              rec_wen;
  logic                              rec_ren;
  logic [MEM_ADDR_WIDTH-1:0]         rec_addr;
  logic [REC_WIDTH-1:0]              rec_lo_din;
  logic [REC_WIDTH-1:0]              rec_hi_din;
  logic [REC_WIDTH-1:0]              rec_lo_rdata;
  logic [REC_WIDTH-1:0]              rec_hi_rdata;
  logic                              seq_done;
  logic [HYP_WIDTH-1:0]              seq_replay;
  logic                              seq_seed_valid;
  logic [HYP_WIDTH-1:0]              seq_seed_index;
  logic [SET_WIDTH-1:0]              seq_seed_set;
  logic [RATE_WIDTH-1:0]             seq_seed_step;
  logic [SCORE_WIDTH-1:0]            seq_seed_score;

  acq_sweep_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_start     (cfg_start_q),
    .cfg_abort     (cfg_abort_q),
    .cfg_count     (cfg_count_q),
    .cfg_step0     (cfg_step0_q),
    .cfg_step_inc  (cfg_step_inc_q),
    .cfg_set0      (cfg_set0_q),
    .cfg_set_shift (cfg_set_shift_q),
    .cfg_kp_shift  (cfg_kp_shift_q),
    .cfg_ki_shift  (cfg_ki_shift_q),
    .captured      (snapshot_captured),
    .replay_start  (replay_start),
    .replay_stop   (replay_stop),
    .lane_run      (lane_run),
    .lane_start    (lane_start),
    .lane_step     (lane_step),
    .lane_set      (lane_set),
    .lane_kp_shift (lane_kp_shift),
    .lane_ki_shift (lane_ki_shift),
    .lane_done     (lane_done),
    .lane_metric   (lane_metric),
    .lane_energy   (lane_energy),
    .rec_lo_men    (rec_lo_men),
    .rec_hi_men    (rec_hi_men),
    .rec_wen       (rec_wen),
    .rec_ren       (rec_ren),
    .rec_addr      (rec_addr),
    .rec_lo_din    (rec_lo_din),
    .rec_hi_din    (rec_hi_din),
    .rec_lo_rdata  (rec_lo_rdata),
    .rec_hi_rdata  (rec_hi_rdata),
    .reg_req       (reg_rec_hit),
    .reg_write     (reg_write_q),
    .reg_high      (reg_sel_q == MEM_INDEX_WIDTH'(MEM_REC_HI)),
    .reg_addr      (reg_addr_q),
    .reg_wdata     (reg_wdata_q[REC_WIDTH-1:0]),
    .busy          (seq_busy),
    .done          (seq_done),
    .replay_count  (seq_replay),
    .seed_valid    (seq_seed_valid),
    .seed_index    (seq_seed_index),
    .seed_set      (seq_seed_set),
    .seed_step     (seq_seed_step),
    .seed_score    (seq_seed_score)
  );

  // --------------------------------------------------------------------------
  // Record SRAMs
  // --------------------------------------------------------------------------

  acq_sram #(
    .WIDTH (32)
  ) u_rec_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (rec_lo_men),
    .wen       (rec_wen),
    .ren       (rec_ren),
    .addr      (rec_addr),
    .din       (rec_lo_din),
    .rdata     (rec_lo_rdata),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_cmp  (bist_cmp_q),
    .bist_fail (macro_fail[BIT_REC_LO])
  );

  acq_sram #(
    .WIDTH (32)
  ) u_rec_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (rec_hi_men),
    .wen       (rec_wen),
    .ren       (rec_ren),
    .addr      (rec_addr),
    .din       (rec_hi_din),
    .rdata     (rec_hi_rdata),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_cmp  (bist_cmp_q),
    .bist_fail (macro_fail[BIT_REC_HI])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][COEF_WIDTH-1:0] lane_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acq_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .run          (lane_run[lane]),
      .start        (lane_start),
      .step         (lane_step[lane]),
      .set          (lane_set[lane]),
      .kp_shift     (lane_kp_shift),
      .ki_shift     (lane_ki_shift),
      .sample_valid (sample_valid),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .sample_index (sample_index),
      .done         (lane_done[lane]),
      .metric       (lane_metric[lane]),
      .energy       (lane_energy[lane]),
      .reg_req      (reg_lane_hit[lane]),
      .reg_write    (reg_write_q),
      .reg_addr     (reg_addr_q),
      .reg_wdata    (reg_wdata_q),
      .reg_rdata    (lane_rdata[lane]),
      .bist_en      (bist_en_q),
      .bist_men     (bist_men_q),
      .bist_wen     (bist_wen_q),
      .bist_ren     (bist_ren_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_cmp     (bist_cmp_q),
      .bist_fail    (macro_fail[mem_lane(lane) - SWEEP_MEM_FIRST])
    );
  end

  // --------------------------------------------------------------------------
  // Register access return
  // --------------------------------------------------------------------------

  // Read data is in the wrapper's read register three cycles after the
  // request leaves its port register.
  localparam int ACCESS_STAGES = 3;

  logic [ACCESS_STAGES-1:0]                      access_valid;
  logic [ACCESS_STAGES-1:0]                      access_read;
  logic [ACCESS_STAGES-1:0][MEM_INDEX_WIDTH-1:0] access_sel;
  logic [COEF_WIDTH-1:0]                         access_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_read  <= '0;
    end else begin
      access_valid <= {access_valid[ACCESS_STAGES-2:0], reg_req_q};
      access_read  <= {access_read[ACCESS_STAGES-2:0], reg_req_q & ~reg_write_q & ~reg_refused};
    end
  end

  // The selects shift while an access is in flight, and the last one is
  // read only with its access_read.
  logic select_clk;

  acq_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (|{access_valid[ACCESS_STAGES-2:0], reg_req_q}),
    .scan_en   (scan_en),
    .clk_gated (select_clk)
  );

  always_ff @(posedge select_clk) begin
    access_sel <= {access_sel[ACCESS_STAGES-2:0], reg_sel_q};
  end

  always_comb begin
    access_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (access_sel[ACCESS_STAGES-1] == MEM_INDEX_WIDTH'(mem_lane(lane))) begin
        access_data = lane_rdata[lane];
      end
    end
    for (int snap = 0; snap < SNAP_MACROS; snap++) begin
      if (access_sel[ACCESS_STAGES-1] == MEM_INDEX_WIDTH'(mem_snap(snap))) begin
        access_data = COEF_WIDTH'(snap_rdata[snap]);
      end
    end
    if (access_sel[ACCESS_STAGES-1] == MEM_INDEX_WIDTH'(MEM_REC_LO)) begin
      access_data = COEF_WIDTH'(rec_lo_rdata);
    end
    if (access_sel[ACCESS_STAGES-1] == MEM_INDEX_WIDTH'(MEM_REC_HI)) begin
      access_data = COEF_WIDTH'(rec_hi_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Output port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy   <= 1'b0;
      cfg_done   <= 1'b0;
      cfg_replay <= '0;
      seed_valid <= 1'b0;
      reg_ack    <= 1'b0;
      bist_fail  <= '0;
    end else begin
      cfg_busy   <= seq_busy;
      cfg_done   <= seq_done;
      cfg_replay <= seq_replay;
      seed_valid <= seq_seed_valid;
      reg_ack    <= access_valid[ACCESS_STAGES-1];
      bist_fail  <= macro_fail;
    end
  end

  // Seed fields read as zero while no seed is valid, so that every output
  // is at its idle value after the switched reset. The sequencer holds its
  // seed while its seed_valid is high, so the fields load only as that
  // flag rises or falls.
  logic seed_clk;

  acq_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (seq_seed_valid ^ seed_valid),
    .scan_en   (scan_en),
    .clk_gated (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_index <= '0;
      seed_set   <= '0;
      seed_step  <= '0;
      seed_score <= '0;
    end else begin
      seed_index <= seq_seed_valid ? seq_seed_index : '0;
      seed_set   <= seq_seed_valid ? seq_seed_set : '0;
      seed_step  <= seq_seed_valid ? seq_seed_step : '0;
      seed_score <= seq_seed_valid ? seq_seed_score : '0;
    end
  end

  // Read data is zero outside the cycle of a read's reg_ack, so it loads
  // with a read and again in the cycle of each reg_ack to clear.
  logic rdata_clk;

  acq_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access_read[ACCESS_STAGES-1] | reg_ack),
    .scan_en   (scan_en),
    .clk_gated (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= access_read[ACCESS_STAGES-1] ? access_data : '0;
    end
  end

endmodule
