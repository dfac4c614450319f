# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins and scan swap of acq_sweep
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit_lefs $extra_lefs
read_kit_liberty $extra_libs
read_verilog $netlist
link_design $level
read_sdc $sdc_file

source $flow_dir/outline.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign $sweep_inset inset_x inset_y
initialize_floorplan -site $site \
    -die_area  [list 0 0 $core_width $sweep_height] \
    -core_area [list $inset_x $inset_y [expr {$core_width - $inset_x}] [expr {$sweep_height - $inset_y}]]
make_kit_tracks
apply_flow_settings

set core     [[ord::get_db_block] getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set lane_master  RM_IHPSG13_1P_256x64_c2_bm_bist
set snap_master  RM_IHPSG13_1P_256x48_c2_bm_bist
set rec_master   RM_IHPSG13_1P_256x32_c2_bm_bist

lassign [master_size $lane_master] lane_width macro_height
lassign [master_size $snap_master] snap_width
lassign [master_size $rec_master]  rec_width

set lane0  [find_one_macro $lane_master lane 0]
set lane1  [find_one_macro $lane_master lane 1]
set snap0  [find_one_macro $snap_master snap 0]
set snap1  [find_one_macro $snap_master snap 1]
set snap2  [find_one_macro $snap_master snap 2]
set snap3  [find_one_macro $snap_master snap 3]
set rec_lo [find_one_macro $rec_master  rec_lo]
set rec_hi [find_one_macro $rec_master  rec_hi]

# The north channel holds the sequencer, the port registers and the routes
# from the pins down to the lanes. The lane channel takes the rest.
set north_channel 130.0
set lane_channel  [expr {$core_ury - $core_lly - 3 * $macro_height - $north_channel}]

# The macros block Metal1 to Metal4, so a row of them is a wall to upright
# wires. Gaps of two macro channels between the macros of a row, kept free
# of cells, let the north pins' nets reach the lane channel without going
# round the row's west end. One channel's width overflowed at global route.
set row_gap [snap [expr {2 * $macro_channel}] $site_width]

# Pins are on each macro's south edge in R0, so MX faces them north.
set south_y  $core_lly
set middle_y [expr {$core_lly + [snap [expr {$macro_height + $lane_channel}] $row_height]}]
# The records stand one row clear of the middle row, because the macros'
# upright Metal4 supply pins reach their edges and would short if abutted.
set record_y [expr {$middle_y + [snap $macro_height $row_height] + $row_height}]
set gaps {}

# South row from the west edge, facing north across the lane channel
set x $core_llx
foreach {inst width} [list $lane0 $lane_width $snap0 $snap_width $snap1 $snap_width] {
    if {$x > $core_llx} {
        lappend gaps [list [expr {$x - $row_gap}] $south_y $x [expr {$south_y + $macro_height}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    set x [expr {$x + $width + $row_gap}]
}

# Middle row to the east edge, facing south across the lane channel
set x $core_urx
foreach {inst width} [list $snap3 $snap_width $snap2 $snap_width $lane1 $lane_width] {
    if {$x < $core_urx} {
        lappend gaps [list $x $middle_y [expr {$x + $row_gap}] [expr {$middle_y + $macro_height}]]
    }
    set x [expr {$x - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $middle_y] -orientation R0 -exact
    set macro_west($inst) $x
    set x [expr {$x - $row_gap}]
}

# Records back to back with the middle row, facing the north channel. REC HI
# ends at the east edge, and REC LO ends over SNAP 2 where the middle row's
# gap begins, so that the space between them opens into that gap.
set x [expr {$core_urx - $rec_width}]
place_macro -macro_name [$rec_hi getName] -location [list $x $record_y] -orientation MX -exact
set x [expr {$macro_west($snap3) - $row_gap - $rec_width}]
place_macro -macro_name [$rec_lo getName] -location [list $x $record_y] -orientation MX -exact

# ----------------------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        create_blockage -region [list \
            [expr {max($core_llx, [um [$box xMin]] - $macro_halo)}] \
            [expr {max($core_lly, [um [$box yMin]] - $macro_halo)}] \
            [expr {min($core_urx, [um [$box xMax]] + $macro_halo)}] \
            [expr {min($core_ury, [um [$box yMax]] + $macro_halo)}]]
    }
}
foreach gap $gaps {
    create_blockage -region $gap
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin is on the north edge, each group opposite the unit of the
# always-on band that it serves. Stretches count from the core's west edge.
# The banks end at twice the 256x64 width, where the APB slave, register
# file, BIST and rail control begin.
set bank_end  [expr {2 * $lane_width}]
set east_span [expr {$core_urx - $core_llx - $bank_end}]

# Ports                          from                                     to
set pin_groups [list \
    {cap_*}                      40.0                                     400.0 \
    {seed_*}                     [expr {1.25 * $lane_width}]              [expr {$bank_end - 40.0}] \
    {cfg_*}                      $bank_end                                [expr {$bank_end + 0.30 * $east_span}] \
    {reg_*}                      [expr {$bank_end + 0.30 * $east_span}]   [expr {$bank_end + 0.75 * $east_span}] \
    {bist_*}                     [expr {$bank_end + 0.75 * $east_span}]   [expr {$bank_end + 0.88 * $east_span}] \
    {clk rst_n test_mode scan_*} [expr {$bank_end + 0.88 * $east_span}]   [expr {$east_span + $bank_end - 10.0}] \
]

set placed {}
foreach {patterns from to} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        set ports [concat $ports [ports_matching $pattern]]
    }
    place_pin_group $ports north [expr {$core_llx + $from}] [expr {$core_llx + $to}] $pin_layer_ver
    set placed [concat $placed $ports]
}
set missing {}
foreach port [ports_matching *] {
    if {$port ni $placed} {
        lappend missing $port
    }
}
if {[llength $missing] > 0} {
    error "Ports in no pin group: $missing"
}

# ----------------------------------------------------------------------------
# Scan swap, then the grid
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
scan_swap_flops $scan_enable

source $flow_dir/$level/pdn.tcl

save_stage $level 2_floorplan

# The top places the partition by this abstract until the routed views exist.
write_abstract_lef [stage_file $level 2_floorplan lef]
