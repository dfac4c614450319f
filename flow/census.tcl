# ----------------------------------------------------------------------------
# census.tcl   Cell classes, resets, ties and clock gates of a layout
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
source [file join [file dirname [file normalize [info script]]] $level setup.tcl]

set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set layout_def [expr {[info exists ::env(CENSUS_DEF)] ? $::env(CENSUS_DEF) : [stage_file $level $stage def]}]
set synth_v    [expr {[info exists ::env(CENSUS_SYNTH)] ? $::env(CENSUS_SYNTH) : "$build_dir/$level/synth.v"}]
set report     [expr {[info exists ::env(CENSUS_REPORT)] ? $::env(CENSUS_REPORT) : "$build_dir/$level/census_$stage.txt"}]

# Limits of release 1.2; an empty limit is only reported
set max_reset_depth  8
set max_tie_buffers  0
set max_added        [dict get {acq_sweep 3200 hilsar_acq 1700} $level]

read_kit_lefs $extra_lefs
read_def $layout_def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc is_physical {master} {
    return [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]
}

proc is_clock_gate {master} {
    return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

proc is_tie {master} {
    return [regexp {^sg13g2_tie} [$master getName]]
}

proc has_pin {master name} {
    set mterm [$master findMTerm $name]
    return [expr {$mterm ne "" && $mterm ne "NULL"}]
}

proc is_register {master} {
    return [expr {[has_pin $master RESET_B] && ([has_pin $master CLK] || [has_pin $master GATE])}]
}

proc is_iterm {object} {
    return [string match "*dbITerm*" $object]
}

# The driver of an input pin's net: an instance pin, a port, or nothing
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return $driver
        }
    }
    foreach port [$net getBTerms] {
        return $port
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks back from a pin through buffers and inverters. Returns the depth and
# the first driver that is not one.
proc trace_back {iterm} {
    set depth 0
    set driver [driver_of $iterm]
    while {[is_iterm $driver]} {
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} {
            break
        }
        incr depth
        set driver [driver_of [input_of $inst]]
    }
    return [list $depth $driver]
}

proc driver_name {driver} {
    if {$driver eq ""} {
        return "none"
    }
    if {![is_iterm $driver]} {
        return "port [$driver getName]"
    }
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# A copy of the layout is spoilt in memory so that each limit is seen to
# fail: a chain of nine buffers before one reset pin, a buffer on a tie net,
# or buffers added until the count is over its limit.
proc plant_buffer {net_name load_iterm index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set inst [odb::dbInst_create $block $master planted_$index]
    set net [odb::dbNet_create $block planted_net_$index]
    set old [$load_iterm getNet]
    $load_iterm disconnect
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $net
    $load_iterm connect $net
    $inst setLocation {*}[[$load_iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

set fault [expr {[info exists ::env(CENSUS_FAULT)] ? $::env(CENSUS_FAULT) : ""}]

# ----------------------------------------------------------------------------
# Cells against synthesis
# ----------------------------------------------------------------------------

# Synthesized cells by instance name, from the flat netlist
set synth_names [dict create]
set channel [open $synth_v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(} $line -> cell name]} {
        if {![regexp {^sg13g2_(fill|decap|antenna|tap)} $cell]} {
            dict set synth_names [string map {\\ ""} $name] $cell
        }
    }
}
close $channel

if {$fault eq "reset_chain"} {
    foreach inst [$block getInsts] {
        if {![is_register [$inst getMaster]]} {
            continue
        }
        set driver [lindex [trace_back [$inst findITerm RESET_B]] 1]
        if {![is_iterm $driver] || ![is_tie [[$driver getInst] getMaster]]} {
            set pin [$inst findITerm RESET_B]
            for {set index 0} {$index < 9} {incr index} {
                set pin [plant_buffer [[$pin getNet] getName] $pin $index]
            }
            break
        }
    }
}

if {$fault eq "tie_buffer"} {
    foreach inst [$block getInsts] {
        if {[is_tie [$inst getMaster]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set load [lindex [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm] 0]
                    plant_buffer [[$iterm getNet] getName] $load 0
                    break
                }
            }
            break
        }
    }
}

set logic_cells 0
set kept        0
set added       [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master] || [$master getType] eq "BLOCK"} {
        continue
    }
    incr logic_cells
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $synth_names $name]} {
        incr kept
        continue
    }
    if {[is_tie $master]} {
        set kind tie
    } elseif {[regexp {^([A-Za-z_]+?)_?[0-9]} $name -> prefix]} {
        set kind $prefix
    } else {
        set kind other
    }
    dict incr added $kind
}
set synth_cells [dict size $synth_names]
set removed [expr {$synth_cells - $kept}]
set net_added [expr {$logic_cells - $synth_cells}]

if {$fault eq "added_cells"} {
    set extra [expr {max(1, $max_added - $net_added + 1)}]
    for {set index 0} {$index < $extra} {incr index} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] planted_$index]
        $inst setPlacementStatus PLACED
    }
    incr net_added $extra
    dict incr added planted $extra
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [dict create]
set tie_reset_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
        continue
    }
    lassign [trace_back [$inst findITerm RESET_B]] depth driver
    if {[is_iterm $driver] && [is_tie [[$driver getInst] getMaster]]} {
        incr tie_reset_pins
        continue
    }
    dict lappend resets [driver_name $driver] $depth
}

# Pins of hardened blocks that a reset root reaches, such as the partition's
# reset port in the top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match RM_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [trace_back $iterm] depth driver
        set root [driver_name $driver]
        if {[dict exists $resets $root]} {
            dict lappend resets $root $depth
        }
    }
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

set tie_cells 0
set tie_loads 0
set tie_buffers 0
set tie_worst_fanout 0
foreach inst [$block getInsts] {
    if {![is_tie [$inst getMaster]]} {
        continue
    }
    incr tie_cells
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set net [lindex $nets $index]
            set fanout 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                incr fanout
                set load_inst [$load getInst]
                if {[is_repeater [$load_inst getMaster]]} {
                    incr tie_buffers
                    foreach output [$load_inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } else {
                    incr tie_loads
                }
            }
            set tie_worst_fanout [expr {max($tie_worst_fanout, $fanout)}]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

set flops 0
set gated 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
        incr gates
        continue
    }
    if {![has_pin $master CLK] || ![has_pin $master RESET_B]} {
        continue
    }
    incr flops
    lassign [trace_back [$inst findITerm CLK]] depth driver
    if {[is_iterm $driver] && [is_clock_gate [[$driver getInst] getMaster]]} {
        incr gated
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Misses as {key text}. A key listed in tb/pending is an open item of the
# project's own, reported but not failed, except in a planted run.
set misses {}
set pending {}
if {$fault eq "" && [file exists $repo_dir/tb/pending]} {
    set channel [open $repo_dir/tb/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}
set lines {}
lappend lines "Census of $level at $stage (generated by flow/census.tcl)"
lappend lines "layout $layout_def"
lappend lines ""
lappend lines [format "%-28s %8d" "synthesized cells" $synth_cells]
lappend lines [format "%-28s %8d" "layout logic cells" $logic_cells]
lappend lines [format "%-28s %8d" "cells removed" $removed]
lappend lines [format "%-28s %8d  (limit %d)" "cells added, net" $net_added $max_added]
if {$net_added > $max_added} {
    lappend misses [list $level-census-cells_added "cells added: $net_added, over $max_added"]
}
foreach kind [lsort [dict keys $added]] {
    lappend lines [format "  new %-24s %8d" $kind [dict get $added $kind]]
}
lappend lines ""
lappend lines [format "%-28s %8d" "flops" $flops]
lappend lines [format "%-28s %8d  (%.1f %%)" "flops behind clock gates" $gated [expr {$flops ? 100.0 * $gated / $flops : 0}]]
lappend lines [format "%-28s %8d" "clock gates" $gates]
lappend lines ""
lappend lines [format "%-28s %8d" "tie cells" $tie_cells]
lappend lines [format "%-28s %8d" "tie loads" $tie_loads]
lappend lines [format "%-28s %8d" "tie worst fanout" $tie_worst_fanout]
lappend lines [format "%-28s %8d  (limit %d)" "buffers on tie nets" $tie_buffers $max_tie_buffers]
lappend lines [format "%-28s %8d" "reset pins tied off" $tie_reset_pins]
if {$tie_buffers > $max_tie_buffers} {
    lappend misses [list $level-census-tie_buffers "tie nets: $tie_buffers buffers or inverters"]
}
lappend lines ""
lappend lines [format "%-60s %6s %6s %6s" "reset root" pins median deepest]
if {[dict size $resets] == 0} {
    lappend misses [list $level-census-reset_depth "resets: no reset pin found"]
}
dict for {root depths} $resets {
    set sorted [lsort -integer $depths]
    set deepest [lindex $sorted end]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    lappend lines [format "%-60s %6d %6d %6d" $root [llength $depths] $median $deepest]
    if {$deepest > $max_reset_depth} {
        lappend misses [list $level-census-reset_depth "reset $root: $deepest buffers deep, over $max_reset_depth"]
    }
}
lappend lines ""
set failed 0
set opened 0
foreach miss $misses {
    lassign $miss key text
    if {$key in $pending} {
        lappend lines "OPEN  $text (tb/pending: $key)"
        incr opened
    } else {
        lappend lines "MISS  $text"
        incr failed
    }
}
lappend lines [expr {$failed ? "CENSUS FAIL" : ($opened ? "CENSUS OPEN" : "CENSUS PASS")}]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    exit 1
}
