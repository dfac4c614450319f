// ============================================================================
// acq_regfile.sv  Register file, sweep control and SRAM access
// ============================================================================

module acq_regfile
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Live path control
  output logic        live_en,
  output logic        bank_sel,
  output logic        loop_en,
  output logic        fll_en,
  output logic        set_write,
  output logic [5:0]  set_wdata,
  output logic        step_write,
  output logic [31:0] step_wdata,
  output logic [3:0]  kp_shift,
  output logic [3:0]  ki_shift,
  output logic [3:0]  fll_shift,
  output logic [3:0]  fll_ki_shift,
  output logic [23:0] live_freq,
  output logic        live_freq_load,
  output logic [15:0] lock_threshold,
  output logic [7:0]  lock_window,
  output logic [7:0]  lock_hysteresis,
  output logic        seed_load,
  output logic [31:0] load_step,
  output logic [5:0]  load_set,

  // Live path status
  input  logic        live_lock,
  input  logic [5:0]  live_set,
  input  logic [31:0] live_step,
  input  logic        bank_active,
  input  logic        swap_pending,
  input  logic        overrun,
  input  logic [15:0] lock_metric,
  input  logic [15:0] loop_integrator,

  // Coefficient load port
  output logic        coef_req,
  output logic        coef_write,
  output logic        coef_bank,
  output logic [7:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_ack,
  input  logic        coef_error,
  input  logic [63:0] coef_rdata,

  // Capture
  output logic        capture_request,
  input  logic        cap_valid,

  // Sweep configuration
  output logic        cfg_start,
  output logic        cfg_abort,
  output logic [8:0]  cfg_count,
  output logic [31:0] cfg_step0,
  output logic [31:0] cfg_step_inc,
  output logic [5:0]  cfg_set0,
  output logic [2:0]  cfg_set_shift,
  output logic [3:0]  cfg_kp_shift,
  output logic [3:0]  cfg_ki_shift,

  // Sweep results, after the clamps
  input  logic        cfg_busy_in,
  input  logic        cfg_done_in,
  input  logic [7:0]  cfg_replay_in,
  input  logic        seed_valid_in,
  input  logic [7:0]  seed_index_in,
  input  logic [5:0]  seed_set_in,
  input  logic [31:0] seed_step_in,
  input  logic [31:0] seed_score_in,

  // Partition SRAM access
  output logic        reg_req,
  output logic        reg_write,
  output logic [3:0]  reg_sel,
  output logic [7:0]  reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_ack_in,
  input  logic [63:0] reg_rdata_in,

  // Rail control
  output logic        pd_req,
  input  logic [2:0]  rail_state,
  input  logic        domain_ready,
  input  logic        pwr_good_sync,
  input  logic        off_ok,

  // Memory BIST
  output logic        bist_start,
  output logic        sweep_busy,
  output logic        sweep_start_taken,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_first_valid,
  input  logic [7:0]  bist_refused,
  input  logic [9:0]  bist_fail_map,
  input  logic [9:0]  bist_untested_map,
  input  logic [3:0]  bist_first_macro,
  input  logic [7:0]  bist_first_addr,
  input  logic [2:0]  bist_first_element
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef enum logic [5:0] {
    SEL_NONE, SEL_ID, SEL_CTRL, SEL_STATUS, SEL_STATUS_CLR, SEL_LIVE_SET,
    SEL_LIVE_STEP, SEL_LIVE_GAIN, SEL_LIVE_FREQ, SEL_LOCK_CFG, SEL_LIVE_MON,
    SEL_SWEEP_COUNT, SEL_SWEEP_STEP0, SEL_SWEEP_STEP_INC, SEL_SWEEP_SET,
    SEL_SWEEP_CMD, SEL_SWEEP_STATUS, SEL_SWEEP_CYCLES, SEL_SEED_STEP,
    SEL_SEED_INFO, SEL_SEED_SCORE, SEL_SEED_CMD, SEL_RAIL_CTRL,
    SEL_RAIL_STATUS, SEL_BIST_CMD, SEL_BIST_STATUS, SEL_BIST_MAP,
    SEL_BIST_FIRST, SEL_MEM_ADDR, SEL_MEM_WDATA_LO, SEL_MEM_WDATA_HI,
    SEL_MEM_CMD, SEL_MEM_RDATA_LO, SEL_MEM_RDATA_HI
  } select_t;

  function automatic select_t decode(input logic [9:0] word);
    logic [11:0] offset;
    offset = {word, 2'b00};
    case (offset)
      REG_ID:             return SEL_ID;
      REG_CTRL:           return SEL_CTRL;
      REG_STATUS:         return SEL_STATUS;
      REG_STATUS_CLR:     return SEL_STATUS_CLR;
      REG_LIVE_SET:       return SEL_LIVE_SET;
      REG_LIVE_STEP:      return SEL_LIVE_STEP;
      REG_LIVE_GAIN:      return SEL_LIVE_GAIN;
      REG_LIVE_FREQ:      return SEL_LIVE_FREQ;
      REG_LOCK_CFG:       return SEL_LOCK_CFG;
      REG_LIVE_MON:       return SEL_LIVE_MON;
      REG_SWEEP_COUNT:    return SEL_SWEEP_COUNT;
      REG_SWEEP_STEP0:    return SEL_SWEEP_STEP0;
      REG_SWEEP_STEP_INC: return SEL_SWEEP_STEP_INC;
      REG_SWEEP_SET:      return SEL_SWEEP_SET;
      REG_SWEEP_CMD:      return SEL_SWEEP_CMD;
      REG_SWEEP_STATUS:   return SEL_SWEEP_STATUS;
      REG_SWEEP_CYCLES:   return SEL_SWEEP_CYCLES;
      REG_SEED_STEP:      return SEL_SEED_STEP;
      REG_SEED_INFO:      return SEL_SEED_INFO;
      REG_SEED_SCORE:     return SEL_SEED_SCORE;
      REG_SEED_CMD:       return SEL_SEED_CMD;
      REG_RAIL_CTRL:      return SEL_RAIL_CTRL;
      REG_RAIL_STATUS:    return SEL_RAIL_STATUS;
      REG_BIST_CMD:       return SEL_BIST_CMD;
      REG_BIST_STATUS:    return SEL_BIST_STATUS;
      REG_BIST_MAP:       return SEL_BIST_MAP;
      REG_BIST_FIRST:     return SEL_BIST_FIRST;
      REG_MEM_ADDR:       return SEL_MEM_ADDR;
      REG_MEM_WDATA_LO:   return SEL_MEM_WDATA_LO;
      REG_MEM_WDATA_HI:   return SEL_MEM_WDATA_HI;
      REG_MEM_CMD:        return SEL_MEM_CMD;
      REG_MEM_RDATA_LO:   return SEL_MEM_RDATA_LO;
      REG_MEM_RDATA_HI:   return SEL_MEM_RDATA_HI;
      default:            return SEL_NONE;
    endcase
  endfunction

  function automatic logic read_only(input select_t name);
    case (name)
      SEL_ID, SEL_STATUS, SEL_LIVE_MON, SEL_SWEEP_STATUS, SEL_SWEEP_CYCLES,
      SEL_SEED_STEP, SEL_SEED_INFO, SEL_SEED_SCORE, SEL_RAIL_STATUS,
      SEL_BIST_STATUS, SEL_BIST_MAP, SEL_BIST_FIRST, SEL_MEM_RDATA_LO,
      SEL_MEM_RDATA_HI: return 1'b1;
      default:          return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Sweep results
  // ==========================================================================

  // Endpoints of the partition's outputs
  logic        cfg_busy_q;
  logic        cfg_done_q;
  logic [7:0]  cfg_replay_q;
  logic        seed_valid_q;
  logic [7:0]  seed_index_q;
  logic [31:0] seed_score_q;
  logic [5:0]  seed_set;
  logic [31:0] seed_step;
  logic        reg_ack_q;
  logic [63:0] reg_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy_q   <= 1'b0;
      cfg_done_q   <= 1'b0;
      cfg_replay_q <= '0;
      reg_ack_q    <= 1'b0;
    end else begin
      cfg_busy_q   <= cfg_busy_in;
      cfg_done_q   <= cfg_done_in;
      cfg_replay_q <= cfg_replay_in;
      reg_ack_q    <= reg_ack_in;
    end
  end

  // The seed is loaded only while the domain is up, so that it survives a
  // power-down of the sweep. An abort, and a sweep that ends without a
  // result, clear it at once in any domain state. The partition's seed is
  // then not taken again until the partition has cleared it too.
  logic seed_clk;
  logic seed_clear;
  logic seed_stale;

  acq_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (domain_ready | seed_clear),
    .scan_en   (scan_en),
    .clk_gated (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
      seed_index_q <= '0;
      seed_set     <= '0;
      seed_step    <= '0;
      seed_score_q <= '0;
    end else if (seed_clear || (seed_stale && seed_valid_in)) begin
      seed_valid_q <= 1'b0;
      seed_index_q <= '0;
      seed_set     <= '0;
      seed_step    <= '0;
      seed_score_q <= '0;
    end else begin
      seed_valid_q <= seed_valid_in;
      seed_index_q <= seed_index_in;
      seed_set     <= seed_set_in;
      seed_step    <= seed_step_in;
      seed_score_q <= seed_score_in;
    end
  end

  logic reg_rdata_clk;

  acq_clock_gate u_reg_rdata_gate (
    .clk       (clk),
    .enable    (reg_ack_in),
    .scan_en   (scan_en),
    .clk_gated (reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    reg_rdata_q <= reg_rdata_in;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_MEMORY
  } access_state_t;

  access_state_t access_state;
  select_t       select;
  logic          write_q;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_CAPTURE,
    SWEEP_START,
    SWEEP_RUN
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic         sweep_done;
  logic         seed_check;
  logic [10:0]  capture_count;
  logic [23:0]  sweep_cycles;
  logic         seed_auto;
  logic         overrun_q;

  logic [3:0]  mem_index;
  logic [31:0] mem_wdata_lo;
  logic [31:0] mem_wdata_hi;
  logic [31:0] mem_rdata_lo;
  logic [31:0] mem_rdata_hi;
  logic        mem_partition;
  logic        mem_read;

  assign sweep_busy = (sweep_state != SWEEP_IDLE) | cfg_busy_q;

  // The partition clears its replay count only when it starts the sweep,
  // after the capture, so the last sweep's count is hidden from the start
  // command until then, also after an abort in the capture.
  logic [7:0] replays_this_sweep;
  logic       replays_hidden;

  assign replays_this_sweep = replays_hidden ? 8'd0 : cfg_replay_q;

  // Bits above the addressed macro's width read as 0.
  logic [63:0] mem_mask;

  always_comb begin
    if (int'(mem_index) >= MEM_REC_LO) begin
      mem_mask = {{(64 - REC_WIDTH){1'b0}}, {REC_WIDTH{1'b1}}};
    end else if (int'(mem_index) >= mem_snap(0)) begin
      mem_mask = {{(64 - SNAP_WIDTH){1'b0}}, {SNAP_WIDTH{1'b1}}};
    end else begin
      mem_mask = '1;
    end
  end

  // --------------------------------------------------------------------------
  // Command checks
  // --------------------------------------------------------------------------

  logic mem_do_write;
  logic mem_do_read;
  logic mem_is_coef;
  logic mem_is_sweep;
  logic mem_refused;
  logic sweep_start_cmd;
  logic sweep_abort_cmd;
  logic sweep_refused;
  logic seed_refused;
  logic bist_refused_cmd;
  logic command_error;

  assign mem_do_write = access_wdata[0];
  assign mem_do_read  = access_wdata[1];
  assign mem_is_coef  = (int'(mem_index) == MEM_COEF_A) | (int'(mem_index) == MEM_COEF_B);
  assign mem_is_sweep = ((int'(mem_index) >= SWEEP_MEM_FIRST) & (int'(mem_index) < MEM_MACROS))
                      | (int'(mem_index) == MEM_ALL_LANES);

  always_comb begin
    mem_refused = 1'b0;
    if (mem_do_write | mem_do_read) begin
      if (bist_busy || (mem_do_write && mem_do_read)) begin
        mem_refused = 1'b1;
      end
      if (!mem_is_coef && !mem_is_sweep) begin
        mem_refused = 1'b1;
      end
      if (mem_is_coef && mem_do_write
          && ((mem_index[0] == bank_active) || (swap_pending && mem_index[0] == bank_sel))) begin
        mem_refused = 1'b1;
      end
      if (mem_is_sweep && (!domain_ready || sweep_busy)) begin
        mem_refused = 1'b1;
      end
      if ((int'(mem_index) == MEM_ALL_LANES) && mem_do_read) begin
        mem_refused = 1'b1;
      end
    end
  end

  // Abort wins over start when both bits are written.
  assign sweep_abort_cmd  = access_wdata[1];
  assign sweep_start_cmd  = access_wdata[0] & ~access_wdata[1];
  assign sweep_refused    = sweep_start_cmd
                          & (sweep_busy | ~domain_ready | bist_busy
                             | (cfg_count == 9'd0) | (cfg_count > 9'd256));
  assign seed_refused     = access_wdata[0] & ~seed_valid_q;
  assign bist_refused_cmd = access_wdata[0] & (sweep_busy | bist_busy);

  always_comb begin
    command_error = 1'b0;
    if (write_q) begin
      if (select == SEL_NONE || read_only(select)) begin
        command_error = 1'b1;
      end
      if (select == SEL_SWEEP_CMD && sweep_refused) begin
        command_error = 1'b1;
      end
      if (select == SEL_SEED_CMD && seed_refused) begin
        command_error = 1'b1;
      end
      if (select == SEL_BIST_CMD && bist_refused_cmd) begin
        command_error = 1'b1;
      end
      if (select == SEL_MEM_CMD && mem_refused) begin
        command_error = 1'b1;
      end
    end else if (select == SEL_NONE) begin
      command_error = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (select)
      SEL_ID:             read_value = ID_VALUE;
      SEL_CTRL:           read_value = {27'd0, seed_auto, fll_en, loop_en, bank_sel, live_en};
      SEL_STATUS:         read_value = {22'd0, overrun_q, bist_done, bist_busy, domain_ready,
                                        seed_valid_q, sweep_done, sweep_busy, swap_pending,
                                        bank_active, live_lock};
      SEL_LIVE_SET:       read_value = {26'd0, live_set};
      SEL_LIVE_STEP:      read_value = live_step;
      SEL_LIVE_GAIN:      read_value = {16'd0, fll_ki_shift, fll_shift, ki_shift, kp_shift};
      SEL_LIVE_FREQ:      read_value = {8'd0, live_freq};
      SEL_LOCK_CFG:       read_value = {lock_hysteresis, lock_window, lock_threshold};
      SEL_LIVE_MON:       read_value = {loop_integrator, lock_metric};
      SEL_SWEEP_COUNT:    read_value = {23'd0, cfg_count};
      SEL_SWEEP_STEP0:    read_value = cfg_step0;
      SEL_SWEEP_STEP_INC: read_value = cfg_step_inc;
      SEL_SWEEP_SET:      read_value = {8'd0, cfg_ki_shift, cfg_kp_shift, 5'd0, cfg_set_shift,
                                        2'd0, cfg_set0};
      SEL_SWEEP_STATUS:   read_value = {16'd0, replays_this_sweep, 5'd0,
                                        sweep_state == SWEEP_CAPTURE, sweep_done, sweep_busy};
      SEL_SWEEP_CYCLES:   read_value = {8'd0, sweep_cycles};
      SEL_SEED_STEP:      read_value = seed_step;
      SEL_SEED_INFO:      read_value = {seed_valid_q, 17'd0, seed_set, seed_index_q};
      SEL_SEED_SCORE:     read_value = seed_score_q;
      SEL_RAIL_CTRL:      read_value = {31'd0, pd_req};
      SEL_RAIL_STATUS:    read_value = {26'd0, off_ok, pwr_good_sync, domain_ready, rail_state};
      SEL_BIST_STATUS:    read_value = {16'd0, bist_refused, 4'd0, bist_first_valid, bist_fail,
                                        bist_done, bist_busy};
      SEL_BIST_MAP:       read_value = {6'd0, bist_untested_map, 6'd0, bist_fail_map};
      SEL_BIST_FIRST:     read_value = {13'd0, bist_first_element, bist_first_addr, 4'd0,
                                        bist_first_macro};
      SEL_MEM_ADDR:       read_value = {20'd0, mem_index, coef_addr};
      SEL_MEM_WDATA_LO:   read_value = mem_wdata_lo;
      SEL_MEM_WDATA_HI:   read_value = mem_wdata_hi;
      SEL_MEM_RDATA_LO:   read_value = mem_rdata_lo;
      SEL_MEM_RDATA_HI:   read_value = mem_rdata_hi;
      default:            read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access state machine
  // --------------------------------------------------------------------------

  logic executing;
  logic write_ok;

  assign executing = (access_state == ACCESS_EXECUTE);
  assign write_ok  = executing & write_q & ~command_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      select       <= SEL_NONE;
      write_q      <= 1'b0;
      access_done  <= 1'b0;
      access_error <= 1'b0;
      coef_req     <= 1'b0;
      reg_req      <= 1'b0;
      mem_partition <= 1'b0;
      mem_read     <= 1'b0;
    end else begin
      access_done <= 1'b0;
      coef_req    <= 1'b0;
      reg_req     <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            select       <= decode(access_addr);
            write_q      <= access_write;
            access_state <= ACCESS_EXECUTE;
          end
        end

        ACCESS_EXECUTE: begin
          access_error <= command_error;
          if (write_ok && select == SEL_MEM_CMD && (mem_do_write || mem_do_read)) begin
            mem_partition <= mem_is_sweep;
            mem_read      <= mem_do_read;
            coef_req      <= mem_is_coef;
            reg_req       <= mem_is_sweep;
            access_state  <= ACCESS_MEMORY;
          end else begin
            access_done  <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end

        // A lost domain or a BIST start ends the wait with an error, because
        // the acknowledge would never come.
        ACCESS_MEMORY: begin
          if (mem_partition && reg_ack_q) begin
            access_done  <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (!mem_partition && coef_ack) begin
            access_error <= coef_error;
            access_done  <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if ((mem_partition && !domain_ready) || bist_busy) begin
            access_error <= 1'b1;
            access_done  <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic access_rdata_clk;

  acq_clock_gate u_access_rdata_gate (
    .clk       (clk),
    .enable    (executing),
    .scan_en   (scan_en),
    .clk_gated (access_rdata_clk)
  );

  always_ff @(posedge access_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else begin
      access_rdata <= (write_q || command_error) ? 32'd0 : read_value;
    end
  end

  logic mem_rdata_load;
  logic mem_rdata_clk;

  assign mem_rdata_load = (access_state == ACCESS_MEMORY) & mem_read
                        & ((mem_partition & reg_ack_q) | (~mem_partition & coef_ack & ~coef_error));

  acq_clock_gate u_mem_rdata_gate (
    .clk       (clk),
    .enable    (mem_rdata_load),
    .scan_en   (scan_en),
    .clk_gated (mem_rdata_clk)
  );

  always_ff @(posedge mem_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata_lo <= '0;
      mem_rdata_hi <= '0;
    end else if (mem_partition) begin
      mem_rdata_lo <= reg_rdata_q[31:0] & mem_mask[31:0];
      mem_rdata_hi <= reg_rdata_q[63:32] & mem_mask[63:32];
    end else begin
      mem_rdata_lo <= coef_rdata[31:0];
      mem_rdata_hi <= coef_rdata[63:32];
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The nominal rate word and the set live in the output stage, because a
  // seed load replaces them at a symbol boundary. The timing NCO uses a rate
  // word below 1.0 as 1.0, so the register keeps the value written.
  assign set_wdata  = access_wdata[5:0];
  assign step_wdata = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_en        <= 1'b0;
      bank_sel       <= 1'b0;
      loop_en        <= 1'b0;
      fll_en         <= 1'b0;
      seed_auto      <= 1'b0;
      set_write      <= 1'b0;
      step_write     <= 1'b0;
      live_freq_load <= 1'b0;
      pd_req         <= 1'b0;
      overrun_q      <= 1'b0;
    end else begin
      live_freq_load <= 1'b0;
      set_write      <= 1'b0;
      step_write     <= 1'b0;

      if (overrun) begin
        overrun_q <= 1'b1;
      end else if (write_ok && select == SEL_STATUS_CLR && access_wdata[9]) begin
        overrun_q <= 1'b0;
      end

      if (write_ok) begin
        case (select)
          SEL_CTRL: begin
            live_en   <= access_wdata[0];
            bank_sel  <= access_wdata[1];
            loop_en   <= access_wdata[2];
            fll_en    <= access_wdata[3];
            seed_auto <= access_wdata[4];
          end
          SEL_LIVE_SET:  set_write <= 1'b1;
          SEL_LIVE_STEP: step_write <= 1'b1;
          SEL_LIVE_FREQ: live_freq_load <= 1'b1;
          SEL_RAIL_CTRL: pd_req <= access_wdata[0];
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Live path configuration
  // --------------------------------------------------------------------------

  logic live_gain_clk;
  logic live_freq_clk;
  logic lock_cfg_clk;

  acq_clock_gate u_live_gain_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_LIVE_GAIN),
    .scan_en   (scan_en),
    .clk_gated (live_gain_clk)
  );

  always_ff @(posedge live_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift     <= '0;
      ki_shift     <= '0;
      fll_shift    <= '0;
      fll_ki_shift <= '0;
    end else begin
      kp_shift     <= access_wdata[3:0];
      ki_shift     <= access_wdata[7:4];
      fll_shift    <= access_wdata[11:8];
      fll_ki_shift <= access_wdata[15:12];
    end
  end

  acq_clock_gate u_live_freq_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_LIVE_FREQ),
    .scan_en   (scan_en),
    .clk_gated (live_freq_clk)
  );

  always_ff @(posedge live_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_freq <= '0;
    end else begin
      live_freq <= access_wdata[23:0];
    end
  end

  acq_clock_gate u_lock_cfg_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_LOCK_CFG),
    .scan_en   (scan_en),
    .clk_gated (lock_cfg_clk)
  );

  always_ff @(posedge lock_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold  <= '0;
      lock_window     <= '0;
      lock_hysteresis <= '0;
    end else begin
      lock_threshold  <= access_wdata[15:0];
      lock_window     <= access_wdata[23:16];
      lock_hysteresis <= access_wdata[31:24];
    end
  end

  // --------------------------------------------------------------------------
  // Sweep configuration
  // --------------------------------------------------------------------------

  logic sweep_count_clk;
  logic sweep_step0_clk;
  logic sweep_step_inc_clk;
  logic sweep_set_clk;

  acq_clock_gate u_sweep_count_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_SWEEP_COUNT),
    .scan_en   (scan_en),
    .clk_gated (sweep_count_clk)
  );

  always_ff @(posedge sweep_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_count <= '0;
    end else begin
      cfg_count <= access_wdata[8:0];
    end
  end

  acq_clock_gate u_sweep_step0_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_SWEEP_STEP0),
    .scan_en   (scan_en),
    .clk_gated (sweep_step0_clk)
  );

  always_ff @(posedge sweep_step0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step0 <= '0;
    end else begin
      cfg_step0 <= access_wdata;
    end
  end

  acq_clock_gate u_sweep_step_inc_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_SWEEP_STEP_INC),
    .scan_en   (scan_en),
    .clk_gated (sweep_step_inc_clk)
  );

  always_ff @(posedge sweep_step_inc_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_inc <= '0;
    end else begin
      cfg_step_inc <= access_wdata;
    end
  end

  acq_clock_gate u_sweep_set_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_SWEEP_SET),
    .scan_en   (scan_en),
    .clk_gated (sweep_set_clk)
  );

  always_ff @(posedge sweep_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_set0      <= '0;
      cfg_set_shift <= '0;
      cfg_kp_shift  <= '0;
      cfg_ki_shift  <= '0;
    end else begin
      cfg_set0      <= access_wdata[5:0];
      cfg_set_shift <= access_wdata[10:8];
      cfg_kp_shift  <= access_wdata[19:16];
      cfg_ki_shift  <= access_wdata[23:20];
    end
  end

  // --------------------------------------------------------------------------
  // SRAM access registers
  // --------------------------------------------------------------------------

  logic mem_addr_clk;
  logic mem_wdata_lo_clk;
  logic mem_wdata_hi_clk;

  acq_clock_gate u_mem_addr_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_MEM_ADDR),
    .scan_en   (scan_en),
    .clk_gated (mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= '0;
      mem_index <= '0;
    end else begin
      coef_addr <= access_wdata[7:0];
      mem_index <= access_wdata[11:8];
    end
  end

  acq_clock_gate u_mem_wdata_lo_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_MEM_WDATA_LO),
    .scan_en   (scan_en),
    .clk_gated (mem_wdata_lo_clk)
  );

  always_ff @(posedge mem_wdata_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_lo <= '0;
    end else begin
      mem_wdata_lo <= access_wdata;
    end
  end

  acq_clock_gate u_mem_wdata_hi_gate (
    .clk       (clk),
    .enable    (write_ok && select == SEL_MEM_WDATA_HI),
    .scan_en   (scan_en),
    .clk_gated (mem_wdata_hi_clk)
  );

  always_ff @(posedge mem_wdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_hi <= '0;
    end else begin
      mem_wdata_hi <= access_wdata;
    end
  end

  // The SRAM ports share the MEM registers.
  assign coef_write = ~mem_read;
  assign coef_bank  = mem_index[0];
  assign coef_wdata = {mem_wdata_hi, mem_wdata_lo};
  assign reg_write  = ~mem_read;
  assign reg_sel    = mem_index;
  assign reg_addr   = coef_addr;
  assign reg_wdata  = {mem_wdata_hi, mem_wdata_lo};

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic sweep_lost;
  logic seed_take;

  assign sweep_lost = (sweep_state != SWEEP_IDLE) & ~domain_ready;
  assign seed_clear = sweep_lost
                    | (write_ok & (select == SEL_SWEEP_CMD) & sweep_abort_cmd);
  assign seed_take  = (seed_check & seed_auto & seed_valid_q)
                    | (write_ok & (select == SEL_SEED_CMD) & access_wdata[0]);

  // Seed of a load
  // The seed registers may clear in the cycle that takes a load, so the
  // load keeps its own copy of the step and set from that cycle.
  logic load_clk;

  acq_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (seed_take),
    .scan_en   (scan_en),
    .clk_gated (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= '0;
      load_set  <= '0;
    end else begin
      load_step <= seed_step;
      load_set  <= seed_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state     <= SWEEP_IDLE;
      sweep_done      <= 1'b0;
      seed_check      <= 1'b0;
      capture_request <= 1'b0;
      cfg_start       <= 1'b0;
      cfg_abort       <= 1'b0;
      seed_load       <= 1'b0;
      bist_start      <= 1'b0;
      seed_stale      <= 1'b0;
      replays_hidden  <= 1'b0;
    end else begin
      capture_request <= 1'b0;
      cfg_start       <= 1'b0;
      cfg_abort       <= 1'b0;
      seed_load       <= 1'b0;
      bist_start      <= 1'b0;
      seed_check      <= 1'b0;

      case (sweep_state)
        SWEEP_CAPTURE: begin
          if (cap_valid && capture_count == 11'(CAPTURE_SAMPLES - 1)) begin
            cfg_start   <= 1'b1;
            sweep_state <= SWEEP_START;
          end
        end

        SWEEP_START: begin
          if (cfg_busy_q) begin
            replays_hidden <= 1'b0;
            sweep_state    <= SWEEP_RUN;
          end
        end

        SWEEP_RUN: begin
          if (!cfg_busy_q) begin
            sweep_done  <= cfg_done_q;
            seed_check  <= cfg_done_q;
            sweep_state <= SWEEP_IDLE;
          end
        end

        default: begin
        end
      endcase

      // A sweep whose domain goes down ends without a result.
      if (sweep_lost) begin
        sweep_state <= SWEEP_IDLE;
        sweep_done  <= 1'b0;
        seed_check  <= 1'b0;
      end

      if (seed_clear) begin
        seed_stale <= 1'b1;
      end else if (domain_ready && !seed_valid_in) begin
        seed_stale <= 1'b0;
      end

      if (seed_take) begin
        seed_load <= 1'b1;
      end

      if (write_ok && select == SEL_SWEEP_CMD) begin
        if (sweep_abort_cmd) begin
          cfg_abort   <= 1'b1;
          sweep_done  <= 1'b0;
          seed_check  <= 1'b0;
          sweep_state <= SWEEP_IDLE;
        end else if (sweep_start_cmd) begin
          capture_request <= 1'b1;
          sweep_done      <= 1'b0;
          replays_hidden  <= 1'b1;
          sweep_state     <= SWEEP_CAPTURE;
        end
      end

      if (write_ok && select == SEL_BIST_CMD && access_wdata[0]) begin
        bist_start <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep counters
  // --------------------------------------------------------------------------

  logic sweep_start_write;
  logic capture_count_load;
  logic sweep_cycles_load;
  logic capture_count_clk;
  logic sweep_cycles_clk;

  assign sweep_start_write  = write_ok & (select == SEL_SWEEP_CMD) & sweep_start_cmd;
  assign sweep_start_taken  = sweep_start_write;
  assign capture_count_load = sweep_start_write | ((sweep_state == SWEEP_CAPTURE) & cap_valid);
  assign sweep_cycles_load  = sweep_start_write
                            | ((sweep_state != SWEEP_IDLE) & (sweep_cycles != 24'hFF_FFFF));

  acq_clock_gate u_capture_count_gate (
    .clk       (clk),
    .enable    (capture_count_load),
    .scan_en   (scan_en),
    .clk_gated (capture_count_clk)
  );

  always_ff @(posedge capture_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
    end else if (sweep_start_write) begin
      capture_count <= '0;
    end else begin
      capture_count <= capture_count + 11'd1;
    end
  end

  acq_clock_gate u_sweep_cycles_gate (
    .clk       (clk),
    .enable    (sweep_cycles_load),
    .scan_en   (scan_en),
    .clk_gated (sweep_cycles_clk)
  );

  always_ff @(posedge sweep_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycles <= '0;
    end else if (sweep_start_write) begin
      sweep_cycles <= '0;
    end else begin
      sweep_cycles <= sweep_cycles + 24'd1;
    end
  end

endmodule
