# ----------------------------------------------------------------------------
# eco1.tcl   Functional ECO 1 on the routed hilsar_acq
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl

# Release 1.0's final database, the edits from flow/eco_cones.py, and the
# prefix of every new cell and net
set start_db   $::env(ECO_START)
set edits_file $::env(ECO_EDITS)
set prefix     $::env(ECO_PREFIX)
set eco_dir    $build_dir/$level

set ::clock_tree_built 1
read_kit_liberty $extra_libs
read_db $start_db
read_sdc $sdc_file
apply_flow_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

proc fail {message} {
    puts "ECO: $message"
    exit 1
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the database"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every start cell is locked, so that only new cells are placed, and its
# status is restored after the edit.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set channel [open $edits_file]
set edits [split [read $channel] \n]
close $channel

set new_insts   {}
set new_flops   {}
set new_nets    {}
set touched     {}
set like_pins   {}
set rewired     {}
set tie_count   0

proc new_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $net
    }
    return $net
}

proc constant_net {value} {
    global block db prefix tie_count new_insts
    set name ${prefix}_tie$value
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master $name]
    lappend new_insts $tie
    set net [new_net $name]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    incr tie_count
    return $net
}

proc edit_net {kind args} {
    global block
    switch $kind {
        net   { return [new_net [lindex $args 0]] }
        from  { return [pin_net [lindex $args 0] [lindex $args 1]] }
        port  {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                fail "no port [lindex $args 0]"
            }
            return [$bterm getNet]
        }
        const { return [constant_net [lindex $args 0]] }
    }
    fail "unknown connection $kind"
}

foreach line $edits {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        register {
            lassign $words - name master
            if {![dict exists $scan_flops $master]} {
                fail "no scan twin of $master"
            }

            # Register names keep their brackets escaped, as the netlist
            # reader stores them.
            set name [string map {[ \\[ ] \\]} $name]
            set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
            lappend new_insts $flop
            lappend new_flops $flop
        }
        cell {
            lassign $words - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                fail "could not create $name of $master"
            }
            lappend new_insts $inst
        }
        pin {
            set inst [find_inst [lindex $words 1]]
            set pin  [lindex $words 2]
            if {[lindex $words 3] eq "like"} {
                dict set like_pins [$inst getName] $pin [lrange $words 4 end]
                set net [pin_net [lindex $words 4] $pin]
            } else {
                set net [edit_net {*}[lrange $words 3 end]]
            }
            [$inst findITerm $pin] connect $net
            lappend touched [$net getName]
        }
        rewire {
            set inst [find_inst [lindex $words 1]]
            set iterm [$inst findITerm [lindex $words 2]]
            lappend rewired [[$iterm getNet] getName]
            $iterm disconnect
            set net [edit_net {*}[lrange $words 3 end]]
            $iterm connect $net
            lappend touched [$net getName]
        }
        default {
            fail "unknown edit: $line"
        }
    }
}
puts "ECO: [llength $new_insts] cells and [llength $new_nets] nets added, $tie_count tie cells, [llength $rewired] pins rewired"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A gate whose output reaches no pin but antenna diodes is removed with its
# diodes, and its inputs are followed in turn.
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

set removed {}
set queue   $rewired
while {[llength $queue] > 0} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $new_nets $net] >= 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_load $iterm]} {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $scan_flops [$master getName]]
            || [lsearch -exact [dict values $scan_flops] [$master getName]] >= 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] dead cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects to,
# and new cells that only meet other new cells follow over a few passes.
# Clock, reset and other nets of more than 16 pins say little about place.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                lappend points [$neighbour getLocation]
            }
        }
    }
    return $points
}

for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set points [placed_neighbours $inst]
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

# Fill comes out while new cells are placed, and the rest of the design is
# locked. The fill is laid again before routing.
remove_fillers

foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new flops
# ----------------------------------------------------------------------------

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A new flop's clock and reset come from the leaf net nearest to it among
# those of the registers that share them in the new netlist, and a leaf
# keeps within the cells' fanout limit of eight.
set fanout_limit 8
foreach flop $new_flops {
    set name [$flop getName]
    foreach {pin peers} [dict get $like_pins $name] {
        set iterm [$flop findITerm $pin]
        $iterm disconnect
        set best ""
        foreach peer $peers {
            set net [pin_net $peer $pin]
            set driver [scan_driver $net]
            if {$driver eq "NULL" || [sink_count $net] >= $fanout_limit} {
                continue
            }
            set reach [distance $flop [$driver getInst]]
            if {$best eq "" || $reach < $best_reach} {
                set best $net
                set best_reach $reach
            }
        }
        if {$best eq ""} {
            fail "no leaf net of $pin with room for $name"
        }
        $iterm connect $best
        lappend touched [$best getName]
        puts "ECO: $name/$pin on [$best getName], [format %.1f [um $best_reach]] um from its driver"
    }
}

# Each new flop joins the always-on chain of the nearest clk flop, just
# ahead of it.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[scan_is_flop $inst] && [lsearch -exact $new_flops $inst] < 0
            && [scan_clock_root [$inst findITerm CLK]] eq "clk"} {
        lappend chain_flops $inst
    }
}
foreach flop $new_flops {
    set next ""
    foreach candidate $chain_flops {
        set reach [distance $flop $candidate]
        if {$next eq "" || $reach < $next_reach} {
            set next $candidate
            set next_reach $reach
        }
    }
    set next_scan [$next findITerm SCD]
    set upstream [$next_scan getNet]
    $next_scan disconnect
    [$flop findITerm SCD] connect $upstream
    $next_scan connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    lappend touched [$upstream getName] [[[$flop findITerm Q] getNet] getName] [[[$next findITerm SCE] getNet] getName]
    puts "ECO: [$flop getName] ahead of [$next getName] in its chain"
}

# ----------------------------------------------------------------------------
# Repair of the new and touched nets
# ----------------------------------------------------------------------------

# Every start cell and every net that the edit left alone is held, so that
# repair buffers and sizes only the new cells and the nets whose pins
# changed. Gates that now drive new loads can exceed the fanout limit, and
# the hysteresis adds a subtraction to the lock decision's path.
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set free_nets {}
foreach name [concat $touched $rewired] {
    dict set free_nets $name 1
}
foreach net $new_nets {
    dict set free_nets [$net getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.4
detailed_placement

# Repair adds and removes cells and nets, so the new ones are counted again.
set new_insts {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_insts $inst
    }
}
set new_nets {}
foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {![dict exists $start_nets [$net getName]]} {
        lappend new_nets $net
    }
}
# Chains traced from their scan inputs, for the shift test. Timing repair
# left buffers and inverter pairs on some scan paths.
proc scan_successor {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chain_file [open $eco_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/hilsar_acq/eco1.tcl"
puts $chain_file [format "%-6s %-12s %5s  %-40s %s" chain clock flops first last]
foreach {index clock scan_in scan_out} $scan_chains {
    set flops {}
    set net [scan_port_net $scan_in]
    while {1} {
        set next [scan_successor $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            fail "chain $index forks after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
        if {[llength $flops] > 5000} {
            fail "chain $index does not end"
        }
    }
    puts $chain_file [format "%-6s %-12s %5d  %-40s %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "ECO: chain $index holds [llength $flops] flops"
}
close $chain_file

# ----------------------------------------------------------------------------
# Fill, supplies and routing
# ----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Wires of every net that gained or lost a pin are taken up, and the router
# lays those nets again. Rerouted nets can break the antenna rule again.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc route_changes {names} {
    global block eco_dir
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "ECO: wires of $count nets taken up"
    global_route -end_incremental -congestion_report_file $eco_dir/eco1_congestion.rpt

    set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $eco_dir/eco1_drc.rpt
    for {set round 0} {$round < 3} {incr round} {
        if {[check_antennas -report_file $eco_dir/eco1_antenna.rpt] == 0} {
            break
        }
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
        check_placement
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $eco_dir/eco1_drc.rpt
    }
    set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
}

set rerouted [concat $touched $rewired]
foreach net $new_nets {
    lappend rerouted [$net getName]
}
route_changes $rerouted

# ----------------------------------------------------------------------------
# Setup repair on extracted parasitics
# ----------------------------------------------------------------------------

proc extracted_slack {label} {
    global orfs_ihp sdc_file
    extract_parasitics -ext_model_file $orfs_ihp/rcx_patterns.rules
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO: %s worst setup %.3f ns, worst hold %.3f ns" $label $setup $hold]
    return $setup
}

# The placement estimates are pessimistic on a routed top, so a setup miss
# left after them is repaired again on extracted wires, with the same holds
# as before. Release 1.0's paths met timing, so a miss starts or ends in
# the new cells.
if {[extracted_slack routed] < 0.0} {
    global_route -start_incremental
    remove_fillers
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] ne "NONE"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $start_nets [$net getName]] && ![dict exists $free_nets [$net getName]]
                && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
        }
    }
    repair_timing -setup -setup_margin 0.1
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        } elseif {[lsearch -exact $new_insts $inst] < 0} {
            lappend new_insts $inst
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
        if {![dict exists $start_nets [$net getName]] && [lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
            lappend changed [$net getName]
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    route_changes $changed
    extracted_slack repaired
}

set channel [open $eco_dir/eco1_changes.txt w]
puts $channel "# Generated by flow/hilsar_acq/eco1.tcl"
foreach inst $new_insts {
    if {![catch {$inst getName} name]} {
        puts $channel "added $name"
    }
}
foreach name $removed {
    puts $channel "removed $name"
}
foreach name [lsort -unique $rerouted] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel "rerouted $name"
    }
}
close $channel

save_stage $level 5_eco1

# ----------------------------------------------------------------------------
# Extracted timing and final views
# ----------------------------------------------------------------------------

check_antennas -report_file $build_dir/$level/6_final_antenna.rpt
foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage $level 6_final
write_db  $build_dir/$level/final.odb
write_def $build_dir/$level/final.def
write_verilog $build_dir/$level/final.v

source $flow_dir/report.tcl
report_stage $level 6_final
