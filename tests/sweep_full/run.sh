#!/usr/bin/env bash
# ============================================================================
# run.sh  Sweeps of 255 and 256 hypotheses on the RTL
# ============================================================================

# The two sweeps take about a million cycles, beyond the sign-off bench's
# time budget, so they run here with the simulator that make names
# (SIMULATION in tools/tools.mk).

set -u
cd "$(dirname "$0")/../.."

if [ -z "${SIMULATION:-}" ]; then
  echo "sweep_full: SIMULATION is not set; run through make" >&2
  exit 2
fi
if [ ! -d "${PDK_ROOT:-}/ihp-sg13g2" ]; then
  echo "sweep_full: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 2
fi

work=build/sweep_full
mkdir -p "$work"

# File list: kit models, then the RTL, then the testbench
models=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo "+define+FUNCTIONAL"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in 256x64 256x48 256x32; do
    echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "+incdir+tb"
  sed -e 's|//.*||' -e '/^[[:space:]]*$/d' rtl/files.f
  echo "tb/tb_hilsar_acq.sv"
} > "$work/files.f"

timeout 1800 $SIMULATION -f "$work/files.f" --top tb_hilsar_acq +test=sweep_full +period_ns=7.142 > "$work/sim.log" 2>&1
status=$?
grep -E "BENCH|FIGURE" "$work/sim.log" | tail -5

if [ $status -ne 0 ] || [ "$(tail -1 "$work/sim.log")" != "BENCH PASS" ]; then
  echo "sweep_full: FAIL (exit $status, log in $work/sim.log)"
  exit 1
fi
echo "sweep_full: PASS"
