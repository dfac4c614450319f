# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl   Worst slack of the top under one hand-off SDC
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set handoff    $::env(HANDOFF_DIR)
set role       $::env(CHECK_ROLE)
set extraction $::env(CHECK_EXTRACTION)
set sdc        $::env(CHECK_SDC)
set result     $::env(CHECK_RESULT)
set top        hilsar_acq
set partition  acq_sweep

# ----------------------------------------------------------------------------
# Design as the sign-off loads it
# ----------------------------------------------------------------------------

# One corner a session, the partition as its abstract and Liberty. The
# sign-off reads the flow platform's Liberty of the cells and SRAMs, and the
# kit's where the platform has none.
proc platform_or_kit {platform_file kit_file} {
    if {[file exists $platform_file]} {
        return $platform_file
    }
    return $kit_file
}

read_kit_lefs [list $handoff/lef/$partition.lef]

foreach {corner cell_suffix sram_suffix} $corners {
    if {$corner ne $role} {
        continue
    }
    read_liberty [platform_or_kit $orfs_ihp/lib/sg13g2_stdcell_$cell_suffix.lib \
        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach master $sram_masters {
        read_liberty [platform_or_kit $orfs_ihp/lib/${master}_$sram_suffix.lib \
            $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib]
    }
}
read_liberty $handoff/lib/${partition}_$role.lib

read_verilog $handoff/netlist/$top.v
link_design $top

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read after the SDC, so that its port loads are timed.
read_spef $handoff/spef/${top}_$extraction.spef

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> unannotated listing]} {
    error "cannot read report_parasitic_annotation"
}

# The drivers without parasitics are named beside the result.
set drivers [split [string trim $listing] \n]
if {[llength $drivers] != $unannotated} {
    error "report_parasitic_annotation names [llength $drivers] of $unannotated unannotated drivers"
}
set channel [open [file rootname $result]_unannotated.txt w]
foreach driver $drivers {
    puts $channel [string trim $driver]
}
close $channel

set channel [open $result.new w]
puts $channel "setup [worst_slack -max]"
puts $channel "hold [worst_slack -min]"
puts $channel "unannotated $unannotated"
puts $channel "end"
close $channel
file rename -force $result.new $result

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > [file rootname $result]_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > [file rootname $result]_hold.rpt
