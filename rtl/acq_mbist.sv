// ============================================================================
// acq_mbist.sv  March C- controller for every SRAM macro
// ============================================================================

module acq_mbist
  import acq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Start and interlocks
  input  logic                    start_apb,
  input  logic                    start_pin_sync,
  input  logic                    sweep_busy,
  input  logic                    sweep_start_taken,
  input  logic                    domain_ready,

  // Command to every wrapper
  output logic                    bist_en,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [7:0]              bist_addr,
  output logic                    bist_data,
  output logic                    bist_cmp,

  // Fail flags, top macros from their wrappers, partition macros clamped
  input  logic [SWEEP_MEM_FIRST-1:0] fail_top,
  input  logic [SWEEP_MACROS-1:0]    fail_sweep,

  // Results
  output logic                    busy,
  output logic                    done,
  output logic                    fail,
  output logic [MEM_MACROS-1:0]   fail_map,
  output logic [MEM_MACROS-1:0]   untested_map,
  output logic                    first_valid,
  output logic [3:0]              first_macro,
  output logic [7:0]              first_addr,
  output logic [2:0]              first_element,
  output logic [7:0]              refused_count
);

  // Cycles from a read command at these outputs to its flag in fail_q: the
  // wrapper, the partition's port registers both ways, and the capture here.
  localparam int FAIL_LATENCY = WRAPPER_FAIL_LATENCY + SWEEP_PORT_STAGES + 1;

  localparam logic [MEM_MACROS-1:0] SWEEP_MASK = {{SWEEP_MACROS{1'b1}}, {SWEEP_MEM_FIRST{1'b0}}};

  // ==========================================================================
  // Start
  // ==========================================================================

  logic pin_previous;
  logic pin_rise;
  logic pin_refused;
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_previous <= 1'b0;
    end else begin
      pin_previous <= start_pin_sync;
    end
  end

  // A pin edge in the cycle that takes a sweep start is refused too, since
  // sweep_busy rises only after that cycle.
  assign pin_rise    = start_pin_sync & ~pin_previous;
  assign pin_refused = pin_rise & (sweep_busy | sweep_start_taken);
  assign start       = ~busy & (start_apb | (pin_rise & ~pin_refused));

  logic refused_clk;

  acq_clock_gate u_refused_gate (
    .clk       (clk),
    .enable    (pin_refused && refused_count != 8'hFF),
    .scan_en   (scan_en),
    .clk_gated (refused_clk)
  );

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else begin
      refused_count <= refused_count + 8'd1;
    end
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_ENABLE,
    BIST_RUN,
    BIST_IDLE_AFTER,
    BIST_DISABLE,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [3:0]  drain_count;

  logic element_down;
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;
  logic last_address;
  logic last_op;

  assign element_down   = (element == 3'd3) | (element == 3'd4);
  assign element_reads  = (element != 3'd0);
  assign element_writes = (element != 3'd5);
  assign read_value     = (element == 3'd2) | (element == 3'd4);
  assign write_value    = (element == 3'd1) | (element == 3'd3);
  assign last_address   = element_down ? (address == 8'd0) : (address == 8'd255);
  assign last_op        = (element_reads && element_writes) ? second_op : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= BIST_IDLE;
      second_op   <= 1'b0;
      drain_count <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_cmp    <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_cmp <= 1'b0;

      case (state)
        BIST_IDLE: begin
          if (start) begin
            busy    <= 1'b1;
            done    <= 1'b0;
            bist_en <= 1'b1;
            state   <= BIST_ENABLE;
          end
        end

        // One cycle with the enable up and no operation
        BIST_ENABLE: begin
          state <= BIST_RUN;
        end

        BIST_RUN: begin
          bist_men <= 1'b1;
          if (element_reads && !second_op) begin
            bist_ren <= 1'b1;
            bist_cmp <= 1'b1;
          end else begin
            bist_wen <= 1'b1;
          end

          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_address && element == 3'(BIST_ELEMENTS - 1)) begin
              state <= BIST_IDLE_AFTER;
            end
          end
        end

        BIST_IDLE_AFTER: begin
          state <= BIST_DISABLE;
        end

        BIST_DISABLE: begin
          bist_en     <= 1'b0;
          drain_count <= 4'(FAIL_LATENCY);
          state       <= BIST_DRAIN;
        end

        // Flags of the last reads are still in flight.
        BIST_DRAIN: begin
          if (drain_count == 4'd0) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= BIST_IDLE;
          end else begin
            drain_count <= drain_count - 4'd1;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Address and element
  // --------------------------------------------------------------------------

  logic address_load;
  logic address_clk;

  assign address_load = ((state == BIST_IDLE) & start) | ((state == BIST_RUN) & last_op);

  acq_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_load),
    .scan_en   (scan_en),
    .clk_gated (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
    end else if (state == BIST_IDLE) begin
      element <= '0;
      address <= '0;
    end else if (!last_address) begin
      address <= element_down ? address - 8'd1 : address + 8'd1;
    end else if (element != 3'(BIST_ELEMENTS - 1)) begin
      element <= element + 3'd1;
      address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Command address and data
  // --------------------------------------------------------------------------

  logic [2:0] command_element;
  logic       command_clk;

  acq_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (state == BIST_RUN),
    .scan_en   (scan_en),
    .clk_gated (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_addr <= address;
      bist_data <= (element_reads && !second_op) ? read_value : write_value;
    end
  end

  always_ff @(posedge command_clk) begin
    command_element <= element;
  end

  // ==========================================================================
  // Fail capture
  // ==========================================================================

  // The capture registers are read only while BIST is busy, and every busy
  // cycle follows a busy cycle or the start, so they load in those cycles
  // alone. After a core reset the delay line keeps its old contents while
  // bist_addr returns to 0. Its last stage is read only with a fail flag, and
  // none can arrive in the first cycles of the next run, because the reset
  // clears the whole fail path and no read comes before element 1.
  logic capture_load;
  logic capture_clk;

  assign capture_load = ((state == BIST_IDLE) & start) | busy;

  acq_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  // Element and address of each command, delayed to meet its fail flag
  logic [2:0] element_pipe [FAIL_LATENCY];
  logic [7:0] address_pipe [FAIL_LATENCY];

  always_ff @(posedge capture_clk) begin
    element_pipe[0] <= command_element;
    address_pipe[0] <= bist_addr;
    for (int stage = 1; stage < FAIL_LATENCY; stage++) begin
      element_pipe[stage] <= element_pipe[stage-1];
      address_pipe[stage] <= address_pipe[stage-1];
    end
  end

  logic [MEM_MACROS-1:0] fail_q;
  logic [MEM_MACROS-1:0] fail_masked;
  logic                  sweep_tested;
  logic [3:0]            first_index;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else begin
      fail_q <= {fail_sweep, fail_top};
    end
  end

  assign fail_masked = sweep_tested ? fail_q : (fail_q & ~SWEEP_MASK);

  always_comb begin
    first_index = '0;
    for (int macro = MEM_MACROS - 1; macro >= 0; macro--) begin
      if (fail_masked[macro]) begin
        first_index = 4'(macro);
      end
    end
  end

  // The switched macros count as tested only if the domain was ready at the
  // start and stayed ready to the end.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_tested <= 1'b0;
      fail_map     <= '0;
      untested_map <= '0;
      fail         <= 1'b0;
    end else if (state == BIST_IDLE && start) begin
      sweep_tested <= domain_ready;
      fail_map     <= '0;
      untested_map <= domain_ready ? '0 : SWEEP_MASK;
      fail         <= 1'b0;
    end else begin
      if (sweep_tested && !domain_ready) begin
        sweep_tested <= 1'b0;
        untested_map <= SWEEP_MASK;
        fail_map     <= (fail_map | fail_masked) & ~SWEEP_MASK;
      end else begin
        fail_map <= fail_map | fail_masked;
      end

      // A domain lost in the last cycle marks the macros not tested in the
      // same edge, so the loss counts here directly.
      if (state == BIST_DRAIN && drain_count == 4'd0) begin
        fail <= (fail_map != '0) | (untested_map != '0) | (fail_masked != '0)
              | (sweep_tested & ~domain_ready);
      end
    end
  end

  // First failure
  logic first_load;
  logic first_clk;

  assign first_load = ((state == BIST_IDLE) & start) | (busy & ~first_valid & (fail_masked != '0));

  acq_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .clk_gated (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      first_macro   <= '0;
      first_addr    <= '0;
      first_element <= '0;
    end else if (state == BIST_IDLE && start) begin
      first_valid   <= 1'b0;
      first_macro   <= '0;
      first_addr    <= '0;
      first_element <= '0;
    end else begin
      first_valid   <= 1'b1;
      first_macro   <= first_index;
      first_addr    <= address_pipe[FAIL_LATENCY-1];
      first_element <= element_pipe[FAIL_LATENCY-1];
    end
  end

endmodule
