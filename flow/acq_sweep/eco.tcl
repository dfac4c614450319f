# ----------------------------------------------------------------------------
# eco.tcl   Last repairs on the routed acq_sweep
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
load_stage $level 5_route $extra_libs $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file $level 5_route spef]
read_corner_spef [stage_file $level 5_route spef]

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d limit misses" $setup_slack $hold_slack $limit_misses]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only a layout that misses, or is under the setup margin, is touched,
# because every round reroutes the changed nets and their neighbours.
set sram_misses [llength [sram_hold_misses]]
puts "ECO: $sram_misses SRAM inputs under their hold margin"
if {$setup_slack < $setup_margin || $hold_slack < 0 || $limit_misses > 0 || $sram_misses > 0} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_setup
    repair_hold extracted
    detailed_placement
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $build_dir/$level/6_final.drc.rpt
    check_antennas
} else {
    puts "ECO: nothing to repair"
}

# The sign-off configuration reads final.def.
save_stage $level 6_final
file copy -force [stage_file $level 6_final odb] [stage_file $level final odb]
file copy -force [stage_file $level 6_final def] [stage_file $level final def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_stage $level 6_final
report_routed_slack $level 6_final
