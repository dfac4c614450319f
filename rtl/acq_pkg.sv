// ============================================================================
// acq_pkg.sv  Shared constants of Hilsar-ACQ
// ============================================================================

package acq_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES           = 2;
  localparam int SAMPLE_WIDTH    = 12;
  localparam int RATE_WIDTH      = 32;
  localparam int SET_WIDTH       = 6;
  localparam int HYP_WIDTH       = 8;
  localparam int COUNT_WIDTH     = 9;
  localparam int SCORE_WIDTH     = 32;
  localparam int CAPTURE_SAMPLES = 2048;
  localparam int MAX_HYPOTHESES  = 256;

  localparam logic [RATE_WIDTH-1:0] STEP_ONE = 32'h0100_0000;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  localparam int MEM_ADDR_WIDTH  = 8;
  localparam int MEM_INDEX_WIDTH = 4;
  localparam int COEF_WIDTH      = 64;
  localparam int SNAP_WIDTH      = 48;
  localparam int REC_WIDTH       = 32;
  localparam int SNAP_MACROS     = 4;

  localparam int MEM_COEF_A      = 0;
  localparam int MEM_COEF_B      = 1;
  localparam int MEM_ALL_LANES   = 15;

  function automatic int mem_lane(input int lane);
    return 2 + lane;
  endfunction

  function automatic int mem_snap(input int snap);
    return 2 + LANES + snap;
  endfunction

  localparam int MEM_REC_LO      = 2 + LANES + SNAP_MACROS;
  localparam int MEM_REC_HI      = MEM_REC_LO + 1;
  localparam int MEM_MACROS      = MEM_REC_HI + 1;

  // Partition macros are numbered from the first lane, so bit k of the
  // partition's bist_fail belongs to macro index k + SWEEP_MEM_FIRST.
  localparam int SWEEP_MEM_FIRST = mem_lane(0);
  localparam int SWEEP_MACROS    = MEM_MACROS - SWEEP_MEM_FIRST;

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  // Cycles from a BIST read command at a wrapper's inputs to its bist_fail.
  localparam int WRAPPER_FAIL_LATENCY = 4;

  // Port register stages that the partition adds to every BIST command and
  // fail flag (one in, one out). The top's wrappers add the same delay.
  localparam int SWEEP_PORT_STAGES    = 2;

  localparam int BIST_ELEMENTS        = 6;

  // --------------------------------------------------------------------------
  // Rail control
  // --------------------------------------------------------------------------

  localparam int RAIL_HOLD_CYCLES = 64;

  typedef enum logic [2:0] {
    RAIL_OFF  = 3'd0,
    RAIL_WAKE = 3'd1,
    RAIL_ON   = 3'd2,
    RAIL_ISO  = 3'd3,
    RAIL_DOWN = 3'd4
  } rail_state_t;

  // --------------------------------------------------------------------------
  // Register map (byte offsets)
  // --------------------------------------------------------------------------

  localparam int REG_ADDR_WIDTH = 12;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_STATUS_CLR     = 12'h00C;
  localparam logic [11:0] REG_LIVE_SET       = 12'h010;
  localparam logic [11:0] REG_LIVE_STEP      = 12'h014;
  localparam logic [11:0] REG_LIVE_GAIN      = 12'h018;
  localparam logic [11:0] REG_LIVE_FREQ      = 12'h01C;
  localparam logic [11:0] REG_LOCK_CFG       = 12'h020;
  localparam logic [11:0] REG_LIVE_MON       = 12'h024;
  localparam logic [11:0] REG_SWEEP_COUNT    = 12'h030;
  localparam logic [11:0] REG_SWEEP_STEP0    = 12'h034;
  localparam logic [11:0] REG_SWEEP_STEP_INC = 12'h038;
  localparam logic [11:0] REG_SWEEP_SET      = 12'h03C;
  localparam logic [11:0] REG_SWEEP_CMD      = 12'h040;
  localparam logic [11:0] REG_SWEEP_STATUS   = 12'h044;
  localparam logic [11:0] REG_SWEEP_CYCLES   = 12'h048;
  localparam logic [11:0] REG_SEED_STEP      = 12'h050;
  localparam logic [11:0] REG_SEED_INFO      = 12'h054;
  localparam logic [11:0] REG_SEED_SCORE     = 12'h058;
  localparam logic [11:0] REG_SEED_CMD       = 12'h05C;
  localparam logic [11:0] REG_RAIL_CTRL      = 12'h060;
  localparam logic [11:0] REG_RAIL_STATUS    = 12'h064;
  localparam logic [11:0] REG_BIST_CMD       = 12'h070;
  localparam logic [11:0] REG_BIST_STATUS    = 12'h074;
  localparam logic [11:0] REG_BIST_MAP       = 12'h078;
  localparam logic [11:0] REG_BIST_FIRST     = 12'h07C;
  localparam logic [11:0] REG_MEM_ADDR       = 12'h080;
  localparam logic [11:0] REG_MEM_WDATA_LO   = 12'h084;
  localparam logic [11:0] REG_MEM_WDATA_HI   = 12'h088;
  localparam logic [11:0] REG_MEM_CMD        = 12'h08C;
  localparam logic [11:0] REG_MEM_RDATA_LO   = 12'h090;
  localparam logic [11:0] REG_MEM_RDATA_HI   = 12'h094;

  localparam logic [31:0] ID_VALUE           = 32'h4143_5101;

endpackage
