// ============================================================================
// tb_defs.svh  Register map and memory indices seen by the testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] STATUS_CLR     = 12'h00C;
  localparam logic [11:0] LIVE_SET       = 12'h010;
  localparam logic [11:0] LIVE_STEP      = 12'h014;
  localparam logic [11:0] LIVE_GAIN      = 12'h018;
  localparam logic [11:0] LIVE_FREQ      = 12'h01C;
  localparam logic [11:0] LOCK_CFG       = 12'h020;
  localparam logic [11:0] LIVE_MON       = 12'h024;
  localparam logic [11:0] SWEEP_COUNT    = 12'h030;
  localparam logic [11:0] SWEEP_STEP0    = 12'h034;
  localparam logic [11:0] SWEEP_STEP_INC = 12'h038;
  localparam logic [11:0] SWEEP_SET      = 12'h03C;
  localparam logic [11:0] SWEEP_CMD      = 12'h040;
  localparam logic [11:0] SWEEP_STATUS   = 12'h044;
  localparam logic [11:0] SWEEP_CYCLES   = 12'h048;
  localparam logic [11:0] SEED_STEP      = 12'h050;
  localparam logic [11:0] SEED_INFO      = 12'h054;
  localparam logic [11:0] SEED_SCORE     = 12'h058;
  localparam logic [11:0] SEED_CMD       = 12'h05C;
  localparam logic [11:0] RAIL_CTRL      = 12'h060;
  localparam logic [11:0] RAIL_STATUS    = 12'h064;
  localparam logic [11:0] BIST_CMD       = 12'h070;
  localparam logic [11:0] BIST_STATUS    = 12'h074;
  localparam logic [11:0] BIST_MAP       = 12'h078;
  localparam logic [11:0] BIST_FIRST     = 12'h07C;
  localparam logic [11:0] MEM_ADDR       = 12'h080;
  localparam logic [11:0] MEM_WDATA_LO   = 12'h084;
  localparam logic [11:0] MEM_WDATA_HI   = 12'h088;
  localparam logic [11:0] MEM_CMD        = 12'h08C;
  localparam logic [11:0] MEM_RDATA_LO   = 12'h090;
  localparam logic [11:0] MEM_RDATA_HI   = 12'h094;

  localparam logic [31:0] ID_VALUE       = 32'h4143_5101;

  // RAIL_STATUS ready bit
  localparam int RAIL_READY = 3;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  localparam int MEM_COEF_A    = 0;
  localparam int MEM_COEF_B    = 1;
  localparam int MEM_LANE0     = 2;
  localparam int MEM_SNAP0     = 2 + LANES;
  localparam int MEM_REC_LO    = 2 + LANES + 4;
  localparam int MEM_REC_HI    = MEM_REC_LO + 1;
  localparam int MEM_ALL_LANES = 15;
  localparam int MACROS        = MEM_REC_HI + 1;

  localparam logic [15:0] SWITCHED_MACROS = 16'((1 << MACROS) - 4);
  localparam logic [15:0] ALL_MACROS      = 16'((1 << MACROS) - 1);

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  // Cycles from rst_n release, or from rail_off_ok falling, before the
  // switched domain may open again
  localparam int RAIL_HOLD_CYCLES = 64;

  // Longest wait for one APB transfer, in apb_pclk cycles
  localparam int APB_TIMEOUT = 400;
