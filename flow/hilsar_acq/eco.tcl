# ----------------------------------------------------------------------------
# eco.tcl   Timing repair on the routed hilsar_acq and final views
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set ::clock_tree_built 1
load_stage $level 5_route $extra_libs $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set extraction_rules $orfs_ihp/rcx_patterns.rules

# Timing sees the extracted wires only once they are read back as SPEF.
proc extract_and_time {label} {
    global extraction_rules sdc_file level
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [stage_file $level 5_route_$label spef]
    read_spef [stage_file $level 5_route_$label spef]
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "Extracted %s: worst setup %.3f ns, TNS %.3f ns, worst hold %.3f ns" $label $setup $tns $hold]
    return [list $setup $hold]
}

lassign [extract_and_time routed] setup hold

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only a failing design is touched: fill comes out, repairs are placed and
# routed incrementally, and fill goes back.
set sram_misses [llength [sram_hold_misses]]
puts "ECO: $sram_misses SRAM inputs under their hold margin"
if {$setup < 0.0 || $hold < 0.0 || $sram_misses > 0} {
    remove_fillers
    global_route -start_incremental
    repair_setup
    repair_hold extracted
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    global_route -end_incremental
    set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build_dir/$level/6_final_drc.rpt
    set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
    extract_and_time repaired
}

check_antennas -report_file $build_dir/$level/6_final_antenna.rpt
foreach net $supply_nets {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage $level 6_final
write_db  $build_dir/$level/final.odb
write_def $build_dir/$level/final.def
write_verilog $build_dir/$level/final.v

source $flow_dir/report.tcl
report_stage $level 6_final
