# ----------------------------------------------------------------------------
# common.tcl   Kit views, corners and stage files of both levels
# ----------------------------------------------------------------------------

set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build"}]
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set orfs_ihp  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2

# Constraints source their parts by paths from the checkout's root.
cd $repo_dir

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# The technology LEF is the platform's copy of the kit's, which the sign-off
# reads the layout with. The kit's own has other names for the top via
# rules, so a DEF written with it can't be read there.
set tech_lef      $orfs_ihp/lef/sg13g2_tech.lef
set rcx_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cell_lef      $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters  {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Corner        cells               SRAMs
set corners {
    slow        slow_1p08V_125C     slow_1p08V_125C
    fast        fast_1p32V_m40C     fast_1p32V_m55C
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set site              CoreSite
set signal_layers     {Metal1 Metal5}
set pin_layer_ver     Metal2
set pin_layer_hor     Metal3
set target_util       0.52
set place_density     0.60
set util_tolerance    0.03
set macro_halo        10.0
set macro_channel     40.0
set pin_keepout       20.0
set scan_flops {
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
}
set dont_use_cells    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Reading the kit
# ----------------------------------------------------------------------------

proc read_kit_lefs {extra_lefs} {
    global tech_lef cell_lef kit_dir sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

# Each extra Liberty entry is {corner file}.
proc read_kit_liberty {extra_libs} {
    global corners kit_dir sram_masters
    set names {}
    foreach {corner cell_suffix sram_suffix} $corners {
        lappend names $corner
    }
    define_corners {*}$names
    foreach {corner cell_suffix sram_suffix} $corners {
        read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
        }
    }
    foreach {corner lib} $extra_libs {
        read_liberty -corner $corner $lib
    }
}

# Layer resistance and capacitance are the platform's, which were correlated
# with the kit's extraction rules. The technology LEF's own are several times
# lower.
proc apply_flow_settings {} {
    global orfs_ihp signal_layers dont_use_cells
    source $orfs_ihp/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock Metal3-Metal5
    set_dont_use $dont_use_cells
}

# The platform's tracks miss the cell grid, so Metal1 to Metal5 are laid on
# the site pitch (0.48 um) and the row's track pitch (0.42 um).
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

proc stage_file {level stage ext} {
    global build_dir
    return $build_dir/$level/$stage.$ext
}

# A partition comes in by its routed views, or by the abstract of its
# floorplan while those do not exist yet.
proc partition_abstract {partition} {
    global build_dir
    set routed $build_dir/$partition/views/$partition.lef
    if {[file exists $routed]} {
        return $routed
    }
    puts "Using the floorplan abstract of $partition"
    return [stage_file $partition 2_floorplan lef]
}

proc load_stage {level stage extra_libs sdc_file} {
    read_kit_liberty $extra_libs
    read_db [stage_file $level $stage odb]
    read_sdc $sdc_file
    apply_flow_settings
}

proc save_stage {level stage} {
    global build_dir
    file mkdir $build_dir/$level
    write_db [stage_file $level $stage odb]
    write_def [stage_file $level $stage def]
    puts "Saved [stage_file $level $stage odb]"
}

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------

proc um {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Hierarchical name of the wrapper around an SRAM macro
proc sram_wrapper {macro_name} {
    if {![regsub {\.g_macro\.u_macro$} $macro_name {} wrapper]} {
        error "SRAM $macro_name is not inside a wrapper"
    }
    return $wrapper
}

# A macro is named by a word of its instance path, and by the first number
# after that word where several share the word (g_snap[2], u_lane1).
proc find_one_macro {master_name word {index ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {$index eq ""} {
            set match [regexp $word $name]
        } else {
            set match [expr {[regexp "${word}\\D*?(\\d+)" $name -> number] && $number == $index}]
        }
        if {$match} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Expected one $master_name named '$word' $index, found [llength $found]"
    }
    return [lindex $found 0]
}

# Pins of one group are spread evenly over a stretch of an edge, in the
# netlist's bit order. Edge positions are in um along the edge.
proc place_pin_group {ports edge from to layer} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $ports]
    set pitch [expr {($to - $from) / max($count, 1)}]
    set position [expr {$from + $pitch / 2.0}]
    set track [expr {$edge in {north south} ? 0.48 : 0.42}]
    set size  [expr {$edge in {north south} ? {0.26 1.0} : {1.0 0.26}}]
    foreach port $ports {
        set along [expr {round($position / $track) * $track}]
        switch $edge {
            north { set location [list $along [expr {[um [$die yMax]] - 0.5}]] }
            south { set location [list $along [expr {[um [$die yMin]] + 0.5}]] }
            west  { set location [list [expr {[um [$die xMin]] + 0.5}] $along] }
            east  { set location [list [expr {[um [$die xMax]] - 0.5}] $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $pitch}]
    }
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Cells and SRAMs over the core (x0 y0 x1 y1 in um), leaving out the area of
# a hardened block, which holds its own level's cells.
proc design_utilization {core} {
    global sram_masters
    set block [ord::get_db_block]
    lassign $core x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cell_area 0.0
    set sram_area 0.0
    set hard_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] in $sram_masters} {
            set sram_area [expr {$sram_area + $area}]
        } elseif {[$master isBlock]} {
            set hard_area [expr {$hard_area + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [dict create \
        core_um2 $core_area cell_um2 $cell_area sram_um2 $sram_area block_um2 $hard_area \
        utilization [expr {($cell_area + $sram_area) / ($core_area - $hard_area)}]]
}

# ----------------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------------

# Lead of each SRAM's clock over its wrapper's registers, late at the slow
# corner and early at the fast one
proc report_sram_clock_lead {} {
    global sram_masters
    set register_arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $sram_masters} {
            lappend register_arrivals [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set macro_name [string map {\\ ""} [$inst getName]]
        set wrapper [sram_wrapper $macro_name]
        set late 0.0
        set early 0.0
        set count 0
        foreach {name max_arrival min_arrival} $register_arrivals {
            if {[string first "$wrapper." $name] == 0} {
                set late  [expr {$late + $max_arrival}]
                set early [expr {$early + $min_arrival}]
                incr count
            }
        }
        set clock_pin [get_pins $macro_name/A_CLK]
        puts [format "SRAM lead: %-40s slow %.3f ns  fast %.3f ns  (%d registers)" $macro_name \
            [expr {$late / $count - [get_property $clock_pin arrival_max_rise]}] \
            [expr {$early / $count - [get_property $clock_pin arrival_min_rise]}] $count]
    }
}

# Largest distance of a port register's clock from the mean arrival of all
# registers, at each corner, as the sign-off's clock check measures it
proc report_port_register_spread {clock} {
    set port_registers {}
    foreach port [get_ports * -filter "direction == input"] {
        if {[get_full_name $port] eq $clock} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_property $pin is_port] || [get_name [get_property $pin liberty_port]] ne "D"} {
                continue
            }
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach port [get_ports * -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![get_property $pin is_port]} {
                dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    set ::clock_tree_built 1
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $latencies]
        set worst 0.0
        set worst_pin ""
        dict for {pin latency} $latencies {
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
                continue
            }
            if {abs($latency - $mean) > abs($worst)} {
                set worst [expr {$latency - $mean}]
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "Port registers: %-5s mean %.3f ns, farthest %+.3f ns at %s (%d port registers)" \
            $corner $mean $worst $worst_pin [dict size $port_registers]]
    }
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Setup and hold on extracted wires, added to the stage's summary. The
# database must be saved first, because extraction drops the router's
# patches.
proc report_routed_slack {level stage} {
    global rcx_rules build_dir
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [stage_file $level $stage spef]
    read_spef [stage_file $level $stage spef]

    set summary [open $build_dir/$level/$stage.summary a]
    foreach {name value} [list \
        routed_wns_ns      [format %.3f [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]] \
        routed_tns_ns      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        routed_hold_ns     [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        routed_hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]] {
        puts $summary [format "%-18s %s" $name $value]
        puts [format "Summary: %-18s %s" $name $value]
    }
    close $summary

    report_checks -path_delay max -format full_clock_expanded > $build_dir/$level/$stage.routed_setup.rpt
    report_checks -path_delay min -format full_clock_expanded > $build_dir/$level/$stage.routed_hold.rpt
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup margin at the layout's estimates, and hold margins
set setup_margin      0.30
set hold_margin       0.03
set sram_hold_margin  0.10
set sram_hold_cell    sg13g2_dlygate4sd1_1

# Setup repair sizes cells and swaps pins first. Buffers are allowed in a
# second call only where these leave endpoints short of the margin.
proc repair_setup {} {
    global setup_margin
    repair_timing -setup -setup_margin $setup_margin -sequence size,swap
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
}

# Data inputs of the SRAMs whose hold slack is under their margin
proc sram_hold_misses {} {
    global sram_hold_margin
    set misses {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
        if {[string match *CLK [get_property $pin name]]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $sram_hold_margin} {
            lappend misses $pin
        }
    }
    return $misses
}

# Extracted parasitics, read as the sign-off reads them: capacitance scaled
# by corner, as flow/extract.tcl does for the views. Unscaled, the routed
# slack of the top read 0.15 ns better than the sign-off's.
proc read_corner_spef {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "No capacitance unit of 1 PF in $path"
        }
        set corner_path [file rootname $path]_$corner.spef
        set channel [open $corner_path w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $corner_path
    }
}

# Endpoints under their own hold margin, by the name of their delay cells:
# the SRAM inputs, and the port registers that a level finds with
# port_hold_misses
proc hold_margin_misses {} {
    set misses [dict create sram_hold [sram_hold_misses] port_hold {}]
    if {[llength [info procs ::port_hold_misses]]} {
        dict set misses port_hold [port_hold_misses]
    }
    return $misses
}

proc hold_margin_count {} {
    set count 0
    dict for {name pins} [hold_margin_misses] {
        incr count [llength $pins]
    }
    return $count
}

# Hold is repaired everywhere with a small margin. Only the SRAM inputs need
# 0.1 ns, because the macros' hold at sign-off reads worse than here, so
# they get delay cells of their own until they have it, and so do the port
# registers that a level names.
proc repair_hold {parasitics} {
    global hold_margin sram_hold_cell
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only

    set added 0
    for {set round 0} {$round < 4} {incr round} {
        if {![hold_margin_count]} {
            break
        }
        dict for {name pins} [hold_margin_misses] {
            foreach pin $pins {
                insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
                incr added
            }
        }
        if {$parasitics ne "extracted"} {
            estimate_parasitics $parasitics
        }
    }
    puts "SRAM and port hold: $added delay cells, [hold_margin_count] inputs short"
}

# ----------------------------------------------------------------------------
# Repair after the clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival at the port registers, so
# the constraints are read again once the tree exists. Both corners are
# loaded, so hold is repaired at the fast one too.
proc repair_after_tree {level sdc_file} {
    detailed_placement
    estimate_parasitics -placement

    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    estimate_parasitics -placement
    repair_design
    repair_setup
    repair_hold -placement
    detailed_placement
    check_placement

    save_stage $level 4_cts
}
