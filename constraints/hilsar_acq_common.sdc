# ============================================================================
# hilsar_acq_common.sdc  Margins, crossings and port drive of every mode
# ============================================================================

# Each mode file creates its clocks and sets its case analysis first.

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
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------

set clk_period [get_property [get_clocks clk] period]

# The two clocks are asynchronous. Every word that crosses is held still while
# its request or acknowledge passes a two-flop synchronizer of the receiving
# clock, so it is used at least one clk period after it was launched. Each
# crossing is therefore bounded to one clk period, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set apb_period [get_property [get_clocks apb_pclk] period]

# The resets assert at any time and are released through reset synchronizers,
# and rail_pwr_good and test_bist_start enter through two-flop synchronizers.
# Each is bounded to one period of the clock that synchronizes it, and none
# has a hold check. In shift the resets bypass their synchronizers, and the
# bound of 40 ns then covers the tree to every reset pin.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n rail_pwr_good test_bist_start}]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {rst_n apb_presetn rail_pwr_good test_bist_start}]

# ----------------------------------------------------------------------------
# Drive and load at the ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
