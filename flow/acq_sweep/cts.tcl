# ----------------------------------------------------------------------------
# cts.tcl   Clock tree and repair of acq_sweep
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $level 3_place $extra_libs $sdc_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAMs are taken off the clock before the tree is built, so that the
# tree balances the registers alone. They are hung on the tree afterwards,
# earlier than the registers around them.
set sram_clock_pins {A_CLK A_BIST_CLK}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    lappend srams $inst [[$inst findITerm A_CLK] getNet]
    foreach pin $sram_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most. Clusters of up to 200 um fill more leaves to eight than
# 100 um did, for 134 fewer buffers and 0.14 ns more latency.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 200
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

# Each SRAM is clocked about 1.0 ns ahead of its wrapper's registers. Its
# inputs hold for up to 0.9 ns after its clock at the slow corner, so with
# a smaller lead nearly every input fed straight from a flop needs delay
# cells. The read path gains the same time after the access time of up to
# 5.46 ns, and the inputs have about 5 ns to spare. The tap is a
# buffer fed from the tree net whose arrival best gives that lead nearby.
set sram_lead      1.0
set tap_delay      0.15
set tap_reach      600.0
set tap_cell       sg13g2_buf_4
set tree_fanout    8

# Tree nets that carry each SRAM's own clock, found from its net before the
# tree through the tree's buffers alone, so that no gated branch is taken
set tree_drivers {}
foreach root [lsort -unique [dict values $srams]] {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            lappend nets $net
            set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
            lassign [$inst getLocation] x y
            dict lappend tree_drivers $root [list $net [um $x] [um $y] $arrival]
        }
    }
}

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $sram_masters} {
        lappend register_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}

set tap_index 0
foreach {sram root} $srams {
    set macro_name [string map {\\ ""} [$sram getName]]
    set wrapper [sram_wrapper $macro_name]

    set sum 0.0
    set count 0
    foreach {name arrival} $register_arrivals {
        if {[string first "$wrapper." $name] == 0} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "No registers found in the wrapper $wrapper"
    }
    set target [expr {$sum / $count - $sram_lead - $tap_delay}]

    set clock_box [[$sram findITerm A_CLK] getBBox]
    set pin_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
    set pin_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]

    set best_net ""
    set best_cost 1e9
    foreach driver [dict get $tree_drivers $root] {
        lassign $driver net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $tap_reach || [llength [$net getITerms]] > $tree_fanout} {
            continue
        }
        set cost [expr {abs($arrival - $target) + 0.0002 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_net $net
        }
    }
    if {$best_net eq ""} {
        error "No clock tree net within $tap_reach um of $macro_name"
    }

    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] sram_clock_tap_$tap_index]
    set tap_net [odb::dbNet_create $block sram_clock_$tap_index]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best_net
    [$tap findITerm X] connect $tap_net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $tap_net
    }

    # The pins face a channel, so the tap goes just outside the halo there.
    set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
    set tap_y [expr {$pin_y + $side * ($macro_halo + 2.0)}]
    $tap setLocation [dbu $pin_x] [dbu $tap_y]
    $tap setPlacementStatus PLACED
    puts [format "SRAM tap: %-40s from %-28s aim %.2f ns" $macro_name [$best_net getName] $target]
    incr tap_index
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
report_sram_clock_lead
report_port_register_spread clk
