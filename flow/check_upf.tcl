# ----------------------------------------------------------------------------
# check_upf.tcl   Power intent read on both final netlists
# ----------------------------------------------------------------------------

# UPF_FILE names the power intent, by default the hand-off UPF that
# upf_netlist.tcl writes as build/hilsar_acq/hilsar_acq.upf. The RTL's own
# constraints/hilsar_acq.upf names RTL objects and is not read here.

set script_path [file normalize [info script]]
source [file join [file dirname $script_path] common.tcl]

set top        hilsar_acq
set partition  acq_sweep
set upf_file   [expr {[info exists ::env(UPF_FILE)] ? $::env(UPF_FILE) : "$build_dir/$top/$top.upf"}]

# Corner     extraction corner of the sign-off
set spef_corners {
    slow     slow_1p08V_125C
    fast     fast_1p32V_m40C
}
source [file join [file dirname $script_path] signoff_runs.tcl]

# Misses are kept and printed at the end, because the reader's output is
# captured while the power intent runs.
set misses {}
proc miss {message} {
    lappend ::misses $message
}

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------

read_kit_lefs {}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# The sign-off's export of a level's final layout is the hand-off netlist.
# Until a sign-off run holds that layout, the netlist that the flow wrote
# from the same database is read, which has the same names.
foreach level [list $partition $top] {
    if {![catch {find_signoff_run $level} run]} {
        set netlist $run/layout/final.v
    } else {
        set netlist $build_dir/$level/final.v
        if {![file exists $netlist] || [file mtime $netlist] < [file mtime $build_dir/$level/final.odb]} {
            error "$run, and the flow wrote no netlist of it"
        }
    }
    puts "UPF: $level netlist $netlist"
    read_verilog $netlist
}
link_design -hier $top

# ----------------------------------------------------------------------------
# Names that the power intent gives
# ----------------------------------------------------------------------------

# Each domain element, isolation signal and isolation cell must be an
# object of the final netlists, as the chip's tools will look it up there.
proc find_object {name} {
    if {$name eq "."} {
        return 1
    }
    foreach kind {get_cells get_pins get_nets get_ports} {
        if {[llength [$kind -quiet $name]]} {
            return 1
        }
    }
    return 0
}

proc option_value {arguments option} {
    set at [lsearch -exact $arguments $option]
    return [expr {$at < 0 ? "" : [lindex $arguments $at+1]}]
}

# The reader takes a power state or a supply of a set that was never
# made without a warning, so the sets are recorded here.
set supply_sets {}
proc check_supply_set {command set_name} {
    if {$set_name ni $::supply_sets} {
        miss "$command: supply set $set_name is not created in the power intent"
    }
}

rename create_supply_set create_supply_set_as_read
proc create_supply_set {args} {
    lappend ::supply_sets [lindex $args 0]
    uplevel 1 [list create_supply_set_as_read {*}$args]
}

rename add_power_state add_power_state_as_read
proc add_power_state {args} {
    check_supply_set add_power_state [lindex $args 0]
    uplevel 1 [list add_power_state_as_read {*}$args]
}

rename create_power_domain create_power_domain_as_read
proc create_power_domain {args} {
    foreach element [option_value $args -elements] {
        if {![find_object $element]} {
            miss "create_power_domain: element $element is not in the final netlists"
        }
    }
    foreach {option value} $args {
        if {$option eq "-supply"} {
            check_supply_set create_power_domain [lindex $value 1]
        }
    }
    uplevel 1 [list create_power_domain_as_read {*}$args]
}

set notes {}

# The layout tool's set_isolation has no -instance, which names isolation
# cells that the design already holds. Those cells are looked up here, and
# the option is taken out before the strategy is read.
rename set_isolation set_isolation_as_read
proc set_isolation {args} {
    set strategy [lindex $args 0]
    foreach signal [option_value $args -isolation_signal] {
        if {![find_object $signal]} {
            miss "set_isolation $strategy: isolation signal $signal is not in the final netlists"
        }
    }
    foreach element [option_value $args -elements] {
        if {![find_object $element]} {
            miss "set_isolation $strategy: element $element is not in the final netlists"
        }
    }
    foreach option {-isolation_supply -isolation_supply_set} {
        if {[lsearch -exact $args $option] >= 0} {
            check_supply_set "set_isolation $strategy" [option_value $args $option]
        }
    }
    set at [lsearch -exact $args -instance]
    if {$at >= 0} {
        foreach cell [lindex $args $at+1] {
            lassign $cell instance port
            if {![llength [get_pins -quiet $instance/$port]]} {
                miss "set_isolation $strategy: isolation cell pin $instance/$port is not in the final netlists"
            }
        }
        lappend ::notes "set_isolation $strategy -instance is not read by the layout tool, so its cells were looked up by name only"
        set args [lreplace $args $at $at+1]
    }
    uplevel 1 [list set_isolation_as_read {*}$args]
}

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------

# A warning of the reader counts as a miss, because an unknown domain or
# supply is only warned of.
if {[catch {with_output_to_variable messages {read_upf -file $upf_file}} error]} {
    miss "$upf_file stops the reader: $error"
    set messages ""
}
foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) } $line]} {
        miss "reader: [string trim $line]"
    }
}

set block [ord::get_db_block]
set domains [lmap domain [$block getPowerDomains] { $domain getName }]
puts "UPF: domains $domains, [llength [$block getIsolations]] isolation strategies"
foreach domain {PD_AO PD_SW} {
    if {$domain ni $domains} {
        miss "no power domain $domain"
    }
}
if {![llength [$block getIsolations]]} {
    miss "no isolation strategy"
}

foreach note $notes {
    puts "NOTE  $note"
}
foreach message $misses {
    puts "MISS  $message"
}
if {[llength $misses]} {
    puts "UPF FAIL: [llength $misses] misses in $upf_file"
    exit 1
}
puts "UPF PASS: $upf_file"
