// ============================================================================
// hilsar_acq.sv  Hilsar-ACQ rate acquisition engine, top level
// ============================================================================

module hilsar_acq
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,

  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_valid,
  output logic        out_strobe,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out,
  input  logic        test_bist_start,
  output logic        test_bist_done,
  output logic        test_bist_fail,

  input  logic        rail_pwr_good,
  output logic        rail_off_ok,
  output logic        rail_lock
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  acq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  acq_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ==========================================================================
  // APB slave and register file
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  acq_apb u_apb (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (test_scan_en),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // Live path control
  logic        live_en;
  logic        bank_sel;
  logic        loop_en;
  logic        fll_en;
  logic        set_write;
  logic [5:0]  set_wdata;
  logic        step_write;
  logic [31:0] step_wdata;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [3:0]  fll_shift;
  logic [3:0]  fll_ki_shift;
  logic [23:0] live_freq;
  logic        live_freq_load;
  logic [15:0] lock_threshold;
  logic [7:0]  lock_window;
  logic [7:0]  lock_hysteresis;
  logic        seed_load;
  logic [31:0] load_step;
  logic [5:0]  load_set;

  // Live path status
  logic        live_lock;
  logic [5:0]  live_set;
  logic [31:0] live_step;
  logic        bank_active;
  logic        swap_pending;
  logic        overrun;
  logic [15:0] lock_metric;
  logic [31:0] loop_integrator;

  // Coefficient load port
  logic        coef_req;
  logic        coef_write;
  logic        coef_bank;
  logic [7:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_ack;
  logic        coef_error;
  logic [63:0] coef_rdata;

  // Capture
  logic        capture_request;
  logic        cap_start;
  logic        cap_valid;
  logic [11:0] cap_i;
  logic [11:0] cap_q;

  // Sweep configuration
  logic        cfg_start;
  logic        cfg_abort;
  logic [8:0]  cfg_count;
  logic [31:0] cfg_step0;
  logic [31:0] cfg_step_inc;
  logic [5:0]  cfg_set0;
  logic [2:0]  cfg_set_shift;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;

  // Partition SRAM access
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_sel;
  logic [7:0]  reg_addr;
  logic [63:0] reg_wdata;

  // Partition outputs, clamped
  logic        cfg_busy;
  logic        cfg_done;
  logic [7:0]  cfg_replay;
  logic        seed_valid;
  logic [7:0]  seed_index;
  logic [5:0]  seed_set_sweep;
  logic [31:0] seed_step_sweep;
  logic [31:0] seed_score;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic [SWEEP_MACROS-1:0] bist_fail_sweep;
  logic [3:0]  scan_out_sweep;

  // Rail
  logic        pd_req;
  logic [2:0]  rail_state;
  logic        domain_ready;
  logic        pwr_good_sync;
  logic        off_ok;

  // BIST
  logic        bist_start;
  logic        sweep_busy;
  logic        sweep_start_taken;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_first_valid;
  logic [7:0]  bist_refused;
  logic [MEM_MACROS-1:0] bist_fail_map;
  logic [MEM_MACROS-1:0] bist_untested_map;
  logic [3:0]  bist_first_macro;
  logic [7:0]  bist_first_addr;
  logic [2:0]  bist_first_element;

  acq_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (test_scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .live_en            (live_en),
    .bank_sel           (bank_sel),
    .loop_en            (loop_en),
    .fll_en             (fll_en),
    .set_write          (set_write),
    .set_wdata          (set_wdata),
    .step_write         (step_write),
    .step_wdata         (step_wdata),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .fll_shift          (fll_shift),
    .fll_ki_shift       (fll_ki_shift),
    .live_freq          (live_freq),
    .live_freq_load     (live_freq_load),
    .lock_threshold     (lock_threshold),
    .lock_window        (lock_window),
    .lock_hysteresis    (lock_hysteresis),
    .seed_load          (seed_load),
    .load_step          (load_step),
    .load_set           (load_set),
    .live_lock          (live_lock),
    .live_set           (live_set),
    .live_step          (live_step),
    .bank_active        (bank_active),
    .swap_pending       (swap_pending),
    .overrun            (overrun),
    .lock_metric        (lock_metric),
    .loop_integrator    (loop_integrator[31:16]),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_bank          (coef_bank),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_ack           (coef_ack),
    .coef_error         (coef_error),
    .coef_rdata         (coef_rdata),
    .capture_request    (capture_request),
    .cap_valid          (cap_valid),
    .cfg_start          (cfg_start),
    .cfg_abort          (cfg_abort),
    .cfg_count          (cfg_count),
    .cfg_step0          (cfg_step0),
    .cfg_step_inc       (cfg_step_inc),
    .cfg_set0           (cfg_set0),
    .cfg_set_shift      (cfg_set_shift),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .cfg_busy_in        (cfg_busy),
    .cfg_done_in        (cfg_done),
    .cfg_replay_in      (cfg_replay),
    .seed_valid_in      (seed_valid),
    .seed_index_in      (seed_index),
    .seed_set_in        (seed_set_sweep),
    .seed_step_in       (seed_step_sweep),
    .seed_score_in      (seed_score),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_sel            (reg_sel),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack_in         (reg_ack),
    .reg_rdata_in       (reg_rdata),
    .pd_req             (pd_req),
    .rail_state         (rail_state),
    .domain_ready       (domain_ready),
    .pwr_good_sync      (pwr_good_sync),
    .off_ok             (off_ok),
    .bist_start         (bist_start),
    .sweep_busy         (sweep_busy),
    .sweep_start_taken  (sweep_start_taken),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_first_valid   (bist_first_valid),
    .bist_refused       (bist_refused),
    .bist_fail_map      (bist_fail_map),
    .bist_untested_map  (bist_untested_map),
    .bist_first_macro   (bist_first_macro),
    .bist_first_addr    (bist_first_addr),
    .bist_first_element (bist_first_element)
  );

  // ==========================================================================
  // Live path
  // ==========================================================================

  logic        live_restart;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  acq_live_in u_live_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (test_scan_en),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .live_en      (live_en),
    .live_restart (live_restart),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .overrun      (overrun),
    .cap_request  (capture_request),
    .cap_abort    (cfg_abort),
    .cap_busy     (),
    .cap_done     (),
    .cap_start    (cap_start),
    .cap_valid    (cap_valid),
    .cap_i        (cap_i),
    .cap_q        (cap_q)
  );

  // Coefficient banks
  logic        coef_men;
  logic        coef_ren;
  logic [7:0]  coef_read_addr;
  logic [63:0] coef_read_data;

  // BIST command
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic [SWEEP_MEM_FIRST-1:0] bist_fail_top;

  acq_coef_bank #(
    .EXTRA_FAIL_DELAY (SWEEP_PORT_STAGES)
  ) u_coef_bank (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (test_scan_en),
    .bank_sel     (bank_sel),
    .live_idle    (live_restart),
    .bank_active  (bank_active),
    .swap_pending (swap_pending),
    .coef_men     (coef_men),
    .coef_ren     (coef_ren),
    .coef_addr    (coef_read_addr),
    .coef_rdata   (coef_read_data),
    .load_req     (coef_req),
    .load_write   (coef_write),
    .load_bank    (coef_bank),
    .load_addr    (coef_addr),
    .load_wdata   (coef_wdata),
    .load_ack     (coef_ack),
    .load_error   (coef_error),
    .load_rdata   (coef_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail_top)
  );

  // Timing loop
  logic        mu_valid;
  logic [15:0] mu;
  logic        mu_ontime;
  logic        corr_valid;
  logic [31:0] corr;
  logic        err_valid;
  logic [15:0] err;
  logic        integrator_clear;

  acq_timing_nco u_timing_nco (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (test_scan_en),
    .restart    (live_restart),
    .in_valid   (sample_valid),
    .step       (live_step),
    .corr_valid (corr_valid),
    .corr       (corr),
    .mu_valid   (mu_valid),
    .mu         (mu),
    .mu_ontime  (mu_ontime)
  );

  logic        interp_valid;
  logic [11:0] interp_i;
  logic [11:0] interp_q;
  logic        interp_ontime;

  acq_farrow u_farrow (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (test_scan_en),
    .restart    (live_restart),
    .in_valid   (sample_valid),
    .in_i       (sample_i),
    .in_q       (sample_q),
    .mu_valid   (mu_valid),
    .mu         (mu),
    .mu_ontime  (mu_ontime),
    .coef_set   (live_set),
    .coef_renew (swap_pending),
    .coef_men   (coef_men),
    .coef_ren   (coef_ren),
    .coef_addr  (coef_read_addr),
    .coef_rdata (coef_read_data),
    .out_valid  (interp_valid),
    .out_i      (interp_i),
    .out_q      (interp_q),
    .out_ontime (interp_ontime)
  );

  // Carrier loop
  logic [23:0] carrier_freq;
  logic        derot_valid;
  logic [11:0] derot_i;
  logic [11:0] derot_q;
  logic        derot_ontime;

  acq_derotator u_derotator (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (test_scan_en),
    .restart    (live_restart),
    .in_valid   (interp_valid),
    .in_i       (interp_i),
    .in_q       (interp_q),
    .in_ontime  (interp_ontime),
    .freq       (carrier_freq),
    .out_valid  (derot_valid),
    .out_i      (derot_i),
    .out_q      (derot_q),
    .out_ontime (derot_ontime)
  );

  acq_fll u_fll (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (test_scan_en),
    .restart   (live_restart),
    .enable    (fll_en),
    .kp_shift  (fll_shift),
    .ki_shift  (fll_ki_shift),
    .freq_load (live_freq_load),
    .freq_init (live_freq),
    .in_valid  (derot_valid),
    .in_i      (derot_i),
    .in_q      (derot_q),
    .in_ontime (derot_ontime),
    .freq      (carrier_freq)
  );

  acq_gardner u_gardner (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (test_scan_en),
    .restart   (live_restart),
    .in_valid  (derot_valid),
    .in_i      (derot_i),
    .in_q      (derot_q),
    .in_ontime (derot_ontime),
    .err_valid (err_valid),
    .err       (err)
  );

  acq_loop_filter u_loop_filter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (test_scan_en),
    .restart    (live_restart | integrator_clear),
    .enable     (loop_en),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .err_valid  (err_valid),
    .err        (err),
    .corr_valid (corr_valid),
    .corr       (corr),
    .integrator (loop_integrator)
  );

  acq_live_out u_live_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (test_scan_en),
    .restart          (live_restart),
    .in_valid         (derot_valid),
    .in_i             (derot_i),
    .in_q             (derot_q),
    .in_ontime        (derot_ontime),
    .out_valid        (out_valid),
    .out_i            (out_i),
    .out_q            (out_q),
    .out_strobe       (out_strobe),
    .lock_threshold   (lock_threshold),
    .lock_window      (lock_window),
    .lock_hysteresis  (lock_hysteresis),
    .live_lock        (live_lock),
    .lock_metric      (lock_metric),
    .step_write       (step_write),
    .step_wdata       (step_wdata),
    .set_write        (set_write),
    .set_wdata        (set_wdata),
    .seed_load        (seed_load),
    .seed_step        (load_step),
    .seed_set         (load_set),
    .live_step        (live_step),
    .live_set         (live_set),
    .seed_pending     (),
    .integrator_clear (integrator_clear)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rail_lock <= 1'b0;
    end else begin
      rail_lock <= live_lock;
    end
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic bist_start_sync;

  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (test_bist_start),
    .q     (bist_start_sync)
  );

  acq_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (test_scan_en),
    .start_apb         (bist_start),
    .start_pin_sync    (bist_start_sync),
    .sweep_busy        (sweep_busy),
    .sweep_start_taken (sweep_start_taken),
    .domain_ready      (domain_ready),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_cmp          (bist_cmp),
    .fail_top          (bist_fail_top),
    .fail_sweep        (bist_fail_sweep),
    .busy              (bist_busy),
    .done              (bist_done),
    .fail              (bist_fail),
    .fail_map          (bist_fail_map),
    .untested_map      (bist_untested_map),
    .first_valid       (bist_first_valid),
    .first_macro       (bist_first_macro),
    .first_addr        (bist_first_addr),
    .first_element     (bist_first_element),
    .refused_count     (bist_refused)
  );

  assign test_bist_done = bist_done;
  assign test_bist_fail = bist_fail;

  // ==========================================================================
  // Switched rail and partition
  // ==========================================================================

  logic        sw_clk;
  logic        sw_rst_n;

  logic        cfg_busy_raw;
  logic        cfg_done_raw;
  logic [7:0]  cfg_replay_raw;
  logic        seed_valid_raw;
  logic [7:0]  seed_index_raw;
  logic [5:0]  seed_set_raw;
  logic [31:0] seed_step_raw;
  logic [31:0] seed_score_raw;
  logic        reg_ack_raw;
  logic [63:0] reg_rdata_raw;
  logic [SWEEP_MACROS-1:0] bist_fail_raw;
  logic [3:0]  scan_out_raw;

  acq_rail u_rail (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_raw      (rst_n),
    .test_mode      (test_mode),
    .scan_en        (test_scan_en),
    .rail_pwr_good  (rail_pwr_good),
    .pd_req         (pd_req),
    .bist_busy      (bist_busy),
    .sw_clk         (sw_clk),
    .sw_rst_n       (sw_rst_n),
    .domain_ready   (domain_ready),
    .state_code     (rail_state),
    .pwr_good_sync  (pwr_good_sync),
    .off_ok         (off_ok),
    .rail_off_ok    (rail_off_ok),
    .cfg_busy_raw   (cfg_busy_raw),
    .cfg_done_raw   (cfg_done_raw),
    .cfg_replay_raw (cfg_replay_raw),
    .seed_valid_raw (seed_valid_raw),
    .seed_index_raw (seed_index_raw),
    .seed_set_raw   (seed_set_raw),
    .seed_step_raw  (seed_step_raw),
    .seed_score_raw (seed_score_raw),
    .reg_ack_raw    (reg_ack_raw),
    .reg_rdata_raw  (reg_rdata_raw),
    .bist_fail_raw  (bist_fail_raw),
    .scan_out_raw   (scan_out_raw),
    .cfg_busy       (cfg_busy),
    .cfg_done       (cfg_done),
    .cfg_replay     (cfg_replay),
    .seed_valid     (seed_valid),
    .seed_index     (seed_index),
    .seed_set       (seed_set_sweep),
    .seed_step      (seed_step_sweep),
    .seed_score     (seed_score),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .bist_fail      (bist_fail_sweep),
    .scan_out       (scan_out_sweep)
  );

  acq_sweep u_sweep (
    .clk           (sw_clk),
    .rst_n         (sw_rst_n),
    .cap_valid     (cap_valid),
    .cap_i         (cap_i),
    .cap_q         (cap_q),
    .cap_start     (cap_start),
    .cfg_start     (cfg_start),
    .cfg_abort     (cfg_abort),
    .cfg_count     (cfg_count),
    .cfg_step0     (cfg_step0),
    .cfg_step_inc  (cfg_step_inc),
    .cfg_set0      (cfg_set0),
    .cfg_set_shift (cfg_set_shift),
    .cfg_kp_shift  (cfg_kp_shift),
    .cfg_ki_shift  (cfg_ki_shift),
    .cfg_busy      (cfg_busy_raw),
    .cfg_done      (cfg_done_raw),
    .cfg_replay    (cfg_replay_raw),
    .seed_valid    (seed_valid_raw),
    .seed_index    (seed_index_raw),
    .seed_set      (seed_set_raw),
    .seed_step     (seed_step_raw),
    .seed_score    (seed_score_raw),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_sel       (reg_sel),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack_raw),
    .reg_rdata     (reg_rdata_raw),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_fail     (bist_fail_raw),
    .scan_in       (test_scan_in[7:4]),
    .scan_en       (test_scan_en),
    .test_mode     (test_mode),
    .scan_out      (scan_out_raw)
  );

  // Chains 0 to 3 are stitched after placement.
  assign test_scan_out = {scan_out_sweep, 4'b0000};

endmodule
