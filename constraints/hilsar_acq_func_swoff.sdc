# ============================================================================
# hilsar_acq_func_swoff.sdc  Functional mode with the sweep rail off
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period  7.142 [get_ports clk]
create_clock -name apb_pclk -period 20.000 [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan and its bypasses are off in functional operation.
set_case_analysis 0 [get_ports {test_mode test_scan_en}]

# With VDD_SW off the rail control holds the isolation engaged, so every
# clamp gives 0 and no path from acq_sweep's outputs passes the clamps.
set isolation_open [get_pins -of_objects [get_nets *.iso_open_q] -filter "direction == output"]
set_case_analysis 0 $isolation_open

# With VDD_SW off the rail control stops acq_sweep's clock at its gate, so no
# path starts or ends in the partition.
set sweep_clock_run [get_pins -of_objects [get_nets *.clock_run_q] -filter "direction == output"]
set_case_analysis 0 $sweep_clock_run

# ----------------------------------------------------------------------------
# Margins, crossings and ports
# ----------------------------------------------------------------------------

source constraints/hilsar_acq_common.sdc
source constraints/hilsar_acq_ports.sdc
