# ============================================================================
# acq_sweep_common.sdc  Margins and port drive of the partition
# ============================================================================

# Each mode file creates its clock and sets its case analysis first.

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Drive and load at the ports
# ----------------------------------------------------------------------------

# The top drives each pin through its last route buffer, and each output
# sees a clamp gate placed beside the pin edge.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
