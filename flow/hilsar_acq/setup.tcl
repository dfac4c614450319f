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
