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
    read_corner_spef [stage_file $level 5_route_$label spef]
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
# Switched clock branch
# ----------------------------------------------------------------------------

# The routed tree of the top comes out later than its estimate at the tree
# stage, while the partition's registers keep their place behind its pin.
# The flat port budgets count from the mean arrival of both levels, so a
# top that runs late takes hold from every input port. Delay cells ahead of
# the switched clock gate then bring the partition back within the limit.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set sweep $inst
    }
}
set insertion [partition_insertion]
set mismatch  [partition_mismatch $sweep $insertion]
set branch_late [expr {$mismatch < -$balance_limit}]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only a failing design is touched: fill comes out, repairs are placed and
# routed incrementally, and fill goes back.
set sram_misses [hold_margin_count]
puts "ECO: $sram_misses SRAM and port register inputs under their hold margin"
if {$setup < $setup_margin || $hold < 0.0 || $sram_misses > 0 || $branch_late} {
    remove_fillers
    global_route -start_incremental
    # Each delay cell starts as the longest and steps down while it makes
    # the partition later than the limit allows.
    set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set delay_cells 0
    while {$branch_late && $delay_cells < 4} {
        set gate [partition_clock_gate $sweep]
        set box [$gate getBBox]
        set location [list [um [$box xMin]] [expr {[um [$box yMax]] + 5.0}]]
        incr delay_cells
        set delay [insert_buffer -buffer_cell [lindex $delay_masters 0] \
            -load_pins [get_pins [$gate getName]/CLK] -location $location \
            -buffer_name switched_clock_delay_$delay_cells -net_name switched_clock_delay_$delay_cells]
        set mismatch [partition_mismatch $sweep $insertion]
        foreach master [lrange $delay_masters 1 end] {
            if {$mismatch <= $balance_limit} {
                break
            }
            replace_cell $delay $master
            set mismatch [partition_mismatch $sweep $insertion]
        }
        set branch_late [expr {$mismatch < -$balance_limit}]
    }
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
    partition_mismatch $sweep $insertion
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
