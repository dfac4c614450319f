# ----------------------------------------------------------------------------
# cts.tcl   First clock tree of acq_sweep
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $level 3_place $extra_libs $sdc_file

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival at the port registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

save_stage $level 4_cts

source $flow_dir/report.tcl
report_stage $level 4_cts
