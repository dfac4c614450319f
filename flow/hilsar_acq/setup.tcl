# ----------------------------------------------------------------------------
# setup.tcl   Design files of the hilsar_acq top level
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# The sign-off reads the layout with the flow platform's technology LEF, so
# the grid's generated vias must name that LEF's via rules (viagen56 and
# viagen67), not the kit's.
set tech_lef    $orfs_ihp/lef/sg13g2_tech.lef

set level       hilsar_acq
set netlist     [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/$level/synth.v"}]
set sdc_file    constraints/${level}_func.sdc

# The partition is timed by its views once they exist.
set partition   acq_sweep
set extra_lefs  [list [partition_abstract $partition]]
set extra_libs  {}
foreach {corner cell_suffix sram_suffix} $corners {
    set view $build_dir/$partition/views/${partition}_$corner.lib
    if {[file exists $view]} {
        lappend extra_libs $corner $view
    }
}

# Supplies
set power_net     VDD_AO
set switched_net  VDD_SW
set ground_net    VSS
set supply_nets   [list $power_net $switched_net $ground_net]

# Scan chains     index  clock      scan input         scan output
set scan_chains {
                  0      clk        test_scan_in[0]    test_scan_out[0]
                  1      clk        test_scan_in[1]    test_scan_out[1]
                  2      clk        test_scan_in[2]    test_scan_out[2]
                  3      apb_pclk   test_scan_in[3]    test_scan_out[3]
}
set scan_enable      test_scan_en
set async_inputs     {rail_pwr_good test_bist_start}

# ----------------------------------------------------------------------------
# Partition clock balance
# ----------------------------------------------------------------------------

# Mean clock arrival at the partition's registers behind its pin, at the
# slow corner. It comes from the session that wrote the partition's slow
# view, and before the views exist from flow/hilsar_acq/partition_clock.tcl.
# The view's max_clock_tree_path is the latest register, not the mean, so
# it is not used here.
proc partition_insertion {} {
    global build_dir partition level
    set source $build_dir/$partition/views/${partition}_slow.clock
    if {![file exists $source]} {
        set source $build_dir/$level/partition_clock.txt
    }
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {![regexp -line {^slow\s+([0-9.]+)} $text -> insertion]} {
        error "No slow insertion delay in $source"
    }
    puts [format "Partition: mean insertion delay %.3f ns at the slow corner, from %s" $insertion $source]
    return $insertion
}

# Partition registers against the top's mean arrival, positive when the
# partition's are later
proc partition_mismatch {sweep insertion} {
    set top_mean [mean_clock_arrival clk slow]
    set pin_arrival [get_property [get_pins [$sweep getName]/clk] arrival_max_rise]
    set sweep_registers [expr {$pin_arrival + $insertion}]
    set mismatch [expr {$sweep_registers - $top_mean}]
    puts [format "Balance: top mean %.3f ns, partition registers %.3f ns, mismatch %+.3f ns" \
        $top_mean $sweep_registers $mismatch]
    return $mismatch
}

# Clock gate that feeds the partition's clock pin, through buffers
proc partition_clock_gate {sweep} {
    set net [[$sweep findITerm clk] getNet]
    while {1} {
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
            return $driver
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            error "The clock pin of [$sweep getName] is driven by $master, not by a clock gate"
        }
        set net [[$driver findITerm A] getNet]
    }
}

set balance_limit 0.15

# ----------------------------------------------------------------------------
# Port register hold
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival. Alone the top's mean
# is that of its own registers, but in the chip it is the mean of both
# levels, which may lie up to 0.6 times the balance limit away. The
# registers behind the sample inputs, whose minimum delays are zero,
# therefore keep the SRAM inputs' hold margin. The sample outputs keep
# 0.2 ns, because the register that stands for the mean of both levels at
# the slow corner can be a partition register that is 0.18 ns later than
# that mean at the fast one. An output is delayed at the input of its port
# buffer.
set output_hold_margin 0.20

proc port_hold_misses {} {
    global sram_hold_margin output_hold_margin
    set misses {}
    foreach pin [get_fanout -from [get_ports in_*] -endpoints_only -flat] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $sram_hold_margin} {
            lappend misses $pin
        }
    }
    foreach port [get_ports out_*] {
        set slack [get_property $port slack_min]
        if {$slack eq "" || $slack >= $output_hold_margin} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
        if {[llength $driver] == 1} {
            set buffer_input [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]
            if {[llength $buffer_input] == 1} {
                lappend misses $buffer_input
            }
        }
    }
    return $misses
}
