# ----------------------------------------------------------------------------
# pdn.tcl   VDD_AO grid, VDD_SW straps and feed points of hilsar_acq
# ----------------------------------------------------------------------------

# Sourced by the floorplan after the scan swap.

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net $power_net    -pin_pattern {^VDD$} -power
add_global_connection -net $power_net    -pin_pattern {^VDD!$}
add_global_connection -net $power_net    -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net   -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net   -pin_pattern {^VSS!$}
add_global_connection -net $switched_net -inst_pattern "^[$sweep getName]\$" -pin_pattern "^$switched_net\$" -power
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net

# ----------------------------------------------------------------------------
# Standard-cell grid of the always-on band
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# TopMetal2 straps
# ----------------------------------------------------------------------------

# Flat straps carry VDD_AO over the band and VDD_SW over the partition,
# each beside VSS. Offsets count from the core's south edge to a strap's
# centre line.
set strap_width   10.0
set strap_spacing 10.0
set strap_pitch   60.0
set strap_margin  20.0

# The partition obstructs TopMetal1, so no upright strap of the band crosses
# it, and its VSS pins are joined to the band's VSS by one seam strap laid
# over its north edge. The seam lands on the partition's VSS pins below the
# edge and on the band's TopMetal1 straps above it.
set seam_overlap  6.0
set sweep_top     [um [[$sweep getBBox] yMax]]
set seam_low      [expr {[um [[[$sweep findITerm $ground_net] getBBox] yMax]] - $seam_overlap}]
set seam_high     [expr {$sweep_top + $seam_overlap}]
set seam_width    [expr {$seam_high - $seam_low}]
set seam_offset   [expr {($seam_low + $seam_high) / 2 - $core_lly}]

# Below the seam, VDD_SW is the upper strap of each pair, so that the seam
# keeps a strap spacing from the last one.
set pair_top      [expr {$strap_margin + $strap_spacing + 1.5 * $strap_width}]
set sweep_straps  [expr {int(($seam_low - $core_lly - $strap_spacing - $pair_top) / $strap_pitch) + 1}]
set band_offset   [expr {$band_lly - $core_lly + $strap_margin}]
set band_straps   [expr {int(($core_ury - $band_lly - 2 * $strap_margin) / $strap_pitch) + 1}]

add_pdn_stripe -grid core -layer TopMetal2 -nets [list $ground_net $switched_net] \
    -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_margin -number_of_straps $sweep_straps
add_pdn_stripe -grid core -layer TopMetal2 -nets [list $ground_net] \
    -width $seam_width -spacing $strap_spacing -pitch $strap_pitch -offset $seam_offset -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -nets [list $power_net $ground_net] \
    -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $band_offset -number_of_straps $band_straps
puts [format "Grid: VSS seam %.2f to %.2f um over the partition's north edge" $seam_low $seam_high]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the banks' upright Metal4 supply pins and take under a
# quarter of Metal5's tracks over them.
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The partition's TopMetal1 supply pins are joined to the straps above them.
define_pdn_grid -macro -name partition -instances [list [$sweep getName]] -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Each rail is fed at five points of the chip grid on TopMetal2. VDD_AO is
# fed over the band and VDD_SW over the partition. VSS returns both
# domains' current, so its points are spread over both regions.
proc strap_nearest {net_name y} {
    set best {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set centre [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            if {$best eq "" || abs($centre - $y) < abs([lindex $best 2] - $y)} {
                set best [list [um [$wire xMin]] [um [$wire xMax]] $centre]
            }
        }
    }
    if {$best eq ""} {
        error "No TopMetal2 strap on $net_name"
    }
    return $best
}

proc feed_points {net_name y fractions} {
    lassign [strap_nearest $net_name $y] x_min x_max centre
    set points {}
    foreach fraction $fractions {
        lappend points [list $net_name TopMetal2 [format %.2f [expr {$x_min + $fraction * ($x_max - $x_min)}]] [format %.2f $centre]]
    }
    return $points
}

set band_middle  [expr {($band_lly + $core_ury) / 2}]
set sweep_middle [expr {$core_lly + $sweep_height / 2}]
set feeds [concat \
    [feed_points $power_net    $band_middle  {0.1 0.3 0.5 0.7 0.9}] \
    [feed_points $switched_net $sweep_middle {0.1 0.3 0.5 0.7 0.9}] \
    [feed_points $ground_net   $band_middle  {0.25 0.75}] \
    [feed_points $ground_net   $sweep_middle {0.167 0.5 0.833}]]

file mkdir $build_dir/$level
set feed_file [open $build_dir/$level/feed_points.txt w]
puts $feed_file "# Generated by flow/hilsar_acq/pdn.tcl: net layer x_um y_um"
foreach feed $feeds {
    puts $feed_file $feed
}
close $feed_file
