# ----------------------------------------------------------------------------
# fanout_tree.tcl   Reset and scan-enable trees and tie cells by position
# ----------------------------------------------------------------------------

# The kit's fanout limit
set tree_fanout      8
set tree_leaf_cell   sg13g2_buf_4
set tree_inner_cell  sg13g2_buf_8
set tree_root_cell   sg13g2_buf_16

proc is_plain_buffer {inst} {
    return [regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_(inv|clkinv)_} [[$inst getMaster] getName]]
}

proc is_tie_cell {inst} {
    return [regexp {^sg13g2_tie(hi|lo)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net through the buffers and inverters on it, which are deleted.
# Each load is {iterm x y}, listed by the parity of the inverters before it.
proc strip_repeaters {net} {
    set loads {0 {} 1 {}}
    set work [list [list $net 0]]
    for {set index 0} {$index < [llength $work]} {incr index} {
        lassign [lindex $work $index] current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {([is_plain_buffer $inst] || [is_inverter $inst]) && ![$inst isDoNotTouch]} {
                lappend work [list [[output_iterm $inst] getNet] [expr {$parity ^ [is_inverter $inst]}]]
                continue
            }
            dict lappend loads $parity [list $iterm {*}[iterm_xy $iterm]]
        }
    }
    foreach item [lrange $work 1 end] {
        set repeated [lindex $item 0]
        odb::dbInst_destroy [[net_driver $repeated] getInst]
        odb::dbNet_destroy $repeated
    }
    return [list [dict get $loads 0] [dict get $loads 1] [expr {[llength $work] - 1}]]
}

# Splits loads into groups of at most size by halving along the longer side
proc split_by_position {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]

    # Full groups on the first side, so that few groups are left short
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set cut [expr {$size * (($groups + 1) / 2)}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [split_by_position [lrange $sorted $cut end] $size]]
}

proc driver_xy {net fallback} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [iterm_xy $driver]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $fallback
}

proc centre_of {loads} {
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc make_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return $inst
}

# The cells of a finished tree keep their sizes, since the repairs would
# otherwise size its leaves down to the slack of each path.
set ::tree_cells {}

proc keep_tree_cells {} {
    foreach inst $::tree_cells {
        $inst setDoNotTouch 1
    }
    set ::tree_cells {}
}

# Moves loads onto a new net, which is kept from later repair
proc drive_loads {driver_iterm loads net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $driver_iterm connect $net
    foreach load $loads {
        set iterm [lindex $load 0]
        if {$iterm eq ""} {
            continue
        }
        $iterm disconnect
        $iterm connect $net
    }
    $net setDoNotTouch 1
    return $net
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Builds a tree from loads up to the driver of net. Returns the levels.
proc build_group {net loads name} {
    global tree_fanout tree_leaf_cell tree_inner_cell tree_root_cell

    # A hardened block's input gets an antenna diode beside it in the top's
    # route stage, so it takes two places of its group.
    set weighted {}
    foreach load $loads {
        lappend weighted $load
        if {[string match BLOCK* [[[[lindex $load 0] getInst] getMaster] getType]]} {
            lappend weighted [list "" {*}[lrange $load 1 2]]
        }
    }
    set loads $weighted
    if {[llength $loads] <= $tree_fanout} {
        foreach load $loads {
            set iterm [lindex $load 0]
            if {$iterm ne "" && [$iterm getNet] eq "NULL"} {
                $iterm connect $net
            }
        }
        return 0
    }
    set level 0
    set count 0
    while {[llength $loads] > $tree_fanout || $level == 0} {
        set cell [expr {$level == 0 ? $tree_leaf_cell : $tree_inner_cell}]
        set next {}
        foreach group [split_by_position $loads $tree_fanout] {
            lassign [centre_of $group] x y
            set buffer [make_cell $cell ${name}_l${level}_$count $x $y]
            drive_loads [output_iterm $buffer] $group ${name}_net_l${level}_$count
            lappend next [list [input_iterm $buffer] $x $y]
            incr count
        }
        set loads $next
        incr level
    }

    # The last level stands at the driver and drives the trunk to the
    # levels below, so that no repair buffers the long wire.
    lassign [driver_xy $net [centre_of $loads]] x y
    set root [make_cell $tree_root_cell ${name}_root $x $y]
    drive_loads [output_iterm $root] $loads ${name}_net_root
    [input_iterm $root] connect $net
    puts [format "Tree %-24s %4d buffers in %d levels" $name [expr {$count + 1}] [expr {$level + 1}]]
    return [expr {$level + 1}]
}

# Loads that the old repeaters reached inverted hang on an inverter of their
# own at the root.
proc build_tree {net name} {
    lassign [strip_repeaters $net] loads inverted removed
    puts "Tree net [$net getName]: [llength $loads] loads, [llength $inverted] inverted, $removed repeaters removed"
    build_group $net $loads $name
    if {[llength $inverted]} {
        lassign [centre_of $inverted] x y
        set inverter [make_cell sg13g2_inv_4 ${name}_inverter $x $y]
        [input_iterm $inverter] connect $net
        set inverted_net [odb::dbNet_create [ord::get_db_block] ${name}_inverted]
        [output_iterm $inverter] connect $inverted_net
        build_group $inverted_net $inverted ${name}_inverted
    }
    keep_tree_cells
}

# The nets that reach reset pins from a driver that is not a plain buffer or
# a tie cell, each once
proc reset_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || $pin eq "" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || !([is_plain_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
                break
            }
            set net [[input_iterm [$driver getInst]] getNet]
        }
        if {$driver ne "" && [is_tie_cell [$driver getInst]]} {
            continue
        }
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

proc build_reset_trees {} {
    set index 0
    foreach net [reset_nets] {
        build_tree $net reset_tree_$index
        incr index
    }
}

# The scan enable reaches every scan flop and clock gate from its port.
proc build_port_tree {port name} {
    build_tree [[[ord::get_db_block] findBTerm $port] getNet] $name
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Every load of a tie cell, through buffers and inverters, gets a tie cell of
# its own value shared by at most the fanout limit of loads nearby.
proc split_tie_nets {} {
    global tree_fanout
    set block [ord::get_db_block]
    set ties {}
    foreach inst [$block getInsts] {
        if {[is_tie_cell $inst]} {
            lappend ties $inst
        }
    }

    set loads {tiehi {} tielo {}}
    set removed 0
    foreach tie $ties {
        set value [expr {[string match *tiehi* [[$tie getMaster] getName]] ? "tiehi" : "tielo"}]
        set work [list [list [[output_iterm $tie] getNet] $value]]
        set repeaters {}
        for {set index 0} {$index < [llength $work]} {incr index} {
            lassign [lindex $work $index] net value
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_plain_buffer $inst] || [is_inverter $inst]} {
                    set next_value [expr {[is_inverter $inst] ? ($value eq "tiehi" ? "tielo" : "tiehi") : $value}]
                    lappend work [list [[output_iterm $inst] getNet] $next_value]
                    lappend repeaters $inst
                    continue
                }
                dict lappend loads $value [list $iterm {*}[iterm_xy $iterm]]
            }
        }
        foreach item $work {
            foreach iterm [[lindex $item 0] getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy [lindex $item 0]
        }
        foreach inst [concat $repeaters [list $tie]] {
            odb::dbInst_destroy $inst
            incr removed
        }
    }

    set made 0
    dict for {value list} $loads {
        if {![llength $list]} {
            continue
        }
        foreach group [split_by_position $list $tree_fanout] {
            lassign [centre_of $group] x y
            set tie [make_cell sg13g2_$value tie_$made $x $y]
            drive_loads [output_iterm $tie] $group tie_net_$made
            incr made
        }
    }
    puts "Tie cells: $made for [expr {[llength [dict get $loads tiehi]] + [llength [dict get $loads tielo]]}] loads, $removed cells removed"
    keep_tree_cells
}
