# ----------------------------------------------------------------------------
# floorplan.tcl   Outline, partition, macros, pins and scan swap of hilsar_acq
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

lassign $top_margin margin_x margin_y
initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks
apply_flow_settings

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# acq_sweep is the fenced switched region, across the full width in the
# south. Its outline is its own floorplan's.
set sweep {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend sweep $inst
    }
}
if {[llength $sweep] != 1} {
    error "Expected one instance of $partition, found [llength $sweep]"
}
set sweep [lindex $sweep 0]
lassign [master_size $partition] sweep_width sweep_height
place_macro -macro_name [$sweep getName] -location [list $core_llx $core_lly] -orientation R0 -exact

# The always-on band starts two rows above the partition's pin edge.
set block_halo [expr {2 * $row_height}]
set band_lly   [expr {$core_lly + $sweep_height + $block_halo}]

# ----------------------------------------------------------------------------
# Coefficient banks
# ----------------------------------------------------------------------------

# Both banks stand on the north edge's west part with their pins facing
# south, over the live loop cluster.
set coef_master RM_IHPSG13_1P_256x64_c2_bm_bist
lassign [master_size $coef_master] coef_width macro_height
set coef_a [find_one_macro $coef_master bank 0]
set coef_b [find_one_macro $coef_master bank 1]

# The banks stand one halo apart, because their edge shapes on Metal1 and
# in the n-well break the spacing rules (M1.b, NW.b1) when they abut.
set coef_y [expr {$core_ury - $macro_height}]
set coef_b_x [snap [expr {$core_llx + $coef_width + $macro_halo}] $site_width]
place_macro -macro_name [$coef_a getName] -location [list $core_llx $coef_y] -orientation R0 -exact
place_macro -macro_name [$coef_b getName] -location [list $coef_b_x $coef_y] -orientation R0 -exact
set coef_east [expr {$coef_b_x + $coef_width}]

# ----------------------------------------------------------------------------
# Halos and rows
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    set halo [expr {$inst eq $sweep ? $block_halo : $macro_halo}]
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_llx, [um [$box xMin]] - $halo)}] \
        [expr {max($core_lly, [um [$box yMin]] - $halo)}] \
        [expr {min($core_urx, [um [$box xMax]] + $halo)}] \
        [expr {min($core_ury, [um [$box yMax]] + $halo)}]]
}
cut_rows

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# Each partition output is clamped by the one gate that it drives. The gates
# are fenced into a strip along the partition's pin edge, in the always-on
# band, so that no unclamped wire crosses the band.
set clamp_rows  2
set clamps      {}
foreach iterm [$sweep getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $clamps} {
            lappend clamps [$load getInst]
        }
    }
}

set clamp_region [odb::dbRegion_create $block clamps]
odb::dbBox_create $clamp_region \
    [dbu $core_llx] [dbu $band_lly] \
    [dbu $core_urx] [dbu [expr {$band_lly + $clamp_rows * $row_height}]]
set clamp_group [odb::dbGroup_create $clamp_region clamps]
foreach inst $clamps {
    $clamp_group addInst $inst
}
puts "Clamps: [llength $clamps] gates fenced beside the partition's pin edge"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Samples enter on the west edge and symbols leave on the east edge, both at
# the height of the always-on band and clear of the banks on the west.
set band_top [expr {$coef_y - $macro_halo - $pin_keepout}]
set band_low [expr {$band_lly + $clamp_rows * $row_height + $pin_keepout}]
place_pin_group [ports_matching in_*]  west $band_low $band_top $pin_layer_hor
place_pin_group [ports_matching out_*] east $band_low [expr {$core_ury - $pin_keepout}] $pin_layer_hor

# Every north pin lies east of bank B, above the APB slave, the register
# file, BIST and the rail control.
set north_ports [concat clk rst_n [ports_matching apb_*] [ports_matching test_*] [ports_matching rail_*]]
place_pin_group $north_ports north [expr {$coef_east + $macro_halo + $pin_keepout}] [expr {$core_urx - $pin_keepout}] $pin_layer_ver

set missing {}
foreach port [ports_matching *] {
    if {$port ni [concat $north_ports [ports_matching in_*] [ports_matching out_*]]} {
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
