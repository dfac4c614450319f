# ----------------------------------------------------------------------------
# view_arcs.tcl   Port arcs of hilsar_acq timed flat at one corner
# ----------------------------------------------------------------------------

set script_path [file normalize [info script]]
source [file join [file dirname $script_path] common.tcl]

set top        hilsar_acq
set partition  acq_sweep
set instance   u_sweep
set corner     $::env(VIEW_CORNER)
set arcs_dir   $build_dir/views_check

# Corner   cells               SRAMs               extraction
set view_corners {
    slow   slow_1p08V_125C     slow_1p08V_125C     slow_1p08V_125C
    typ    typ_1p20V_25C       typ_1p20V_25C       typ_1p20V_25C
    fast   fast_1p32V_m40C     fast_1p32V_m55C     fast_1p32V_m40C
}

set spef_corners {}
foreach {name cell_suffix sram_suffix extraction} $view_corners {
    lappend spef_corners $name $extraction
    if {$name eq $corner} {
        set cell_corner $cell_suffix
        set sram_corner $sram_suffix
        set spef_corner $extraction
    }
}
if {![info exists cell_corner]} {
    error "Unknown corner $corner"
}

source [file join [file dirname $script_path] signoff_runs.tcl]

foreach level [list $partition $top] {
    if {![info exists ::env(VIEW_RUN_$level)]} {
        set run($level) [find_signoff_run $level]
    } elseif {[run_fits $::env(VIEW_RUN_$level) $level]} {
        set run($level) $::env(VIEW_RUN_$level)
    } else {
        error "$::env(VIEW_RUN_$level) does not hold the netlist and parasitics of $build_dir/$level/final.def"
    }
    puts "Arcs: $level from $run($level)"
}

# ----------------------------------------------------------------------------
# Both levels flat at one corner
# ----------------------------------------------------------------------------

# One corner a session, as the views were written. The cell Liberty is the
# kit's, which the flow and the views read. VIEW_CELL_LIBERTY=platform takes
# the flow platform's copy, an older release that the sign-off reads.
set cell_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set liberty_name kit
if {[info exists ::env(VIEW_CELL_LIBERTY)] && $::env(VIEW_CELL_LIBERTY) eq "platform"} {
    set cell_liberty $orfs_ihp/lib/sg13g2_stdcell_$cell_corner.lib
    set liberty_name platform
}

read_kit_lefs {}
read_liberty $cell_liberty
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $run($partition)/layout/final.v
read_verilog $run($top)/layout/final.v
link_design -hier $top

# The views are written from the functional constraints without their port
# drivers, because the chip drives the block's pins with its own cells.
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}

# SOURCE_DIR names another copy of the constraints, such as an ECO's,
# whose SDC sources its parts by paths from that root.
if {[info exists ::env(SOURCE_DIR)]} {
    cd $::env(SOURCE_DIR)
}
set ::clock_tree_built 1
read_sdc constraints/${top}_func.sdc
set_propagated_clock [all_clocks]

# The sign-off's parasitics by default. VIEW_PARASITICS=views takes those
# that the views were written with, so that the views' own error shows
# apart from the extraction's.
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "signoff"}]
if {$parasitics eq "views"} {
    read_spef $build_dir/$top/views/${top}_$corner.spef
    read_spef -path $instance $build_dir/$partition/views/${partition}_$corner.spef
} else {
    read_spef $run($top)/parasitics/$spef_corner.spef
    read_spef -path $instance $run($partition)/parasitics/$spef_corner.spef
}

# The views keep the derates and leave out the clock uncertainty. Each arc
# counts from an ideal edge at the port, so the port budgets are taken off.
set data_inputs {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni {clk apb_pclk}} {
        lappend data_inputs $port
    }
}
set outputs [get_ports * -filter "direction == output"]

unset_clock_uncertainty [all_clocks]
foreach clock [all_clocks] {
    unset_input_delay  -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

file mkdir $arcs_dir
set arcs_file $arcs_dir/flat_${corner}_${parasitics}_$liberty_name.tsv
set channel [open $arcs_file.new w]
puts $channel "corner\t$corner"
puts $channel "liberty\t$cell_liberty"
puts $channel "parasitics\t$parasitics"
foreach level [list $top $partition] {
    puts $channel "run\t$level\t$run($level)"
}

# Worst check of one data edge of an input against one clock, in ns, as
# the views count it: from the clock's edge at its port, through the tree to
# the register, whatever bound an exception puts on the path instead
proc input_margin {port edge check clock} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
            continue
        }
        set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
        set data    [$end data_arrival_time]
        set margin  [expr {$check eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    return $worst
}

# Latest or earliest arrival of one edge at an output, launched by one
# clock's rising edge at time 0, in ns
proc output_arrival {port edge side clock} {
    set found ""
    foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 8 -endpoint_path_count 8] {
        set start_clock [get_property $end startpoint_clock]
        if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
            continue
        }
        set arrival [$end data_arrival_time]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    return $found
}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

# Checks at the inputs, derated as the views hold them
foreach clock {clk apb_pclk} {
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        foreach check {setup hold} {
            foreach edge {rise fall} {
                set margin [input_margin $port $edge $check $clock]
                if {$margin ne ""} {
                    puts $channel [join [list $check [get_full_name $port] $clock $edge [ns $margin]] \t]
                }
            }
        }
    }
    unset_input_delay -clock $clock $data_inputs
}

# Clock to output without derates, because the views hold it so and the
# chip derates it as a cell arc
unset_timing_derate
foreach clock {clk apb_pclk} {
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        foreach side {max min} {
            foreach edge {rise fall} {
                set arrival [output_arrival $port $edge $side $clock]
                if {$arrival ne ""} {
                    puts $channel [join [list output_$side [get_full_name $port] $clock $edge [ns $arrival]] \t]
                }
            }
        }
    }
    unset_output_delay -clock $clock $outputs
}

# Loads that the SDC puts on the outputs, in pF
foreach port $outputs {
    puts $channel [join [list load [get_full_name $port] [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]] \t]
}

# Clock arrival at every register and SRAM pin, for the insertion delay
# that the chip's tree balances to
foreach clock {clk apb_pclk} {
    set late  {}
    set early {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late  [lsort -real $late]
    set early [lsort -real $early]
    set mean  [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
    puts $channel [join [list clock_tree $clock [llength $late] [lindex $early 0] [lindex $early end] \
        [lindex $late 0] [lindex $late end] [format %.5f $mean]] \t]
}

puts $channel end
close $channel
file rename -force $arcs_file.new $arcs_file
puts "Arcs: wrote $arcs_file"
