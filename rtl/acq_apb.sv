// ============================================================================
// acq_apb.sv  APB slave and request bridge to the core clock
// ============================================================================

module acq_apb (
  // APB clock domain
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,

  // Core clock domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // ==========================================================================
  // APB half
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        psel_q;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [31:0] pwdata_q;

  // No reset, so that a transfer that begins while the reset synchronizer
  // is still releasing is seen once the APB half leaves reset.
  always_ff @(posedge apb_pclk) begin
    psel_q <= apb_psel;
  end

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------

  logic ack;
  logic core_busy;
  logic ack_sync;
  logic busy_sync;
  logic core_reset_set;
  logic core_in_reset;

  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Resets to busy, so that after an APB reset no request is raised until
  // the core has finished any access it had already taken.
  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // Set at once by the core reset and released on an APB clock edge. Both
  // edges then pass two more flops before any APB logic reads the flag. The
  // APB reset leaves those flops alone, so it never shows the core in reset.
  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_set <= 1'b1;
    end else begin
      core_reset_set <= 1'b0;
    end
  end

  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1), .HAS_RESET(1'b0)) u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_reset_set),
    .q     (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        pready_q2;
  logic        transfer;
  logic [31:0] core_rdata;
  logic        core_error;

  // The registered PSEL of a finished access phase stays high for the two
  // cycles after it, so those cycles never start a transfer.
  assign transfer = psel_q & ~apb_pready & ~pready_q2;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      pready_q2   <= 1'b0;
    end else begin
      pready_q2   <= apb_pready;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (transfer) begin
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (core_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_IDLE;
          end else if (!ack_sync && !busy_sync) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end

        APB_REQUEST: begin
          if (core_in_reset) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_IDLE;
          end else if (ack_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= core_error;
            apb_state   <= APB_IDLE;
          end
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic prdata_load;
  logic prdata_clk;

  assign prdata_load = ((apb_state == APB_WAIT) & core_in_reset)
                     | ((apb_state == APB_REQUEST) & (core_in_reset | ack_sync));

  acq_clock_gate u_prdata_gate (
    .clk       (apb_pclk),
    .enable    (prdata_load),
    .scan_en   (scan_en),
    .clk_gated (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (apb_state == APB_REQUEST && !core_in_reset && !core_error) begin
      apb_prdata <= core_rdata;
    end else begin
      apb_prdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer registers
  // --------------------------------------------------------------------------

  // The bus registers have no reset either and are read only in APB_WAIT.
  // Each cycle of APB_WAIT follows one of APB_WAIT or one of APB_IDLE with
  // a transfer, so they load in those cycles alone.
  logic bus_load;
  logic bus_clk;

  assign bus_load = ((apb_state == APB_IDLE) & transfer) | (apb_state == APB_WAIT);

  acq_clock_gate u_bus_gate (
    .clk       (apb_pclk),
    .enable    (bus_load),
    .scan_en   (scan_en),
    .clk_gated (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // Held while the request is up; never cleared by the APB reset, because
  // the core may still be reading them for an access it has taken.
  logic request_load;
  logic request_clk;

  assign request_load = (apb_state == APB_WAIT) & ~core_in_reset & ~ack_sync & ~busy_sync;

  acq_clock_gate u_request_gate (
    .clk       (apb_pclk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .clk_gated (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= pwrite_q;
    request_addr  <= paddr_q;
    request_wdata <= pwdata_q;
  end

  // ==========================================================================
  // Core half
  // ==========================================================================

  logic request_sync;

  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Core-in-reset flag, followed through its rise and fall
  logic flag_seen;
  logic flag_risen;
  logic bridge_ready;

  acq_sync2 #(.WIDTH(1), .RESET_VALUE(1'b0)) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (flag_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_risen <= 1'b0;
    end else if (flag_seen) begin
      flag_risen <= 1'b1;
    end
  end

  // The APB half ends its access and drops its request in the edge that
  // first sees the flag, so the request is low before the flag falls.
  assign bridge_ready = flag_risen & ~flag_seen;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_seen_low;

  // A request is taken only after it was seen low once the flag has risen
  // and fallen again after the reset, so that a request that the APB half
  // ends with PSLVERR for this reset is never executed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state       <= CORE_IDLE;
      request_seen_low <= 1'b0;
      core_busy        <= 1'b0;
      ack              <= 1'b0;
      access_valid     <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (!request_sync) begin
            request_seen_low <= bridge_ready;
          end else if (request_seen_low) begin
            request_seen_low <= 1'b0;
            core_busy        <= 1'b1;
            access_valid     <= 1'b1;
            core_state       <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          if (access_done) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!request_sync) begin
            ack              <= 1'b0;
            core_busy        <= 1'b0;
            request_seen_low <= 1'b1;
            core_state       <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Access registers
  logic access_clk;

  acq_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (core_state == CORE_IDLE && request_sync && request_seen_low),
    .scan_en   (scan_en),
    .clk_gated (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_addr  <= request_addr;
    access_wdata <= request_wdata;
  end

  // Read data and error stay stable while the acknowledge is up. The core
  // reset leaves them alone.
  logic response_clk;

  acq_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (core_state == CORE_ACCESS && access_done),
    .scan_en   (scan_en),
    .clk_gated (response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_rdata <= access_rdata;
    core_error <= access_error;
  end

endmodule
