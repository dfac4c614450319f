#!/bin/bash
# ============================================================================
# run.sh  March C- on the final netlists
# ============================================================================

# The simulator and layout commands come from make (SIMULATION and LAYOUT in
# tools/tools.mk). Two modes run, and both must give the wanted verdict:
#   normal             a clean run, then planted faults in COEF A, SNAP 0
#                      and both, each found at its own macro and address
#                      (BIST PASS)
#   fault when clean   a cell of COEF B stuck during the clean run, which
#                      the check must report (BIST FAIL: clean), or it is blind

set -u

CHECK=bist_netlist
# shellcheck source=tests/common/setup.sh
source "$(dirname "$0")/../common/setup.sh"

# shellcheck source=tests/final_netlists.sh
source tests/final_netlists.sh
final_netlists || { echo "$CHECK: FAIL, no netlists"; exit 1; }

# The package gives the register offsets and macro indices
package=${SOURCE_DIR:+$SOURCE_DIR/}rtl/acq_pkg.sv
{ cat "$WORK/netlists.f"; echo "+incdir+tests/common"; echo "$package"; echo "tests/bist_netlist/tb_bist_netlist.sv"; } > "$WORK/normal.f"
{ cat "$WORK/netlists.f"; echo "+incdir+tests/common"; echo "$package"; echo "+define+BIST_FAULT_IN_CLEAN_RUN"; echo "tests/bist_netlist/tb_bist_netlist.sv"; } > "$WORK/fault.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

simulate normal tb_bist_netlist 1800
normal_status=$?
grep "^BIST\|^FIGURE" "$WORK/normal.log"
normal_pass=0
if [ $normal_status -eq 0 ] && grep -q "^BIST PASS" "$WORK/normal.log"; then
  normal_pass=1
fi

# A fault in the clean run: the check has to fail
simulate fault tb_bist_netlist 1800
fault_status=$?
fault_seen=0
if [ $fault_status -ne 0 ] && grep -q "^BIST FAIL: clean" "$WORK/fault.log"; then
  fault_seen=1
fi
echo "fault when clean: $(grep -c '^BIST FAIL' "$WORK/fault.log") failure lines, exit $fault_status"
grep "^BIST clean\|^BIST FAIL: clean" "$WORK/fault.log"

finish $normal_pass $fault_seen \
  "March C- on the netlists failed (exit $normal_status, log in $WORK/normal.log)" \
  "a fault in the clean run went unseen (log in $WORK/fault.log)"
