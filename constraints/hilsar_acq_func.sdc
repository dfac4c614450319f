# ============================================================================
# hilsar_acq_func.sdc  Functional mode with both rails up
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

# ----------------------------------------------------------------------------
# Margins, crossings and ports
# ----------------------------------------------------------------------------

source constraints/hilsar_acq_common.sdc
source constraints/hilsar_acq_ports.sdc
