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

CHECK=iso
# shellcheck source=tests/common/setup.sh
source "$(dirname "$0")/../common/setup.sh"

# Always-on registers, partition outputs and clamps
if ! python3 tests/iso/list_flops.py "$WORK/iso_design.svh" "$WORK/elaboration"; then
  echo "$CHECK: FAIL, the register list could not be made" >&2
  exit 1
fi

# File list: kit models, then the RTL, then the testbench
{
  kit_models
  echo "+incdir+tests/common"
  echo "+incdir+$WORK"
  rtl_sources
} > "$WORK/files.f"
{ cat "$WORK/files.f"; echo "tests/iso/tb_iso.sv"; } > "$WORK/normal.f"
{ cat "$WORK/files.f"; echo "+define+ISO_CLAMPS_OPEN"; echo "tests/iso/tb_iso.sv"; } > "$WORK/open.f"

# Normal mode
simulate normal tb_iso 900
normal_status=$?
grep "^ISO" "$WORK/normal.log"
normal_pass=0
if [ $normal_status -eq 0 ] && grep -q "^ISO PASS" "$WORK/normal.log"; then
  normal_pass=1
fi

# Clamps forced open: the check has to fail
simulate open tb_iso 900
open_status=$?
open_seen=0
if [ $open_status -ne 0 ] && grep -q "^ISO FAIL: always-on register\|^ISO FAIL: output port" \
     "$WORK/open.log"; then
  open_seen=1
fi
echo "clamps open: $(grep -c '^ISO FAIL' "$WORK/open.log") failure lines, exit $open_status"

finish $normal_pass $open_seen \
  "unknowns got through the isolation (log in $WORK/normal.log)" \
  "open clamps went unseen (log in $WORK/open.log)"
