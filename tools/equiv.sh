#!/usr/bin/env bash
# ============================================================================
# equiv.sh  eqcheck of a level's netlist against its RTL
# ============================================================================

# Usage: tools/equiv.sh LEVEL NETLIST SYNTHESIS FOLDER
# SYNTHESIS is the level's synthesis folder, which holds the reference that
# was written from the same reading of the RTL, and the stages as hints.
set -euo pipefail

level=$1
netlist=$2
synthesis=$3
folder=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# ----------------------------------------------------------------------------
# Inputs one folder below the real working folder
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder.
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp "$synthesis/reference.v" "$synthesis/reference.v.boxes" "$work/in/"
cp "$synthesis/reference_findings.txt" "$work/in/findings.txt"
cp -r "$synthesis/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Scan outputs are tied low in the RTL and carry the chains in the netlist,
# so they are compared in neither. The top's two clocks are asynchronous, and
# the control rule would refuse their crossings.
if [ "$level" = hilsar_acq ]; then
  scan_outputs=test_scan_out
  scan_enable=test_scan_en
  clocks="['clk', 'apb_pclk']"
  resets="{rst_n: 0, apb_presetn: 0}"
  control_rule=off
else
  scan_outputs=scan_out
  scan_enable=scan_en
  clocks="['clk']"
  resets="{rst_n: 0}"
  control_rule=on
fi

python3 tools/remove_port.py "$work/in/reference.v" "$level" "$scan_outputs"
python3 tools/remove_port.py "$work/in/netlist.v" "$level" "$scan_outputs"

# An x in the RTL (a default arm, an unread case) may take any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An equal netlist of the partition is proved in about a minute, but a fault
# deep in a datapath may end with no answer only when the budget runs out.
# The budget of 900 s keeps the landing checks near their 20 minutes.

liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
reset: $resets
reset_cycles: 2
constants: {$scan_enable: 0}
control_rule: $control_rule
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 900
EOF

cd "$work"
eqcheck --config job.yaml
