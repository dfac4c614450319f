# ----------------------------------------------------------------------------
# place.tcl   Placement and scan stitching of acq_sweep
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $level 2_floorplan $extra_libs $sdc_file
source $flow_dir/scan.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch_chains $scan_chains $async_inputs $build_dir/$level/scan_chains.txt

# ----------------------------------------------------------------------------
# Reset and scan-enable trees and tie cells
# ----------------------------------------------------------------------------

# All are built by position before any repair, and their nets are kept from
# later buffering. The trees go first, so that no tie net is taken for one.
source $flow_dir/fanout_tree.tcl
build_reset_trees
build_port_tree $scan_enable scan_tree
split_tie_nets

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches needs a buffer of its own between it and the
# port register, so that the top sees one drive and one load at each pin.
buffer_ports

# This also builds the scan enable's buffer tree, which the kit's fanout
# limit of 8 requires.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Every supply pin must be on the grid.
foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage $level 3_place
write_verilog [stage_file $level 3_place v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_stage $level 3_place
