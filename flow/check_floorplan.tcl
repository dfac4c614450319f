# ----------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# LEVEL (acq_sweep) and STAGE (3_place) name the DEF. CHECK_FAULT breaks one
# rule in the loaded design first (pin_side, macro_orientation, scan_chain or
# utilization), so that the check can be seen to fail.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "acq_sweep"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

source [file join [file dirname [file normalize [info script]]] $level setup.tcl]
source $flow_dir/scan.tcl

set misses 0
proc miss {rule message} {
    global misses
    incr misses
    puts "MISS  $rule: $message"
}
proc pass {rule message} {
    puts "PASS  $rule: $message"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Orientation of each SRAM, so that its pins face its logic channel
#                 master                              word     index  orientation
set macro_plan(hilsar_acq) {
                  RM_IHPSG13_1P_256x64_c2_bm_bist     bank     0      R0
                  RM_IHPSG13_1P_256x64_c2_bm_bist     bank     1      R0
}
set macro_plan(acq_sweep) {
                  RM_IHPSG13_1P_256x64_c2_bm_bist     lane     0      MX
                  RM_IHPSG13_1P_256x48_c2_bm_bist     snap     0      MX
                  RM_IHPSG13_1P_256x48_c2_bm_bist     snap     1      MX
                  RM_IHPSG13_1P_256x64_c2_bm_bist     lane     1      R0
                  RM_IHPSG13_1P_256x48_c2_bm_bist     snap     2      R0
                  RM_IHPSG13_1P_256x48_c2_bm_bist     snap     3      R0
                  RM_IHPSG13_1P_256x32_c2_bm_bist     rec_lo   {}     MX
                  RM_IHPSG13_1P_256x32_c2_bm_bist     rec_hi   {}     MX
}

# Edge of each port group
set pin_plan(hilsar_acq) {
                  in_*     west
                  out_*    east
                  *        north
}
set pin_plan(acq_sweep) {
                  *        north
}

set chain_count(hilsar_acq)  4
set chain_count(acq_sweep)   4
set max_fanout               8
set metal5_free              0.5
set limits_file              signoff/$level.limits.toml

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit_lefs $extra_lefs
read_def [stage_file $level $stage def]

set block    [ord::get_db_block]
set die      [$block getDieArea]

# The core is the outline's, because a DEF holds only the rows left after
# those under macros were cut.
source $flow_dir/outline.tcl
if {$level eq "acq_sweep"} {
    lassign $sweep_inset inset_x inset_y
    set core_um [list $inset_x $inset_y [expr {$core_width - $inset_x}] [expr {$sweep_height - $inset_y}]]
} else {
    lassign $top_margin margin_x margin_y
    set core_um [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

# Macros in the order of the plan; a missing one is a miss of its own
set macros {}
foreach {master word index orientation} $macro_plan($level) {
    if {[catch {find_one_macro $master $word $index} inst]} {
        miss macro "$word $index: $inst"
    } else {
        lappend macros $inst $orientation
    }
}

set hard_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $sram_masters} {
        lappend hard_blocks $inst
    }
}

# ----------------------------------------------------------------------------
# Faults on request
# ----------------------------------------------------------------------------

switch $fault {
    "" {}
    pin_side {
        set bterm [$block findBTerm [lindex [ports_matching *] end]]
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        odb::dbBox_destroy $box
        set y [dbu [lindex $core_um 1]]
        odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
        puts "FAULT moved [$bterm getName] to the south-west corner of the west edge"
    }
    macro_orientation {
        set inst [lindex $macros 0]
        set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        $inst setLocation {*}$corner
        $inst setPlacementStatus LOCKED
        puts "FAULT turned [$inst getName] to [$inst getOrient]"
    }
    scan_chain {
        set flop [lindex [lsort [lmap inst [$block getInsts] {expr {[scan_is_flop $inst] ? [$inst getName] : [continue]}}]] 100]
        [[$block findInst $flop] findITerm SCD] disconnect
        puts "FAULT cut the scan input of $flop"
    }
    clamp_cut {
        foreach iterm [[lindex $hard_blocks 0] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        $load disconnect
                        puts "FAULT cut [[$load getInst] getName] from [[$iterm getMTerm] getName]"
                        break
                    }
                }
                break
            }
        }
    }
    utilization {
        set target_util 0.40
        puts "FAULT set the utilization target to 40%"
    }
    default {
        error "Unknown fault $fault"
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set limits_channel [open $limits_file]
set limits [read $limits_channel]
close $limits_channel
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
if {$signal_layers eq [list Metal1 $top_layer] && $top_layer eq "Metal5"} {
    pass layers "signals on [join $signal_layers -], as the limits give"
} else {
    miss layers "signals on [join $signal_layers -], limits give Metal1-$top_layer"
}

set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set supply_top ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set name [[$wire getTechLayer] getName]
                if {[lsearch $layer_order $name] > [lsearch $layer_order $supply_top]} {
                    set supply_top $name
                }
            }
        }
    }
}

# Signal routes, once there are any, stay on the signal layers.
set def_file [open [stage_file $level $stage def]]
set in_nets 0
set high_routes 0
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer]} {
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
            incr high_routes
        }
    }
}
close $def_file
if {$high_routes > 0} {
    miss layers "$high_routes signal route segments above $top_layer"
}

if {$supply_top eq $top_supply_layer} {
    pass layers "grid tops out on $supply_top"
} else {
    miss layers "grid tops out on $supply_top, limits give $top_supply_layer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set usage [design_utilization $core_um]
set utilization [dict get $usage utilization]
set text [format "%.1f%% of the core outside hardened blocks, target %.0f%% +/- %.0f" \
    [expr {100 * $utilization}] [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]
# The outline was sized for the placed utilization. The tree, repairs and
# fill of later stages add to it, so there it is only reported.
if {$stage ne "3_place"} {
    puts "NOTE  utilization: [format %.1f [expr {100 * $utilization}]]% of the core outside hardened blocks at $stage, judged at placement"
} elseif {abs($utilization - $target_util) <= $util_tolerance} {
    pass utilization $text
} else {
    miss utilization $text
}

# ----------------------------------------------------------------------------
# Macros, halos and keep-outs
# ----------------------------------------------------------------------------

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}
proc grow {box by} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}
proc inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer o0 p0 o1 p1
    return [expr {$x0 >= $o0 - 1e-3 && $y0 >= $p0 - 1e-3 && $x1 <= $o1 + 1e-3 && $y1 <= $p1 + 1e-3}]
}
proc clip {box to} {
    lassign $box x0 y0 x1 y1
    lassign $to t0 u0 t1 u1
    return [list [expr {max($x0, $t0)}] [expr {max($y0, $u0)}] [expr {min($x1, $t1)}] [expr {min($y1, $u1)}]]
}

set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend all_macros $inst
    }
}

# Pins lie on a macro's south edge in R0 and MY, on its north edge in MX and R180.
set channel_misses 0
foreach {inst orientation} $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] ne $orientation} {
        miss orientation "$name is [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss orientation "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] in {R0 MY}} {
        set channel [list $x0 [expr {$y0 - $macro_channel}] $x1 $y0]
    } else {
        set channel [list $x0 $y1 $x1 [expr {$y1 + $macro_channel}]]
    }
    lassign $channel c0 c1 c2 c3
    if {$c1 < [lindex $core_um 1] - 1e-3 || $c3 > [lindex $core_um 3] + 1e-3} {
        miss channel "$name faces the core's edge"
        incr channel_misses
    }
    foreach other $all_macros {
        if {$other ne $inst && [overlaps $channel [box_um [$other getBBox]]]} {
            miss channel "$name faces [$other getName] within $macro_channel um"
            incr channel_misses
        }
    }
}
if {$channel_misses == 0 && [llength $macros] > 0} {
    pass channel "every SRAM faces an open channel of $macro_channel um at least"
}

# Every macro is inside the core, overlaps no other, and sits in a hard
# keep-out of its halo that no cell enters.
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend blockages [box_um [$blockage getBBox]]
    }
}
set halo_misses 0
foreach inst $all_macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    set halo [expr {$inst in $hard_blocks ? 2 * $row_height : $macro_halo}]
    if {![inside $box $core_um]} {
        miss halo "$name reaches outside the core"
        incr halo_misses
    }
    foreach other $all_macros {
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            miss halo "$name overlaps [$other getName]"
            incr halo_misses
        }
    }
    set keepout [clip [grow $box $halo] $core_um]
    set covered 0
    foreach region $blockages {
        if {[inside $keepout $region]} {
            set covered 1
        }
    }
    if {!$covered} {
        miss halo "$name has no hard keep-out of $halo um"
        incr halo_misses
    }
    set keepouts($name) $keepout
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach name [array names keepouts] {
        if {[overlaps $box $keepouts($name)]} {
            dict lappend intruders $name [$inst getName]
        }
    }
}
dict for {name cells} $intruders {
    miss halo "[llength $cells] cells in the halo of $name, first [lindex $cells 0]"
    incr halo_misses
}
if {$halo_misses == 0} {
    pass halo "[llength $all_macros] macros inside the core, apart, with clear halos"
}

# Metal5 is the only signal layer over an SRAM.
foreach inst $all_macros {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set used 0.0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                lassign [box_um $wire] w0 v0 w1 v1
                if {$w0 < $x1 && $w1 > $x0 && $v0 < $y1 && $v1 > $y0} {
                    set used [expr {$used + min($v1, $y1) - max($v0, $y0) + 2 * 0.21}]
                }
            }
        }
    }
    set free [expr {1.0 - $used / ($y1 - $y0)}]
    if {$free < $metal5_free} {
        miss metal5 [format "%s keeps %.0f%% of Metal5 free" [$inst getName] [expr {100 * $free}]]
    } else {
        pass metal5 [format "%s keeps %.0f%% of Metal5 free" [$inst getName] [expr {100 * $free}]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die d0 e0 d1 e1
    set distances [list west [expr {$x0 - $d0}] east [expr {$d1 - $x1}] south [expr {$y0 - $e0}] north [expr {$e1 - $y1}]]
    set edge ""
    set best 1e9
    foreach {name distance} $distances {
        if {$distance < $best} {
            set best $distance
            set edge $name
        }
    }
    return [list $edge $best]
}

set die_um [box_um $die]
set band_low [lindex $core_um 1]
foreach inst $hard_blocks {
    set band_low [expr {max($band_low, [lindex [box_um [$inst getBBox]] 3])}]
}
set depth [expr {$macro_halo + $pin_keepout}]
set pin_misses 0
set pin_count 0
foreach port [ports_matching *] {
    set bterm [$block findBTerm $port]
    set expected ""
    foreach {pattern edge} $pin_plan($level) {
        if {$expected eq "" && [string match $pattern $port]} {
            set expected $edge
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            set box_um [box_um $box]
            lassign [pin_edge $box_um $die_um] edge distance
            if {$edge ne $expected || $distance > 1.0} {
                miss pins "$port on the $edge edge, planned $expected"
                incr pin_misses
            }
            if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
                miss pins "$port on $layer"
                incr pin_misses
            }
            lassign $box_um x0 y0 x1 y1
            if {$edge in {west east} && ($y0 < $band_low || $y1 > [lindex $core_um 3])} {
                miss pins "$port lies beside the partition, outside the always-on band"
                incr pin_misses
            }
            switch $edge {
                north { set reach [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
                south { set reach [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
                west  { set reach [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
                east  { set reach [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
            }
            foreach inst $all_macros {
                if {[overlaps $reach [grow [box_um [$inst getBBox]] $macro_halo]]} {
                    miss pins "$port stands over [$inst getName]"
                    incr pin_misses
                }
            }
        }
    }
}
if {$pin_misses == 0} {
    pass pins "$pin_count pins on their planned edges, on Metal1-$top_layer, none over a macro"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 && ![scan_is_flop $inst]}]
}

# Scan inputs that a net reaches directly or through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[single_input $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [single_input $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

# Whether a net is driven from a port, through buffers or inverters only
proc driven_from_port {net port} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver_net "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [single_input $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set driver_net [$input getNet]
                    }
                }
            }
        }
        set net $driver_net
    }
    return 0
}

set on_chain {}
set chains_found 0
set lengths {}
foreach {index clock input output} $scan_chains {
    set net [scan_port_net $input]
    set order {}
    set broken ""
    while {![reaches_port $net $output]} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            set broken "[llength $next] scan inputs after [llength $order] flops"
            break
        }
        set flop [lindex $next 0]
        if {$flop in $on_chain} {
            set broken "[$flop getName] on two chains"
            break
        }
        lappend order $flop
        lappend on_chain $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set broken "[$flop getName] has no output net"
            break
        }
    }
    if {$broken ne "" || [llength $order] == 0} {
        miss scan "chain $index from $input: [expr {$broken ne "" ? $broken : "no flop"}]"
        continue
    }
    set problems {}
    foreach flop $order {
        set root [scan_clock_root [$flop findITerm CLK]]
        if {$root ne $clock} {
            lappend problems "[$flop getName] on $root"
        }
        set supply [[$flop findITerm VDD] getNet]
        if {$supply eq "NULL" || [$supply getName] ne $power_net} {
            lappend problems "[$flop getName] not on $power_net"
        }
    }
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {[scan_is_first_stage $end $clock $async_inputs]} {
            lappend problems "ends on the synchronizer stage [$end getName]"
        }
    }
    if {[llength $problems] > 0} {
        miss scan "chain $index: [llength $problems] faults, first [lindex $problems 0]"
    } else {
        pass scan "chain $index: [llength $order] flops on $clock and $power_net, $input to $output"
        incr chains_found
        dict lappend lengths $clock [llength $order]
    }
}
if {$chains_found != $chain_count($level)} {
    miss scan "$chains_found whole chains, planned $chain_count($level)"
}
dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest  [tcl::mathfunc::max {*}$counts]
    if {$longest > $shortest + 1 + 0.02 * $longest} {
        miss scan "chains on $clock range from $shortest to $longest flops"
    }
}

set loose 0
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        incr plain
    } elseif {[scan_is_flop $inst] && $inst ni $on_chain} {
        incr loose
    }
}
if {$plain > 0 || $loose > 0} {
    miss scan "$plain flops without scan and $loose scan flops on no chain"
} else {
    pass scan "every flop is a scan flop on a chain"
}

# Chains of the partition pass through the top between its test ports, the
# partition's pins and their clamps.
foreach inst $hard_blocks {
    for {set bit 0} {$bit < 4} {incr bit} {
        set top_in  test_scan_in\[[expr {$bit + 4}]\]
        set top_out test_scan_out\[[expr {$bit + 4}]\]
        set pin_in  [[$inst findITerm scan_in\[$bit\]] getNet]
        set pin_out [[$inst findITerm scan_out\[$bit\]] getNet]
        set clamp_ok 0
        if {$pin_out ne "NULL"} {
            foreach iterm [$pin_out getITerms] {
                if {[$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $top_out]} {
                            set clamp_ok 1
                        }
                    }
                }
            }
        }
        set in_ok [expr {$pin_in ne "NULL" && [driven_from_port $pin_in $top_in]}]
        if {!$in_ok || !$clamp_ok} {
            miss scan "chain [expr {$bit + 4}] does not pass [$inst getName] between $top_in and $top_out through a clamp"
        } else {
            pass scan "chain [expr {$bit + 4}] passes [$inst getName] from $top_in, through a clamp to $top_out"
        }
    }
}

# The scan enable reaches every scan flop through a buffer tree within the
# kit's fanout limit.
set enable_net [scan_port_net $scan_enable]
set tree [list $enable_net]
set reached 0
set widest 0
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        } elseif {[single_input $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
set scan_flop_count 0
foreach inst [$block getInsts] {
    incr scan_flop_count [scan_is_flop $inst]
}
if {$reached != $scan_flop_count || $widest > $max_fanout} {
    miss scan_enable "$scan_enable reaches $reached of $scan_flop_count scan flops, widest fanout $widest"
} else {
    pass scan_enable "$scan_enable reaches all $reached scan flops through [expr {[llength $tree] - 1}] buffers, fanout $widest at most"
}

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# Each partition output drives one clamp gate beside the partition's pin
# edge, within the strip fenced for them, or one hold cell there ahead of
# its clamp. Antenna diodes on the net are no clamps and are not counted.
foreach inst $hard_blocks {
    set edge [lindex [box_um [$inst getBBox]] 3]
    set far 0
    set count 0
    set outputs 0
    set shared {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr outputs
        set loads 0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[string match *antenna* [[[$load getInst] getMaster] getName]]} {
                continue
            }
            incr loads
            incr count
            set y [um [lindex [[$load getInst] getLocation] 1]]
            if {$y < $edge || $y > $edge + 4 * $row_height} {
                incr far
            }
        }
        if {$loads != 1} {
            lappend shared "[[$iterm getMTerm] getName] ($loads)"
        }
    }
    if {[llength $shared] > 0} {
        miss clamps "[llength $shared] outputs of [$inst getName] drive other than one gate: [lrange $shared 0 4]"
    }
    if {$far > 0 || $count == 0} {
        miss clamps "$far of $count clamps lie away from the pin edge of [$inst getName]"
    } else {
        pass clamps "$count clamps for $outputs outputs within four rows of the pin edge of [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
    puts "check_floorplan $level $stage: $misses misses"
    exit 1
}
puts "check_floorplan $level $stage: all targets met"
exit 0
