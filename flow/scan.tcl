# ----------------------------------------------------------------------------
# scan.tcl   Scan flop swap and chain stitching by placement
# ----------------------------------------------------------------------------

# The swap runs after the floorplan and before the grid, because the scan
# replacement crashes on IHP once the grid exists. Chains are stitched after
# the first global placement, so that each follows its flops' locations.

proc scan_block {} {
    return [ord::get_db_block]
}

proc scan_port_net {name} {
    set bterm [[scan_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "Scan port $name is not in the netlist"
    }
    return [$bterm getNet]
}

proc scan_is_flop {inst} {
    global scan_flops
    return [expr {[[$inst getMaster] getName] in [dict values $scan_flops]}]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc scan_swap_flops {enable_port} {
    global scan_flops
    set block [scan_block]
    set enable_net [scan_port_net $enable_port]
    set swapped 0

    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $scan_flops $old_master]} {
            continue
        }
        set new_master [[ord::get_db] findMaster [dict get $scan_flops $old_master]]

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $new_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "Scan: swapped $swapped flops for scan flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# A synchronizer's first stage takes its data from another clock's register,
# from an asynchronous port or from a constant (a reset synchronizer). The
# synchronizer wrappers also name it meta, which covers a stage behind an
# asynchronously set flag of the same clock.
proc scan_is_first_stage {inst clock async_inputs} {
    if {[regexp {(^|\.)meta\W} [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $async_inputs} {
                return 1
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[$source findITerm CLK] ne "NULL"} {
            return [expr {[scan_clock_root [$source findITerm CLK]] ne $clock}]
        }
        set inputs {}
        foreach input [$source getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Flops are cut into horizontal bands of equal count, one a chain, and each
# band is walked in a serpentine of stripes, so that every hop is short.
proc scan_order {flops chain_count stripe} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -real -decreasing -index 2 $located]
    set per_chain [expr {int(ceil(double([llength $located]) / $chain_count))}]
    set stripe_dbu [dbu $stripe]

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set rows {}
        foreach entry $band {
            dict lappend rows [expr {[lindex $entry 2] / $stripe_dbu}] $entry
        }
        set order {}
        set east 1
        foreach row [lsort -integer -decreasing [dict keys $rows]] {
            set entries [lsort -integer -index 1 [dict get $rows $row]]
            if {!$east} {
                set entries [lreverse $entries]
            }
            foreach entry $entries {
                lappend order [lindex $entry 0]
            }
            set east [expr {!$east}]
        }
        lappend chains $order
    }
    return $chains
}

proc scan_port_distance {port inst} {
    set box [[[scan_block] findBTerm $port] getBBox]
    lassign [$inst getLocation] x y
    return [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

# Moves a first synchronizer stage away from either end of a chain.
proc scan_guard_ends {order first_stages} {
    set length [llength $order]
    foreach end [list 0 [expr {$length - 1}]] {
        if {[lindex $order $end] ni $first_stages} {
            continue
        }
        for {set index 1} {$index < $length - 1} {incr index} {
            set other [expr {$end == 0 ? $index : $length - 1 - $index}]
            if {[lindex $order $other] ni $first_stages} {
                set swap [lindex $order $other]
                lset order $other [lindex $order $end]
                lset order $end $swap
                break
            }
        }
    }
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {$end in $first_stages} {
            error "Scan: no chain end free of a synchronizer's first stage"
        }
    }
    return $order
}

proc scan_output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [scan_block] "scan_[$inst getName]_q"]
        $q connect $net
    }
    return [$q getNet]
}

# A scan output port comes from synthesis tied low. Its tie cell is removed
# once nothing else uses it.
proc scan_drive_port {port net} {
    set bterm [[scan_block] findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
}

# Each chain entry is {index clock scan_input scan_output}. Chains of one
# clock share its flops.
proc scan_stitch_chains {chains async_inputs report_file} {
    set block [scan_block]
    set flops_of {}
    set unassigned {}
    set clocks {}
    set ports_of {}
    foreach {index clock input output} $chains {
        dict lappend clocks $clock $index
        dict set ports_of $index [list $input $output]
    }

    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} {
            continue
        }
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $clocks $clock]} {
            lappend unassigned "[$inst getName] ($clock)"
            continue
        }
        dict lappend flops_of $clock $inst
    }
    if {[llength $unassigned] > 0} {
        error "Scan: [llength $unassigned] flops on no chain's clock, first [lindex $unassigned 0]"
    }

    set report [open $report_file w]
    puts $report "# Generated by flow/scan.tcl"
    puts $report [format "%-6s %-10s %7s  %-40s %s" chain clock flops first last]
    dict for {clock indices} $clocks {
        set flops [dict get $flops_of $clock]
        set first_stages {}
        foreach inst $flops {
            if {[scan_is_first_stage $inst $clock $async_inputs]} {
                lappend first_stages $inst
            }
        }
        set orders [scan_order $flops [llength $indices] 60.0]

        foreach index $indices order $orders {
            lassign [dict get $ports_of $index] input output
            if {[scan_port_distance $input [lindex $order end]] < [scan_port_distance $input [lindex $order 0]]} {
                set order [lreverse $order]
            }
            set order [scan_guard_ends $order $first_stages]
            set net [scan_port_net $input]
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set net [scan_output_net $inst]
            }
            scan_drive_port $output $net
            puts $report [format "%-6d %-10s %7d  %-40s %s" $index $clock [llength $order] \
                [[lindex $order 0] getName] [[lindex $order end] getName]]
            puts "Scan: chain $index on $clock, [llength $order] flops"
        }
    }
    close $report
}
