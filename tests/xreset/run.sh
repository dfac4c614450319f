#!/bin/bash
# ============================================================================
# run.sh  Four-state check of control outputs after reset
# ============================================================================

# The simulator command comes from make (SIMULATION in tools/tools.mk). The
# run fails when the command is missing, the simulation does not finish or
# any control output is unknown after reset.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ -z "${SIMULATION:-}" ]; then
  echo "xreset: SIMULATION is not set; run through make" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "xreset: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 2
fi

work=build/xreset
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
  sed -e 's|//.*||' -e '/^[[:space:]]*$/d' rtl/files.f
  echo "tests/xreset/tb_xreset.sv"
} > "$work/files.f"

timeout 600 $SIMULATION -f "$work/files.f" --top tb_xreset > "$work/sim.log" 2>&1
status=$?
grep "XRESET" "$work/sim.log"

if [ $status -ne 0 ] || ! grep -q "^XRESET PASS" "$work/sim.log"; then
  echo "xreset: FAIL (exit $status, log in $work/sim.log)"
  exit 1
fi
echo "xreset: PASS"
