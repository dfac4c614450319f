# ============================================================================
# hilsar_acq_shift.sdc  Scan shift at 25 MHz on both clock ports
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.000 [get_ports clk]
create_clock -name apb_pclk -period 40.000 [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds test mode, which opens the isolation and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports test_scan_en]

# ----------------------------------------------------------------------------
# Margins and crossings
# ----------------------------------------------------------------------------

source constraints/hilsar_acq_common.sdc

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside_clk [at_mean_arrival clk]
set outside_apb [at_mean_arrival apb_pclk]

# Chain 3 runs on apb_pclk, with the APB slave.
set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata test_scan_in[3]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr test_scan_out[3]}]

set clk_inputs  [get_ports {rst_n in_* test_mode test_bist_start rail_pwr_good test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[4] test_scan_in[5] test_scan_in[6] test_scan_in[7]}]
set clk_outputs [get_ports {out_* test_bist_done test_bist_fail rail_off_ok rail_lock test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[4] test_scan_out[5] test_scan_out[6] test_scan_out[7]}]

set_input_delay  {*}$outside_clk -max 10.0 $clk_inputs
set_input_delay  {*}$outside_clk -min  0.0 $clk_inputs
set_output_delay {*}$outside_clk -max 10.0 $clk_outputs
set_output_delay {*}$outside_clk -min  0.0 $clk_outputs

set_input_delay  {*}$outside_apb -max 10.0 $apb_inputs
set_input_delay  {*}$outside_apb -min  0.0 $apb_inputs
set_output_delay {*}$outside_apb -max 10.0 $apb_outputs
set_output_delay {*}$outside_apb -min  0.0 $apb_outputs

# The scan enable reaches both clock domains.
set_input_delay  {*}$outside_clk -max 10.0 [get_ports test_scan_en]
set_input_delay  {*}$outside_clk -min  0.0 [get_ports test_scan_en]
set_input_delay  {*}$outside_apb -max 10.0 -add_delay [get_ports test_scan_en]
set_input_delay  {*}$outside_apb -min  0.0 -add_delay [get_ports test_scan_en]
