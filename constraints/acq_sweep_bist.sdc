# ============================================================================
# acq_sweep_bist.sdc  Memory BIST of the partition's macros
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.142 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs with test mode and scan off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Every wrapper's registered BIST enable is held, which holds the macros'
# functional enables low, so that only the BIST ports are timed.
set bist_enables [get_pins -of_objects [get_nets *.bist_en_q] -filter "direction == output"]
set_case_analysis 1 $bist_enables

# ----------------------------------------------------------------------------
# Margins and ports
# ----------------------------------------------------------------------------

source constraints/acq_sweep_common.sdc
source constraints/acq_sweep_ports.sdc
