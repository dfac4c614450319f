# ----------------------------------------------------------------------------
# route.tcl   Global and detailed routing of acq_sweep
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The port budgets are read against the built tree.
set ::clock_tree_built 1
load_stage $level 4_cts $extra_libs $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 is crowded by the cells' pins and Metal3 by the SRAMs' pin edges,
# so the router keeps more of their tracks free. The channels through the
# macro rows need most of Metal2 and Metal4, which the heavier adjustments
# for speed (0.65 and 0.5 low, 0.15 high) overflowed.
foreach {layer adjustment} {
    Metal1    0.50
    Metal2    0.40
    Metal3    0.30
    Metal4    0.10
    Metal5    0.10
} {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/$level/5_route.congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_setup
repair_hold -global_routing
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells break the kit's Metal1 spacing rule M1.b, so the gaps take
# plain fill cells.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/$level/5_route.drc.rpt
check_antennas

# The database is written before extraction, which drops the router's
# patches.
save_stage $level 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_stage $level 5_route
report_routed_slack $level 5_route
report_sram_clock_lead
report_port_register_spread clk
