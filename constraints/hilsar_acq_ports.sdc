# ============================================================================
# hilsar_acq_ports.sdc  Port budgets of the functional modes
# ============================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set outside_clk [at_mean_arrival clk]
set outside_apb [at_mean_arrival apb_pclk]

# ----------------------------------------------------------------------------
# clk: samples on the west edge, symbols on the east edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside_clk -max 2.9 [get_ports in_*]
set_input_delay  {*}$outside_clk -min 0.0 [get_ports in_*]
set_output_delay {*}$outside_clk -max 2.9 [get_ports out_*]
set_output_delay {*}$outside_clk -min 0.0 [get_ports out_*]

# ----------------------------------------------------------------------------
# clk: reset, test and rail ports on the north edge
# ----------------------------------------------------------------------------

set north_inputs  [get_ports {rst_n test_mode test_scan_en test_scan_in test_bist_start rail_pwr_good}]
set north_outputs [get_ports {test_scan_out test_bist_done test_bist_fail rail_off_ok rail_lock}]

set_input_delay  {*}$outside_clk -max 2.9 $north_inputs
set_input_delay  {*}$outside_clk -min 0.0 $north_inputs
set_output_delay {*}$outside_clk -max 2.9 $north_outputs
set_output_delay {*}$outside_clk -min 0.0 $north_outputs

# ----------------------------------------------------------------------------
# apb_pclk: APB slave on the north edge
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]

set_input_delay  {*}$outside_apb -max 10.0 $apb_inputs
set_input_delay  {*}$outside_apb -min  0.0 $apb_inputs
set_output_delay {*}$outside_apb -max 10.0 $apb_outputs
set_output_delay {*}$outside_apb -min  0.0 $apb_outputs
