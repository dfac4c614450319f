#!/bin/bash
# ============================================================================
# run.sh  Four-state check of control outputs after reset
# ============================================================================

# The simulator command comes from make (SIMULATION in tools/tools.mk). The
# run fails when the command is missing, the simulation does not finish or
# any control output is unknown after reset.

set -u

CHECK=xreset
# shellcheck source=tests/common/setup.sh
source "$(dirname "$0")/../common/setup.sh"

# File list: kit models, then the RTL, then the testbench
{
  kit_models
  echo "+incdir+tests/common"
  rtl_sources
  echo "tests/xreset/tb_xreset.sv"
} > "$WORK/files.f"

timeout 600 $SIMULATION -f "$WORK/files.f" --top tb_xreset > "$WORK/sim.log" 2>&1
status=$?
grep "XRESET" "$WORK/sim.log"

if [ $status -ne 0 ] || ! grep -q "^XRESET PASS" "$WORK/sim.log"; then
  echo "$CHECK: FAIL (exit $status, log in $WORK/sim.log)"
  exit 1
fi
echo "$CHECK: PASS"
