# ----------------------------------------------------------------------------
# cts.tcl   Clock tree, partition balance and repair of hilsar_acq
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $level 3_place $extra_libs $sdc_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# Buffers and delay cells of a clock's tree, from its port down to the
# registers and clock gates, each as {driver output net}.
proc tree_stages {port} {
    set stages {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
                continue
            }
            set output [$inst findITerm X]
            lappend stages [list $inst [$output getNet]]
            lappend nets [$output getNet]
        }
    }
    return $stages
}

# Farthest clock arrival of a port register from the mean of all registers,
# at each corner, measured as the sign-off's clock check does. A port
# register takes the port at its data pin, or drives it, through buffers at
# most.
proc report_port_registers {clock} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set nets [list [$bterm getNet]]
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin_name [[$iterm getMTerm] getName]
                if {[$inst findITerm CLK] ne "NULL" && ($output || $pin_name eq "D")} {
                    dict set names [string map {\\ ""} [$inst getName]] 1
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    set next [$inst findITerm [expr {$output ? "A" : [regexp {inv} [[$inst getMaster] getName]] ? "Y" : "X"}]]
                    lappend nets [$next getNet]
                }
            }
        }
    }
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $latencies]
        set worst 0.0
        set worst_name ""
        set count 0
        dict for {pin latency} $latencies {
            set name [string map {\\ ""} [get_full_name [$pin instance]]]
            if {[dict exists $names $name]} {
                incr count
                if {abs($latency - $mean) > abs($worst)} {
                    set worst [expr {$latency - $mean}]
                    set worst_name $name
                }
            }
        }
        puts [format "Port registers: %-8s %-4s mean %.3f ns, farthest %+.3f ns at %s (%d registers)" \
            $clock $corner $mean $worst $worst_name $count]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The banks are taken off the clock while the tree is built, so that it
# balances the registers alone, and hung on it afterwards ahead of them.
set sram_clock_pins {A_CLK A_BIST_CLK}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    lappend srams $inst
    foreach pin $sram_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most, over up to 200 um so that most leaves are full. Skew is
# bounded, so that the port registers stay near the mean arrival.
# The partition's clock pin is taken off as well. Balanced as a sink by its
# view's latest register, it made the tree delay every register of the top
# by about 0.5 ns. The switched branch is hung on again below and balanced
# against the registers' mean.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set sweep_clock_net [[$inst findITerm clk] getNet]
        [$inst findITerm clk] disconnect
        set sweep_off $inst
    }
}

clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 200 -max_skew 0.15
[$sweep_off findITerm clk] connect $sweep_clock_net
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Switched clock branch
# ----------------------------------------------------------------------------

# The partition's registers lie its insertion delay behind its clock pin,
# and they must meet the top's mean arrival. The mean delay comes from the
# session of the partition's slow timing view once it exists, and until
# then from its own tree run (flow/hilsar_acq/partition_clock.tcl).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set sweep $inst
    }
}
set sweep_pin [$sweep findITerm clk]

set insertion [partition_insertion]

set mismatch [partition_mismatch $sweep $insertion]

# Otherwise the switched clock gate is fed straight from the clock port and
# placed at the partition's pin, and delay cells go between the port and
# the tree's root, or ahead of the gate, until the mismatch is under half a
# delay cell.
if {abs($mismatch) > $balance_limit} {

    # The tree may have buffered the long wire from the gate to the pin.
    # Those buffers come out, since the gate moves to the pin.
    set sweep_gate ""
    set net [$sweep_pin getNet]
    set wire_buffers {}
    while {$sweep_gate eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "The clock pin of [$sweep getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set sweep_gate $driver
        } elseif {[regexp {^sg13g2_buf} $master]} {
            lappend wire_buffers $driver
            set net [[$driver findITerm A] getNet]
        } else {
            error "The clock pin of [$sweep getName] is driven by $master, not by a clock gate"
        }
    }
    if {[llength $wire_buffers] > 0} {
        set gate_net [[$sweep_gate findITerm GCLK] getNet]
        foreach buffer $wire_buffers {
            set output_net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
                odb::dbNet_destroy $output_net
            }
        }
        $sweep_pin connect $gate_net
    }

    # The gate stands just above the pin edge, past the partition's halo
    # and the clamp strip, two rows each.
    lassign [pin_centre $sweep_pin] sweep_pin_x sweep_pin_y
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set gate_y [expr {$sweep_pin_y + 5 * $row_height}]
    $sweep_gate setLocation [dbu $sweep_pin_x] [dbu $gate_y]
    $sweep_gate setPlacementStatus PLACED

    # A chain of buffers, one every 400 um or so, carries the clock from the
    # port to the gate.
    set port_net   [[$block findBTerm clk] getNet]
    set gate_clock [$sweep_gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $port_net
    lassign [port_centre clk] port_x port_y
    set span [expr {abs($port_x - $sweep_pin_x) + abs($port_y - $gate_y)}]
    set hops [expr {max(1, int(ceil($span / 400.0)))}]
    set branch_load [get_pins [$sweep_gate getName]/CLK]
    for {set hop $hops} {$hop >= 1} {incr hop -1} {
        set share [expr {($hop - 0.5) / $hops}]
        set x [expr {$port_x + $share * ($sweep_pin_x - $port_x)}]
        set y [expr {$port_y + $share * ($gate_y - $port_y)}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $branch_load \
            -location [list $x $y] -buffer_name sweep_clock_$hop -net_name sweep_clock_$hop]
        set branch_load [get_pins [get_name $buffer]/A]
    }
    set branch_head [$block findInst [get_name $buffer]]
    estimate_parasitics -placement

    set delay_cell  sg13g2_dlygate4sd3_1
    set delay_cells 0
    set mismatch    [partition_mismatch $sweep $insertion]
    while {$delay_cells < 16} {
        if {$mismatch > 0} {
            set loads {}
            foreach iterm [$port_net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_head} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            set location [list $port_x [expr {$port_y - 20.0}]]
        } else {
            set loads [list [get_pins [$sweep_gate getName]/CLK]]
            set location [list $sweep_pin_x [expr {$gate_y + 10.0}]]
        }
        incr delay_cells
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
            -buffer_name clock_delay_$delay_cells -net_name clock_delay_$delay_cells]
        estimate_parasitics -placement
        set previous $mismatch
        set mismatch [partition_mismatch $sweep $insertion]

        # A cell that overshoots further than the mismatch it met is taken
        # out again, and its loads go back to its input.
        if {abs($mismatch) >= abs($previous)} {
            set inst [$block findInst [get_name $cell]]
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            set mismatch [partition_mismatch $sweep $insertion]
            break
        }
        if {abs($mismatch) <= $balance_limit} {
            break
        }
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

# Each bank is clocked about 1.0 ns ahead of its wrapper's registers. Its
# inputs hold for up to 0.9 ns after its clock at the slow corner, so with
# a smaller lead nearly every input fed straight from a flop needs delay
# cells. The read path gains the same time after the access time of up to
# 5.46 ns. The tap is a
# buffer below the bank's pins, fed from the tree net whose arrival, with
# the wire to the tap, best gives that lead.
set sram_lead   1.0
set tap_cell    sg13g2_buf_8
set tap_reach   800.0
set tree_fanout 8
set stages      [tree_stages clk]

proc wrapper_mean {wrapper} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string first "$wrapper." $name] != 0 || [get_property [$pin instance] is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "No registers in the wrapper $wrapper"
    }
    return [expr {$sum / $count}]
}

foreach sram $srams {
    set macro_name [string map {\\ ""} [$sram getName]]
    set wrapper    [sram_wrapper $macro_name]
    set target     [expr {[wrapper_mean $wrapper] - $sram_lead}]
    lassign [pin_centre [$sram findITerm A_CLK]] pin_x pin_y
    set tap_y [expr {$pin_y - $macro_halo - 2.0}]

    # Candidates are ranked by arrival and distance, and the best few are
    # tried in place, since the wire to the tap adds its own delay.
    set ranked {}
    foreach stage $stages {
        lassign $stage driver net
        lassign [$driver getLocation] x y
        set distance [expr {abs([um $x] - $pin_x) + abs([um $y] - $tap_y)}]
        if {$distance > $tap_reach || [llength [$net getITerms]] >= $tree_fanout + 1} {
            continue
        }
        set arrival [pin_arrival [$driver getName]/X]
        lappend ranked [list [expr {abs($arrival + 0.2 - $target) + 0.0005 * $distance}] $net]
    }
    if {[llength $ranked] == 0} {
        error "No clock tree net within $tap_reach um of $macro_name"
    }

    # Plain names, because a bracket in a new name is not escaped as the
    # netlist's own are, and the parasitics then miss the instance.
    set tap_index [lsearch $srams $sram]
    set tap     [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] sram_clock_tap_$tap_index]
    set tap_net [odb::dbNet_create $block sram_clock_$tap_index]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $tap_net
    }
    $tap setLocation [dbu $pin_x] [dbu $tap_y]
    $tap setPlacementStatus PLACED

    set best_net  ""
    set best_miss 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
        set net [lindex $entry 1]
        [$tap findITerm A] connect $net
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival $macro_name/A_CLK] - $target)}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_net  $net
        }
        [$tap findITerm A] disconnect
    }
    [$tap findITerm A] connect $best_net
    estimate_parasitics -placement
    puts [format "SRAM tap: %-40s from %-24s lead %.3f ns" $macro_name [$best_net getName] \
        [expr {[wrapper_mean $wrapper] - [pin_arrival $macro_name/A_CLK]}]]
}

# ----------------------------------------------------------------------------
# Constraints and repair after the tree
# ----------------------------------------------------------------------------

repair_after_tree $level $sdc_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_stage $level 4_cts

estimate_parasitics -placement
foreach corner {slow fast} {
    set top_mean [mean_clock_arrival clk $corner]
    set sweep_arrival [get_property [get_pins [$sweep getName]/clk] \
        [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    puts [format "Partition pin: %-4s arrival %.3f ns, top mean %.3f ns" $corner $sweep_arrival $top_mean]
}
foreach sram $srams {
    set macro_name [string map {\\ ""} [$sram getName]]
    set wrapper    [sram_wrapper $macro_name]
    puts [format "SRAM lead: %-40s %.3f ns" $macro_name [expr {[wrapper_mean $wrapper] - [pin_arrival $macro_name/A_CLK]}]]
}
foreach clock {clk apb_pclk} {
    report_port_registers $clock
}
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
