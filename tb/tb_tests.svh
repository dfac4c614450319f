// ============================================================================
// tb_tests.svh  Test groups of the testbench
// ============================================================================

  `include "tb_common.svh"
  `include "tb_live.svh"
  `include "tb_test_rail.svh"
  `include "tb_test_bist.svh"
  `include "tb_test_reset.svh"
  `include "tb_test_regs.svh"
  `include "tb_test_live.svh"
  `include "tb_test_lock.svh"
  `include "tb_test_sweep.svh"
