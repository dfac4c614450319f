# ----------------------------------------------------------------------------
# flat_timing.tcl   Flat timing of hilsar_acq with acq_sweep inside
# ----------------------------------------------------------------------------

set script_path [file normalize [info script]]
source [file join [file dirname $script_path] common.tcl]

set top        hilsar_acq
set partition  acq_sweep
set instance   u_sweep
set modes      {func func_swoff bist shift}
set flat_dir   $build_dir/flat

# Corner     extraction corner of the sign-off
set spef_corners {
    slow     slow_1p08V_125C
    fast     fast_1p32V_m40C
}

source [file join [file dirname $script_path] signoff_runs.tcl]

# ----------------------------------------------------------------------------
# One mode
# ----------------------------------------------------------------------------

proc slack_text {value} {
    if {abs($value) > 1e6} {
        return none
    }
    return [format %.3f $value]
}

# Worst path through the partition's pins of one direction, as
# {slack startpoint endpoint}, or none
proc worst_crossing {corner side direction} {
    global instance
    set pins [get_pins $instance/* -filter "direction == $direction"]
    set ends [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    set worst [lindex $ends 0]
    return [list [format %.3f [get_property $worst slack]] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# Clock pins of registers and SRAMs on one clock, by level and kind, and
# all of them as the flat group
proc clock_groups {clock} {
    global instance
    set groups {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set level [expr {[string match $instance/* [get_full_name $pin]] ? "partition" : "top"}]
        set kind  [expr {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flops"}]
        dict lappend groups ${level}_$kind $pin
        dict lappend groups flat_$kind $pin
    }
    return $groups
}

# Count, earliest, mean and latest clock arrival over a group of pins
proc arrival_spread {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return "0 none none none"
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [format "%d %.3f %.3f %.3f" [llength $values] [lindex $sorted 0] \
        [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc time_mode {mode} {
    global top partition instance flat_dir spef_corners

    # Netlists
    read_kit_lefs {}
    read_kit_liberty {}
    read_verilog $::env(FLAT_RUN_$partition)/layout/final.v
    read_verilog $::env(FLAT_RUN_$top)/layout/final.v
    link_design -hier $top

    # A check of the check. FLAT_PERIOD_SCALE below 1 shortens every clock
    # of the SDC, and the run must then fail.
    if {[info exists ::env(FLAT_PERIOD_SCALE)]} {
        rename create_clock create_clock_as_written
        proc create_clock {args} {
            set at [expr {[lsearch -exact $args -period] + 1}]
            lset args $at [expr {[lindex $args $at] * $::env(FLAT_PERIOD_SCALE)}]
            uplevel 1 [list create_clock_as_written {*}$args]
        }
    }

    # Constraints of the top, with the tree built. SOURCE_DIR names another
    # copy of them, such as an ECO's, whose SDC sources its parts by paths
    # from that root.
    set ::clock_tree_built 1
    if {[info exists ::env(SOURCE_DIR)]} {
        cd $::env(SOURCE_DIR)
    }
    # Parasitics come first, so that the SDC's reference register for the
    # port budgets is chosen on extracted clock arrivals.
    foreach {corner extraction} $spef_corners {
        read_spef -corner $corner $::env(FLAT_RUN_$top)/parasitics/$extraction.spef
        read_spef -corner $corner -path $instance $::env(FLAT_RUN_$partition)/parasitics/$extraction.spef
    }
    read_sdc constraints/${top}_$mode.sdc
    set_propagated_clock [all_clocks]

    # Unannotated drivers are allowed only on nets that reach no pin, such
    # as unused address bits and tie cells abutting their loads.
    set unannotated {}
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set object [expr {[llength $pin] ? $pin : [get_ports -quiet $name]}]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == input"]
        if {[llength $loads]} {
            lappend unannotated $name
        }
    }

    # Reports
    set section [open $flat_dir/$mode.txt.new w]
    puts $section "mode $mode"
    puts $section "run $top $::env(FLAT_RUN_$top)"
    puts $section "run $partition $::env(FLAT_RUN_$partition)"
    puts $section "unannotated [llength $unannotated] [lrange $unannotated 0 9]"
    foreach {corner extraction} $spef_corners {
        puts $section "setup $corner [slack_text [worst_slack -max -scene $corner]]"
        puts $section "hold $corner [slack_text [worst_slack -min -scene $corner]]"
        foreach side {max min} check {setup hold} {
            puts $section "into $check $corner [worst_crossing $corner $side input]"
            puts $section "out_of $check $corner [worst_crossing $corner $side output]"
            report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded \
                > $flat_dir/${mode}_${corner}_$check.rpt
            report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded \
                -through [get_pins $instance/*] > $flat_dir/${mode}_${corner}_${check}_boundary.rpt
        }
    }

    # Recovery at the slow corner and removal at the fast one, worst by the
    # register or port that launches each reset and the level it reaches
    if {$mode eq "func"} {
        foreach {corner side check} {slow max recovery fast min removal} {
            set worst [dict create]
            set ends [dict create]
            foreach path [find_timing_paths -path_group asynchronous -path_delay $side -scenes $corner \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                set key [list $start [expr {[string match $instance/* $end] ? "partition" : "top"}]]
                set slack [get_property $path slack]
                dict incr ends $key
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $end]
                }
            }
            dict for {key value} $worst {
                puts $section [list reset $check $corner {*}$key [dict get $ends $key] [format %.3f [lindex $value 0]] [lindex $value 1]]
            }
        }
    }

    # Clock arrivals, the late ones of the slow corner and the early ones of
    # the fast corner, from the functional mode alone
    if {$mode eq "func"} {
        foreach clock {clk apb_pclk} {
            foreach {group pins} [clock_groups $clock] {
                foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
                    puts $section "clock $clock $group $corner [arrival_spread $pins $property]"
                }
            }
        }
    }
    puts $section "end"
    close $section
    file rename -force $flat_dir/$mode.txt.new $flat_dir/$mode.txt
}

# ----------------------------------------------------------------------------
# Every mode and the summary
# ----------------------------------------------------------------------------

file mkdir $flat_dir

if {[info exists ::env(FLAT_MODE)]} {
    time_mode $::env(FLAT_MODE)
    exit 0
}

file delete -force $flat_dir/summary.txt

foreach level [list $partition $top] {
    if {![info exists ::env(FLAT_RUN_$level)]} {
        set ::env(FLAT_RUN_$level) [find_signoff_run $level]
    } elseif {![run_fits $::env(FLAT_RUN_$level) $level]} {
        error "$::env(FLAT_RUN_$level) does not hold the netlist and parasitics of $build_dir/$level/final.def"
    }
    puts "Flat: $level from $::env(FLAT_RUN_$level)"
}

# Each mode needs its own session, because an SDC once read can't be taken
# back.
foreach mode $modes {
    file delete -force $flat_dir/$mode.txt
    set ::env(FLAT_MODE) $mode
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit $script_path \
            > $flat_dir/$mode.log 2>@1} message]} {
        puts "Flat: $mode session failed, see $flat_dir/$mode.log"
    }
    unset ::env(FLAT_MODE)
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Release 1.2's least recovery slack of every reset at the slow corner
set min_recovery_ns 3.0

set faults {}
set figures {}
set crossings {}
set clocks {}
set resets {}
foreach mode $modes {
    set path $flat_dir/$mode.txt
    if {![file exists $path]} {
        lappend faults "$mode: no results"
        continue
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
        lappend faults "$mode: results cut short"
        continue
    }
    set found {}
    foreach line $lines {
        set key [lindex $line 0]
        switch -- $key {
            setup - hold {
                dict set found $key/[lindex $line 1] [lindex $line 2]
            }
            into - out_of {
                dict set found $key/[lindex $line 1]/[lindex $line 2] [lrange $line 3 end]
            }
            clock {
                dict set clocks [join [lrange $line 1 3] /] [lrange $line 4 end]
            }
            reset {
                lappend resets [lrange $line 1 end]
            }
            unannotated {
                if {[lindex $line 1] != 0} {
                    lappend faults "$mode: [lindex $line 1] drivers without parasitics ([lrange $line 2 end])"
                }
            }
        }
    }
    foreach {corner extraction} $spef_corners {
        set row [list $mode $corner]
        foreach check {setup hold} {
            if {![dict exists $found $check/$corner]} {
                lappend faults "$mode $corner: no $check figure"
                lappend row missing
                continue
            }
            set slack [dict get $found $check/$corner]
            lappend row $slack
            if {![string is double -strict $slack]} {
                lappend faults "$mode $corner: no $check path"
            } elseif {$slack < 0} {
                lappend faults "$mode $corner: $check slack $slack ns"
            }
            foreach direction {into out_of} {
                set key $direction/$check/$corner
                if {![dict exists $found $key]} {
                    lappend faults "$mode $corner: no $check figure $direction $instance"
                    continue
                }
                set path_found [dict get $found $key]
                set slack [lindex $path_found 0]
                # With the sweep rail off no path may cross, and in every
                # other mode paths cross both ways.
                if {$slack eq "none"} {
                    if {$mode ne "func_swoff"} {
                        lappend faults "$mode $corner: no $check path $direction $instance"
                    }
                    lappend crossings [list $mode $corner $check $direction none - -]
                    continue
                }
                if {$mode eq "func_swoff"} {
                    lappend faults "$mode $corner: a $check path crosses $direction $instance"
                }
                if {$slack < 0} {
                    lappend faults "$mode $corner: $check slack $slack ns $direction $instance"
                }
                lappend crossings [list $mode $corner $check $direction {*}$path_found]
            }
        }
        lappend figures $row
    }
}

set summary [open $flat_dir/summary.txt w]
puts $summary "Flat timing of $top with $partition as $instance (generated by flow/flat_timing.tcl)"
puts $summary ""
puts $summary "Layout and parasitics"
foreach level [list $top $partition] {
    puts $summary [format "  %-12s %s" $level $::env(FLAT_RUN_$level)]
}
if {[info exists ::env(FLAT_PERIOD_SCALE)]} {
    puts $summary [format "  %-12s %s" "period scale" $::env(FLAT_PERIOD_SCALE)]
}
puts $summary ""
puts $summary "Worst slack (ns)"
puts $summary [format "  %-12s %-6s %9s %9s" mode corner setup hold]
foreach row $figures {
    puts $summary [format "  %-12s %-6s %9s %9s" {*}$row]
}
puts $summary ""
puts $summary "Worst paths across the $instance boundary (ns)"
puts $summary [format "  %-12s %-6s %-6s %-7s %9s  %s" mode corner check across slack "startpoint -> endpoint"]
foreach row $crossings {
    lassign $row mode corner check direction slack start end
    puts $summary [format "  %-12s %-6s %-6s %-7s %9s  %s -> %s" $mode $corner $check [string map {_ " "} $direction] $slack $start $end]
}
puts $summary ""
puts $summary "Resets in func by launching register or port, recovery at slow and removal at fast (ns)"
puts $summary [format "  %-9s %-6s %-40s %-10s %6s %8s  %s" check corner launch reaches ends slack "worst endpoint"]
foreach check {recovery removal} {
    set seen 0
    foreach row $resets {
        lassign $row row_check corner start level count slack end
        if {$row_check ne $check} {
            continue
        }
        incr seen
        puts $summary [format "  %-9s %-6s %-40s %-10s %6d %8.3f  %s" $check $corner $start $level $count $slack $end]
        if {$check eq "recovery" && $slack < $min_recovery_ns} {
            lappend faults "func $corner: recovery slack $slack ns from $start in the $level, under $min_recovery_ns ns"
        }
        if {$check eq "removal" && $slack < 0} {
            lappend faults "func $corner: removal slack $slack ns from $start in the $level"
        }
    }
    if {!$seen} {
        lappend faults "func: no $check path"
    }
}
puts $summary ""
puts $summary "Clock arrival at clock pins in func (ns), late at slow and early at fast"
puts $summary [format "  %-9s %-16s %-6s %6s %7s %7s %7s %7s" clock group corner pins earliest mean latest skew]
foreach {clock groups} {clk {top_flops partition_flops flat_flops top_sram partition_sram flat_sram} apb_pclk {top_flops flat_flops}} {
    foreach group $groups {
        foreach corner {slow fast} {
            set key $clock/$group/$corner
            if {![dict exists $clocks $key] || [lindex [dict get $clocks $key] 0] == 0} {
                lappend faults "func $corner: no clock arrival at $group on $clock"
                continue
            }
            lassign [dict get $clocks $key] count earliest mean latest
            puts $summary [format "  %-9s %-16s %-6s %6d %7.3f %7.3f %7.3f %7.3f" \
                $clock $group $corner $count $earliest $mean $latest [expr {$latest - $earliest}]]
        }
    }
}
foreach level {top partition} {
    foreach corner {slow fast} {
        if {[dict exists $clocks clk/${level}_flops/$corner] && [dict exists $clocks clk/${level}_sram/$corner]} {
            set lead [expr {[lindex [dict get $clocks clk/${level}_flops/$corner] 2] - [lindex [dict get $clocks clk/${level}_sram/$corner] 2]}]
            puts $summary [format "  SRAM clock lead over the mean flop, %-9s %-4s %7.3f" $level $corner $lead]
        }
    }
}
puts $summary ""
if {[llength $faults]} {
    puts $summary "FAIL"
    foreach fault $faults {
        puts $summary "  $fault"
    }
} else {
    puts $summary "PASS"
}
close $summary

set channel [open $flat_dir/summary.txt]
puts [read $channel]
close $channel
exit [expr {[llength $faults] ? 1 : 0}]
