# ============================================================================
# acq_sweep_shift.sdc  Scan shift of the partition at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds test mode, which keeps every macro disabled.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

source constraints/acq_sweep_common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# In shift the partition's pins are reached from the top's test ports, whose
# own budget is 10 ns, through the top's route and clamps (about 1.3 ns at the
# slow corner). 15 ns covers that with margin, and the partition keeps
# 40 - 0.2 - 15 = 24.8 ns.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 15.0 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min  0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 15.0 [all_outputs]
set_output_delay {*}$outside -min  0.0 [all_outputs]
