# ============================================================================
# hilsar_acq_bist.sdc  Memory BIST of all ten macros
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period  7.142 [get_ports clk]
create_clock -name apb_pclk -period 20.000 [get_ports apb_pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs with scan and its bypasses off.
set_case_analysis 0 [get_ports {test_mode test_scan_en}]

# Every wrapper's registered BIST enable is held, which holds the macros'
# functional enables low, so that only the BIST ports are timed. The
# partition's wrappers are held by its own BIST mode.
set bist_enables [get_pins -of_objects [get_nets *.bist_en_q] -filter "direction == output"]
set_case_analysis 1 $bist_enables

# ----------------------------------------------------------------------------
# Margins, crossings and ports
# ----------------------------------------------------------------------------

source constraints/hilsar_acq_common.sdc
source constraints/hilsar_acq_ports.sdc
