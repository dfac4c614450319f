// ============================================================================
// acq_coef_bank.sv  Double-buffered coefficient SRAM pair
// ============================================================================

module acq_coef_bank
  import acq_pkg::*;
#(
  parameter int EXTRA_FAIL_DELAY = SWEEP_PORT_STAGES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        bank_sel,
  input  logic        live_idle,
  output logic        bank_active,
  output logic        swap_pending,

  input  logic        coef_men,
  input  logic        coef_ren,
  input  logic [7:0]  coef_addr,
  output logic [63:0] coef_rdata,

  input  logic        load_req,
  input  logic        load_write,
  input  logic        load_bank,
  input  logic [7:0]  load_addr,
  input  logic [63:0] load_wdata,
  output logic        load_ack,
  output logic        load_error,
  output logic [63:0] load_rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  output logic [1:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Bank swap
  // --------------------------------------------------------------------------

  // A pending swap takes effect with the first read of a refill (order 3), so
  // the four words of one refill always come from one bank.
  logic interp_read;
  logic refill_first;
  logic interp_bank;
  logic swap_now;

  assign swap_pending = bank_sel ^ bank_active;
  assign interp_read  = coef_men & coef_ren;
  assign refill_first = interp_read & (coef_addr[1:0] == 2'd3);
  assign swap_now     = swap_pending & (refill_first | live_idle);
  assign interp_bank  = swap_now ? bank_sel : bank_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_active <= 1'b0;
    end else if (swap_now) begin
      bank_active <= bank_sel;
    end
  end

  // --------------------------------------------------------------------------
  // Load port
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_ISSUE,
    LOAD_READ,
    LOAD_DONE
  } load_state_t;

  load_state_t load_state;
  logic        op_write;
  logic        op_bank;
  logic [7:0]  op_addr;
  logic [63:0] op_wdata;
  logic [1:0]  read_wait;
  logic        op_blocked;
  logic        op_issue;
  logic        refused;

  // Writes go only to the bank that is neither active nor about to be.
  assign refused    = load_write & ((load_bank == bank_active) | (load_bank == bank_sel));
  assign op_blocked = interp_read & (interp_bank == op_bank);
  assign op_issue   = (load_state == LOAD_ISSUE) & ~op_blocked;

  logic load_take;

  assign load_take = (load_state == LOAD_IDLE) & load_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_ack   <= 1'b0;
      load_error <= 1'b0;
      read_wait  <= '0;
    end else begin
      load_ack   <= 1'b0;
      load_error <= 1'b0;
      case (load_state)
        LOAD_IDLE: begin
          if (load_req) begin
            if (refused) begin
              load_ack   <= 1'b1;
              load_error <= 1'b1;
            end else begin
              load_state <= LOAD_ISSUE;
            end
          end
        end
        LOAD_ISSUE: begin
          if (op_issue) begin
            if (op_write) begin
              load_state <= LOAD_DONE;
            end else begin
              load_state <= LOAD_READ;
              read_wait  <= 2'd1;
            end
          end
        end
        LOAD_READ: begin
          if (read_wait == 2'd0) begin
            load_state <= LOAD_DONE;
          end
          read_wait <= read_wait - 2'd1;
        end
        default: begin
          load_state <= LOAD_IDLE;
          load_ack   <= 1'b1;
        end
      endcase
    end
  end

  // Operation and write data
  logic op_clk;
  logic wdata_clk;

  acq_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (load_take & ~refused),
    .scan_en   (scan_en),
    .clk_gated (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_bank  <= 1'b0;
      op_addr  <= '0;
    end else begin
      op_write <= load_write;
      op_bank  <= load_bank;
      op_addr  <= load_addr;
    end
  end

  acq_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (load_take),
    .scan_en   (scan_en),
    .clk_gated (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    op_wdata <= load_wdata;
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------

  logic        men [2];
  logic        wen [2];
  logic        ren [2];
  logic [7:0]  addr [2];
  logic [63:0] rdata [2];
  logic [1:0]  interp_bank_delay;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic interp_hit;
    logic load_hit;

    assign interp_hit = interp_read & (interp_bank == 1'(bank));
    assign load_hit   = op_issue & (op_bank == 1'(bank));

    assign men[bank]  = interp_hit | load_hit;
    assign wen[bank]  = load_hit & op_write;
    assign ren[bank]  = interp_hit | (load_hit & ~op_write);
    assign addr[bank] = interp_hit ? coef_addr : op_addr;

    acq_sram #(
      .WIDTH            (64),
      .EXTRA_FAIL_DELAY (EXTRA_FAIL_DELAY)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .men       (men[bank]),
      .wen       (wen[bank]),
      .ren       (ren[bank]),
      .addr      (addr[bank]),
      .din       (op_wdata),
      .rdata     (rdata[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_fail (bist_fail[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_bank_delay <= '0;
    end else begin
      interp_bank_delay <= {interp_bank_delay[0], interp_bank};
    end
  end

  assign coef_rdata = interp_bank_delay[1] ? rdata[1] : rdata[0];

  logic load_rdata_clk;

  acq_clock_gate u_load_rdata_gate (
    .clk       (clk),
    .enable    ((load_state == LOAD_READ) & (read_wait == 2'd0)),
    .scan_en   (scan_en),
    .clk_gated (load_rdata_clk)
  );

  always_ff @(posedge load_rdata_clk) begin
    load_rdata <= rdata[op_bank];
  end

endmodule
