#!/bin/bash
# ============================================================================
# run.sh  Isolation check with VDD_SW off, four states
# ============================================================================

# The simulator command comes from make (SIMULATION in tools/tools.mk), and
# the register list from an elaboration of the RTL. The script runs two
# modes, and fails unless both give the wanted verdict:
#   normal        every partition output unknown after the power-down
#                 sequence; no always-on register or output port may become
#                 unknown (ISO PASS)
#   clamps open   the same with every isolation clamp forced open; the check
#                 must see unknowns get through (ISO FAIL), or it is blind

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ -z "${SIMULATION:-}" ]; then
  echo "iso: SIMULATION is not set; run through make" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "iso: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 2
fi

work=build/iso
mkdir -p "$work"

# Always-on registers, partition outputs and clamps
if ! python3 tests/iso/list_flops.py "$work/iso_design.svh" "$work/elaboration"; then
  echo "iso: FAIL, the register list could not be made" >&2
  exit 1
fi

# File list: kit models, then the RTL, then the testbench
models=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo "+define+FUNCTIONAL"
  echo "+incdir+$work"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in 256x64 256x48 256x32; do
    echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  sed -e 's|//.*||' -e '/^[[:space:]]*$/d' rtl/files.f
} > "$work/files.f"
{ cat "$work/files.f"; echo "tests/iso/tb_iso.sv"; } > "$work/normal.f"
{ cat "$work/files.f"; echo "+define+ISO_CLAMPS_OPEN"; echo "tests/iso/tb_iso.sv"; } > "$work/open.f"

# Normal mode
timeout 900 $SIMULATION -f "$work/normal.f" --top tb_iso > "$work/normal.log" 2>&1
normal_status=$?
grep "^ISO" "$work/normal.log"
normal_pass=0
if [ $normal_status -eq 0 ] && grep -q "^ISO PASS" "$work/normal.log"; then
  normal_pass=1
fi

# Clamps forced open: the check has to fail
timeout 900 $SIMULATION -f "$work/open.f" --top tb_iso > "$work/open.log" 2>&1
open_status=$?
open_seen=0
if [ $open_status -ne 0 ] && grep -q "^ISO FAIL: always-on register\|^ISO FAIL: output port" \
     "$work/open.log"; then
  open_seen=1
fi
echo "clamps open: $(grep -c '^ISO FAIL' "$work/open.log") failure lines, exit $open_status"

if [ $normal_pass -eq 1 ] && [ $open_seen -eq 1 ]; then
  echo "iso: PASS"
  exit 0
fi
[ $normal_pass -eq 1 ] || echo "iso: FAIL, unknowns got through the isolation (log in $work/normal.log)"
[ $open_seen -eq 1 ] || echo "iso: FAIL, open clamps went unseen (log in $work/open.log)"
exit 1
