#!/usr/bin/env bash
# ============================================================================
# run.sh  Sweeps of 255 and 256 hypotheses on the RTL
# ============================================================================

# The two sweeps take about a million cycles, beyond the sign-off bench's
# time budget, so they run here with the simulator that make names
# (SIMULATION in tools/tools.mk).

set -u

CHECK=sweep_full
# shellcheck source=tests/common/setup.sh
source "$(dirname "$0")/../common/setup.sh"

# File list: kit models, then the RTL, then the testbench
{
  kit_models
  echo "+incdir+tb"
  rtl_sources
  echo "tb/tb_hilsar_acq.sv"
} > "$WORK/files.f"

timeout 1800 $SIMULATION -f "$WORK/files.f" --top tb_hilsar_acq +test=sweep_full +period_ns=7.142 > "$WORK/sim.log" 2>&1
status=$?
grep -E "BENCH|FIGURE" "$WORK/sim.log" | tail -5

if [ $status -ne 0 ] || [ "$(tail -1 "$WORK/sim.log")" != "BENCH PASS" ]; then
  echo "$CHECK: FAIL (exit $status, log in $WORK/sim.log)"
  exit 1
fi
echo "$CHECK: PASS"
