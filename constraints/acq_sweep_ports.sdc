# ============================================================================
# acq_sweep_ports.sdc  Boundary budgets of the functional modes
# ============================================================================

# Every port of the partition is registered inside it, and every top-level
# endpoint of a partition port is a register, so each boundary path is one
# hop from register to register with at most a clamp gate and its wire. The
# hop has the period less the setup uncertainty, 7.142 - 0.2 = 6.94 ns.
#
# At the slow corner with the 5% derate, a scan flop takes about 0.30 ns from
# clock to output and needs 0.35 ns of setup, a clamp AND2 takes 0.15 ns, and
# a buf_4 stage with 0.5 mm of wire about 0.35 ns. The partition's side of a
# hop is a port register and one stage to its north-edge pin, about 0.7 ns.
# The top's side carries the clamp and up to 1 mm of route across the
# always-on band, about 1.2 ns. The hop is shared in about that proportion,
# 60% outside and 40% inside, so the outside is given 4.1 ns and the
# partition keeps 2.84 ns.
#
# The switched reset is the exception. Outside it is the rail control's
# register and the test-mode select (about 0.8 ns), but inside it feeds a
# tree to every reset pin (about 1.2 ns) and a recovery time of up to 1.3 ns.
# The outside is given 1.5 ns, and the partition keeps 5.44 ns.

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports rst_n]]

set_input_delay  {*}$outside -max 4.1 $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.1 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

set_input_delay  {*}$outside -max 1.5 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_n]
