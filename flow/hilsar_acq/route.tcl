# ----------------------------------------------------------------------------
# route.tcl   Boundary antennas, global and detailed routing of hilsar_acq
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are
# read with the tree in place.
set ::clock_tree_built 1
load_stage $level 4_cts $extra_libs $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set sweep $inst
    }
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Partition antennas
# ----------------------------------------------------------------------------

# The partition's abstract states no antenna values, so nets across its edge
# can break the rule in the GDS while the check passes. A diode stands beside
# each of its inputs, above the halo and the clamp strip, and beside each
# gate that one of its outputs drives, within the clamps' fence.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_y      [expr {[um [[$sweep getBBox] yMax]] + 5 * $row_height}]
set diodes       0

# A tree net is held from repair, so it is freed while its diode is joined.
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    incr diodes
    return $diode
}

foreach iterm [$sweep getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [um [$box xMin]] $diode_y
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sweep} {
            lassign [[$load getInst] getLocation] x y
            set diode [add_diode $net [um $x] [um $y]]
            if {[[$load getInst] getGroup] ne "NULL"} {
                [[$load getInst] getGroup] addInst $diode
            }
        }
    }
}
puts "Antennas: $diodes diodes at the partition's edge"

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 is the most crowded layer over the rows, so it keeps the most
# reserve, which shortens the detailed route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build_dir/$level/5_route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_design
repair_setup
repair_hold -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/$level/5_route_congestion.rpt

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

estimate_parasitics -global_routing
puts [format "Global route: worst setup %.3f ns, worst hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/$level/5_route_drc.rpt
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

check_antennas -report_file $build_dir/$level/5_route_antenna.rpt

save_stage $level 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_stage $level 5_route
