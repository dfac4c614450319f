# ============================================================================
# setup.sh  Common start of the four-state checks
# ============================================================================

# Sourced by each check's run.sh with CHECK set. Leaves the shell in the
# repository with WORK made, or stops the check with exit 2 when make did
# not name the simulator or the kit is missing. CHECK_BUILD names another
# build folder, such as an ECO's, and SOURCE_DIR another copy of the RTL
# and test cases. A relative path in either counts from the repository.

cd "$(dirname "${BASH_SOURCE[0]}")/../.." || exit 1

if [ -z "${SIMULATION:-}" ]; then
  echo "$CHECK: SIMULATION is not set; run through make" >&2
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "$CHECK: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 2
fi

CHECK_BUILD=${CHECK_BUILD:-build}
WORK=$CHECK_BUILD/$CHECK
mkdir -p "$WORK"

# Kit cell and SRAM models, for RTL and netlists alike
kit_models() {
  local models=$PDK_ROOT/ihp-sg13g2/libs.ref
  echo "+define+FUNCTIONAL"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in 256x64 256x48 256x32; do
    echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
}

# RTL sources without comments or blank lines
rtl_sources() {
  sed -e 's|//.*||' -e '/^[[:space:]]*$/d' -e "s|^|${SOURCE_DIR:+$SOURCE_DIR/}|" "${SOURCE_DIR:-.}/rtl/files.f"
}

# One simulation of the list $WORK/NAME.f, logged in $WORK/NAME.log
simulate() {
  local name=$1 top=$2 seconds=$3
  timeout "$seconds" $SIMULATION -f "$WORK/$name.f" --top "$top" > "$WORK/$name.log" 2>&1
}

# Verdict of the check and its planted fault, with the reason for each miss
finish() {
  local normal_pass=$1 fault_seen=$2 normal_miss=$3 fault_miss=$4
  if [ "$normal_pass" -eq 1 ] && [ "$fault_seen" -eq 1 ]; then
    echo "$CHECK: PASS"
    exit 0
  fi
  [ "$normal_pass" -eq 1 ] || echo "$CHECK: FAIL, $normal_miss"
  [ "$fault_seen" -eq 1 ] || echo "$CHECK: FAIL, $fault_miss"
  exit 1
}
