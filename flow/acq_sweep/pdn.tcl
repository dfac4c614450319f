# ----------------------------------------------------------------------------
# pdn.tcl   VDD_SW grid of acq_sweep
# ----------------------------------------------------------------------------

# Sourced by the floorplan after the scan swap.

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The upright TopMetal1 straps are the partition's supply pins, which the
# top joins from TopMetal2. TopMetal1 carries no signal here, so the straps
# stand every 25 um. Rows cut short between macros reach only one or two of
# them, and at a 50 um pitch those rows had most of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 25.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross each macro's upright Metal4 supply pins. Metal5 is the
# only signal layer over a macro, so the straps take under a quarter of its
# tracks there.
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
