# ============================================================================
# synth.tcl  gatesyn synthesis of one level
# ============================================================================

# Words: LEVEL FOLDER. The netlist is FOLDER/synth.v, and the reports and
# the stages for the equivalence check go to FOLDER/synth.
lassign $argv level folder
set output $folder/synth
file mkdir $output

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

# Scan flops come in with the scan swap after the floorplan, and clock gates
# only through the wrapper that instantiates sg13g2_slgcp_1.
read_liberty -dont_use {
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_*
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold sg13g2_dfrbp_2
} $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

foreach size {256x64 256x48 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list

# The top takes the partition as a hardened block. Its boundary is registered
# on both sides, so synthesis needs no timing view of it.
if {$level eq "hilsar_acq"} {
  read_rtl -top $level -blackbox acq_sweep {*}$sources
  set_reset_inputs {rst_n apb_presetn}
} else {
  read_rtl -top $level {*}$sources
  set_reset_inputs {rst_n}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and none is dropped for being
# constant or equal to another, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart, so that every cell name begins with its unit's path.
set_keep_hierarchy -all -min_size 100 -in_place

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Clock gates stay as instantiated, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $output/stages

write_netlist -flat -paths $folder/synth.v
write_register_record -flat $output/registers.tsv
write_reference -findings $output/reference_findings.txt $output/reference.v

report_results            > $output/results.txt
report_cell_usage         > $output/cells_by_module.txt
report_cell_usage -flat   > $output/cells.txt
report_estimate           > $output/estimate.txt
report_check_types        > $output/design_rules.txt
report_self_check         > $output/self_check.txt
