# ----------------------------------------------------------------------------
# place.tcl   Placement and scan stitching of hilsar_acq
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $level 2_floorplan $extra_libs $sdc_file
source $flow_dir/scan.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch_chains $scan_chains $async_inputs $build_dir/$level/scan_chains.txt

# ----------------------------------------------------------------------------
# Reset and scan-enable trees and tie cells
# ----------------------------------------------------------------------------

# All are built by position before any repair, and their nets are kept from
# later buffering. The trees go first, so that no tie net is taken for one.
source $flow_dir/fanout_tree.tcl
build_reset_trees
build_port_tree $scan_enable scan_tree
split_tie_nets

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own, the outputs after the
# chains have been stitched to theirs. buffer_ports leaves out rst_n and the
# inputs that case analysis holds (test_mode, test_scan_en), which get
# theirs one by one, and the clocks, whose tree begins at the port.
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
            -buffer_name port_buffer_[incr port_buffers] -net_name port_buffered_$port_buffers
    }
}

# ----------------------------------------------------------------------------
# Isolation clamps
# ----------------------------------------------------------------------------

# The gates that clamp the partition's outputs are held as synthesized,
# because the netlist's UPF names each of them as an isolation cell. Timing
# repair once merged a clamp and the gate after it into one and3.
set clamps 0
foreach iterm [[$block findInst u_sweep] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal]} {
            [$sink getInst] setDoNotTouch 1
            incr clamps
        }
    }
}
puts "Isolation clamps held: $clamps"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# This also builds the scan enable's buffer tree, which the kit's fanout
# limit of 8 requires.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Every supply pin must be on the grid.
foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage $level 3_place
write_verilog [stage_file $level 3_place v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $flow_dir/report.tcl
report_stage $level 3_place
