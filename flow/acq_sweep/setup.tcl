# ----------------------------------------------------------------------------
# setup.tcl   Design files of the acq_sweep partition
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set level       acq_sweep
set netlist     [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/$level/synth.v"}]
set sdc_file    constraints/${level}_func.sdc
set extra_lefs  {}
set extra_libs  {}

# Supplies
set power_net    VDD_SW
set ground_net   VSS
set supply_nets  [list $power_net $ground_net]

# Scan chains     index  clock  scan input     scan output
set scan_chains {
                  4      clk    scan_in[0]     scan_out[0]
                  5      clk    scan_in[1]     scan_out[1]
                  6      clk    scan_in[2]     scan_out[2]
                  7      clk    scan_in[3]     scan_out[3]
}
set scan_enable      scan_en
set async_inputs     {}
