# ----------------------------------------------------------------------------
# upf_netlist.tcl   Power intent of the final hilsar_acq netlist
# ----------------------------------------------------------------------------

# UPF_FAULT breaks the loaded design first (clamp_or, enable_moved or
# open_output), so that the trace can be seen to stop. UPF_FILE names the
# UPF written, by default build/hilsar_acq/hilsar_acq.upf, and SOURCE_DIR
# another copy of the RTL's UPF, such as an ECO's.

set script_path [file normalize [info script]]
source [file join [file dirname $script_path] common.tcl]

set top       hilsar_acq
set partition u_sweep
set rtl_upf   [expr {[info exists ::env(SOURCE_DIR)] ? "$::env(SOURCE_DIR)/constraints/$top.upf" : "constraints/$top.upf"}]
set database  [string map [list $repo_dir/ ""] $build_dir/$top/final.odb]
set fault     [expr {[info exists ::env(UPF_FAULT)] ? $::env(UPF_FAULT) : ""}]
set upf_file  [expr {[info exists ::env(UPF_FILE)] ? $::env(UPF_FILE) : "$build_dir/$top/$top.upf"}]
if {$fault ne ""} {
    set upf_file $build_dir/upf_check/$fault.upf
}

set misses {}
proc miss {message} {
    lappend ::misses $message
    puts "MISS  $message"
}

# ----------------------------------------------------------------------------
# Final database and isolation enable
# ----------------------------------------------------------------------------

# The Liberty is read for the cell functions alone.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $build_dir/$top/final.odb

set block [ord::get_db_block]
set sweep [$block findInst $partition]
if {$sweep eq "NULL"} {
    error "No instance $partition in $database"
}

# The RTL's iso_open is the OR of the rail flop and test_mode, so the
# isolation enable of the netlist must be a function of these two nets.
set enable_sources {}
foreach name [list u_rail.iso_open_q [[[$block findBTerm test_mode] getNet] getName]] {
    if {[$block findNet $name] eq "NULL"} {
        error "No net $name in $database"
    }
    lappend enable_sources $name
}

# Isolated: every source low. Open: any other state of the sources.
set states [list [dict create]]
foreach source $enable_sources {
    set states [concat [lmap state $states { dict replace $state $source 0 }] \
                       [lmap state $states { dict replace $state $source 1 }]]
}
set isolated [lindex $states 0]
set opened [lrange $states 1 end]

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc input_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend terms $term
        }
    }
    return $terms
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Sinks that carry logic, without the router's antenna diodes
proc sink_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend terms $term
        }
    }
    return $terms
}

# Liberty function of a cell's output as an expression over its input pins.
# A function of anything else, such as a flop's state, is an error.
proc cell_expression {inst} {
    set master [[$inst getMaster] getName]
    set output [output_term $inst]
    if {$output eq ""} {
        error "$master [$inst getName] has no output"
    }
    set key $master/[[$output getMTerm] getName]
    if {[info exists ::expressions($key)]} {
        return $::expressions($key)
    }
    set lib_pin [get_lib_pins -quiet $key]
    set function [expr {[llength $lib_pin] ? [get_property $lib_pin function] : ""}]
    if {$function eq ""} {
        error "$master [$inst getName] has no combinational function"
    }
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01!*+^()]} $function]
    if {[join $tokens ""] ne [string map {" " ""} $function]} {
        error "function $function of $master is not understood"
    }
    set pins [lmap term [input_terms $inst] { [$term getMTerm] getName }]
    set expression ""
    foreach token $tokens {
        if {[regexp {^[A-Za-z_]} $token]} {
            if {$token ni $pins} {
                error "$master [$inst getName] is not combinational ($function)"
            }
            append expression "\$pin($token)"
        } else {
            append expression [string map {* " && " + " || "} $token]
        }
    }
    set ::expressions($key) $expression
    return $expression
}

proc cell_value {inst inputs} {
    set expression [cell_expression $inst]
    array set pin $inputs
    return [expr "($expression) ? 1 : 0"]
}

# A buffer or delay cell gives 1, an inverter -1, any other cell 0.
proc single_input_kind {inst} {
    set inputs [input_terms $inst]
    if {[llength $inputs] != 1 || [output_term $inst] eq ""} {
        return 0
    }
    set pin [[[lindex $inputs 0] getMTerm] getName]
    if {[catch {list [cell_value $inst [dict create $pin 0]] [cell_value $inst [dict create $pin 1]]} values]} {
        return 0
    }
    return [dict get {{0 1} 1 {1 0} -1 {0 0} 0 {1 1} 0} $values]
}

# Value of a net for given values of the enable sources, through any
# combinational cells. Results and failures are kept, since many clamps share
# one enable tree.
proc net_value {net values {depth 0}} {
    if {$net eq "NULL"} {
        error "an input is not connected"
    }
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set key [list $values $name]
    if {![info exists ::net_values($key)]} {
        set driver [driver_term $net]
        if {$driver eq "" || $depth > 40} {
            set ::net_values($key) [list error "net $name does not come from [join [dict keys $values] { and }]"]
        } elseif {[catch {
                set inst [$driver getInst]
                cell_expression $inst
                set inputs {}
                foreach term [input_terms $inst] {
                    dict set inputs [[$term getMTerm] getName] [net_value [$term getNet] $values [expr {$depth + 1}]]
                }
                cell_value $inst $inputs
            } result]} {
            set ::net_values($key) [list error $result]
        } else {
            set ::net_values($key) [list ok $result]
        }
    }
    lassign $::net_values($key) status result
    if {$status eq "error"} {
        error $result
    }
    return $result
}

# First net behind buffers and inverters
proc enable_root {net} {
    while {[set driver [driver_term $net]] ne "" && [single_input_kind [$driver getInst]] != 0} {
        set net [[lindex [input_terms [$driver getInst]] 0] getNet]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

proc first_clamp {master_name} {
    foreach term [$::sweep getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        foreach sink [sink_terms [$term getNet]] {
            if {[[[$sink getInst] getMaster] getName] eq $master_name} {
                return [list $term $sink]
            }
        }
    }
    error "No $master_name behind $::partition"
}

switch $fault {
    "" {}
    clamp_or {
        lassign [first_clamp sg13g2_and2_1] output sink
        [$sink getInst] setDoNotTouch 0
        [$sink getInst] swapMaster [[ord::get_db] findMaster sg13g2_or2_1]
        puts "Fault: [[$sink getInst] getName] made an OR gate"
    }
    enable_moved {
        lassign [first_clamp sg13g2_and2_1] output sink
        set clamp [$sink getInst]
        $clamp setDoNotTouch 0
        foreach term [input_terms $clamp] {
            if {$term ne $sink} {
                set other [lindex [first_clamp sg13g2_nor2b_1] 0]
                $term disconnect
                $term connect [$other getNet]
                puts "Fault: [$clamp getName] enabled by [[$other getNet] getName]"
            }
        }
    }
    open_output {
        lassign [first_clamp sg13g2_and2_1] output sink
        $output disconnect
        puts "Fault: $partition/[[$output getMTerm] getName] disconnected"
    }
    default {
        error "Unknown fault $fault"
    }
}

# ----------------------------------------------------------------------------
# Rail clamp strategy of the RTL
# ----------------------------------------------------------------------------

# The UPF is split into commands, each with the comment lines above it.
set channel [open $rtl_upf]
set rtl_lines [split [string trimright [read $channel]] \n]
close $channel

set pieces {}
set comments {}
set command ""
foreach line $rtl_lines {
    if {$command eq "" && ([string trim $line] eq "" || [string index [string trim $line] 0] eq "#")} {
        lappend comments $line
        continue
    }
    append command $line \n
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
        lappend pieces $comments $command
        set comments {}
        set command ""
    }
}
set trailer $comments

set strategy {}
foreach {above command} $pieces {
    if {[lindex $command 0] eq "set_isolation"} {
        if {[llength $strategy]} {
            error "$rtl_upf holds more than one isolation strategy"
        }
        set strategy [lrange [string map {\\\n " "} $command] 1 end]
    }
}
if {![llength $strategy]} {
    error "$rtl_upf holds no isolation strategy"
}
set strategy_name [lindex $strategy 0]
set options [lrange $strategy 1 end]
foreach option {-domain -applies_to -clamp_value -location} {
    if {![dict exists $options $option]} {
        error "set_isolation $strategy_name in $rtl_upf has no $option"
    }
}
set clamp_value [dict get $options -clamp_value]
if {[dict get $options -applies_to] ne "outputs" || [dict get $options -location] ne "parent"} {
    error "set_isolation $strategy_name: only clamps of outputs in the parent are traced"
}

# ----------------------------------------------------------------------------
# Clamp of each partition output
# ----------------------------------------------------------------------------

# From each output pin of the partition the net is followed through buffers
# and delay cells. Every gate that it reaches there must be a clamp: its
# other inputs come from the enable alone, its output is the clamp value
# while isolated, and it follows the data while open.
set clamps {}
set through_delay {}
set through_buffer 0
set output_count 0
foreach term [lsort -dictionary -index 0 [lmap term [$sweep getITerms] {
        list [[$term getMTerm] getName] $term }]] {
    lassign $term port term
    if {![$term isOutputSignal]} {
        continue
    }
    incr output_count
    set pin $partition/$port
    set net [$term getNet]
    if {$net eq "NULL"} {
        miss "$pin is not connected, so it reaches no clamp"
        continue
    }

    set found 0
    set pending [list $net {}]
    while {[llength $pending]} {
        set pending [lassign $pending net path]
        foreach bterm [$net getBTerms] {
            miss "$pin reaches port [$bterm getName] before a clamp"
        }
        foreach sink [sink_terms $net] {
            set gate [$sink getInst]
            set master [[$gate getMaster] getName]
            if {$gate eq $sweep} {
                miss "$pin returns into $partition before a clamp"
                continue
            }
            if {[single_input_kind $gate] == 1} {
                lappend pending [[output_term $gate] getNet] [linsert $path end $master]
                continue
            }

            set data_pin [[$sink getMTerm] getName]
            if {[llength [input_terms $gate]] < 2} {
                miss "$pin reaches logic before a clamp: $master [$gate getName] takes no enable"
                continue
            }
            set state_outputs {}
            if {[catch {
                foreach values [linsert $opened 0 $isolated] {
                    set inputs {}
                    foreach input [input_terms $gate] {
                        if {$input ne $sink} {
                            dict set inputs [[$input getMTerm] getName] [net_value [$input getNet] $values]
                        }
                    }
                    lappend state_outputs [list \
                        [cell_value $gate [dict replace $inputs $data_pin 0]] \
                        [cell_value $gate [dict replace $inputs $data_pin 1]]]
                }
            } reason]} {
                miss "$pin reaches logic before a clamp: $master [$gate getName] ($reason)"
                continue
            }
            if {[lindex $state_outputs 0] ne [list $clamp_value $clamp_value]} {
                miss "$pin: $master [$gate getName] gives [join [lindex $state_outputs 0] { and }] while isolated, not $clamp_value"
                continue
            }
            foreach outputs [lrange $state_outputs 1 end] state $opened {
                if {[lindex $outputs 0] == [lindex $outputs 1]} {
                    miss "$pin: $master [$gate getName] stays at [lindex $outputs 0] while open ($state)"
                }
            }

            set enable_pins {}
            foreach input [input_terms $gate] {
                if {$input ne $sink} {
                    lappend enable_pins [[$input getMTerm] getName] [[enable_root [$input getNet]] getName]
                }
            }
            lappend clamps [dict create port $port gate [$gate getName] master $master \
                data_pin $data_pin output [[[output_term $gate] getMTerm] getName] \
                path $path enable_pins $enable_pins]
            incr found
            if {[lsearch -glob $path sg13g2_dlygate*] >= 0} {
                lappend through_delay "$pin through [join $path {, }] to [$gate getName]"
            } elseif {[llength $path]} {
                incr through_buffer
            }
        }
    }
    if {!$found} {
        miss "$pin reaches no clamp"
    }
}

# ----------------------------------------------------------------------------
# Isolation signal
# ----------------------------------------------------------------------------

# The strategy names one signal, so every clamp must be enabled from one net
# behind the buffers and inverters of the enable tree.
set roots {}
foreach clamp $clamps {
    foreach {enable_pin root} [dict get $clamp enable_pins] {
        dict lappend roots $root "[dict get $clamp gate]/$enable_pin"
    }
}
if {[dict size $roots] > 1} {
    dict for {root users} $roots {
        miss "[llength $users] clamps are enabled from $root, such as [lindex $users 0]"
    }
}

if {[llength $misses]} {
    puts "UPF FAIL: [llength $misses] misses, $upf_file not written"
    exit 1
}

set signal [lindex [dict keys $roots] 0]
set signal_net [$block findNet $signal]
set sense [expr {[net_value $signal_net $isolated] ? "high" : "low"}]
foreach state $opened {
    if {[net_value $signal_net $state] == [net_value $signal_net $isolated]} {
        error "$signal is at its isolating level while open ($state)"
    }
}
set signal_driver [driver_term $signal_net]
set signal_driver [expr {$signal_driver eq "" ? "no driver" :
    "[[[$signal_driver getInst] getMaster] getName] [[$signal_driver getInst] getName]"}]

# ----------------------------------------------------------------------------
# Netlist power intent
# ----------------------------------------------------------------------------

set instances [lsort -unique [lmap clamp $clamps {
    list [dict get $clamp gate] [dict get $clamp output] }]]
set options [dict replace $options \
    -isolation_signal $signal \
    -isolation_sense  $sense \
    -instance         $instances]

set text "# Generated by flow/upf_netlist.tcl from $rtl_upf and $database\n"
set banner 1
foreach {above command} $pieces {
    if {$banner} {
        set above [lrange $above [lsearch -exact $above ""] end]
        set banner 0
    }
    if {[lindex $command 0] eq "set_isolation"} {
        while {[llength $above] && [string index [lindex $above end] 0] eq "#"} {
            set above [lrange $above 0 end-1]
        }
    }
    if {[llength $above]} {
        append text [join $above \n] \n
    }
    if {[lindex $command 0] ne "set_isolation"} {
        append text $command
        continue
    }
    append text "# Each output of $partition is clamped by the gate listed for it, which the\n"
    append text "# enable $signal reaches through buffers and inverters. That net is\n"
    append text "# [expr {$sense eq "high" ? "high" : "low"}] exactly while [join $enable_sources { and }] are low.\n"
    append text "set_isolation $strategy_name"
    dict for {option value} $options {
        if {$option eq "-instance"} {
            append text " \\\n    -instance \{\n"
            foreach instance $value {
                append text "        [list $instance]\n"
            }
            append text "    \}"
        } else {
            append text [format " \\\n    %-18s %s" $option [list $value]]
        }
    }
    append text \n
}
append text [join $trailer \n] \n

if {[regexp -line {(^|[\s\{"])/} $text]} {
    error "The netlist UPF would hold an absolute path"
}

file mkdir [file dirname $upf_file]
set channel [open $upf_file.new w]
puts -nonewline $channel $text
close $channel
file rename -force $upf_file.new $upf_file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set by_master {}
foreach clamp $clamps {
    dict incr by_master [dict get $clamp master]
}
puts "UPF: $output_count outputs of $partition, [llength $instances] clamps"
dict for {master count} $by_master {
    puts [format "UPF: %-22s %4d clamps" $master $count]
}
puts "UPF: $through_buffer outputs through buffers, [llength $through_delay] through delay cells"
foreach line $through_delay {
    puts "UPF:   $line"
}
puts "UPF: isolation signal $signal ($signal_driver), isolating while $sense"
foreach clamp $clamps {
    puts [format "CLAMP %-18s %-16s %-16s %-4s %s" [dict get $clamp port] [dict get $clamp gate] \
        [dict get $clamp master] [dict get $clamp data_pin] [join [dict get $clamp path] ,]]
}
puts "UPF WRITTEN: $upf_file"
