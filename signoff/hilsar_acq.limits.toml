# ----------------------------------------------------------------------------
# hilsar_acq.limits.toml   Top level limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the plan's estimate of 13,500 cells for the top level alone. The
# first synthesis gave 26,683 with the partition as a separate level.
cells = 27000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# 2 % per rail at 1.25 times the sweep workload's power is 1.6 % at the
# workload's power, because static drop scales with current. The two levels'
# drops add: 1.0 % here and 0.6 % in acq_sweep.
[limits]
ir_drop_pct = 1.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "func_swoff", "bist"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func", "func_swoff", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.2]

# Scan shift on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# West edge samples
[[timing.port]]
name     = "in_*"
modes    = ["func", "func_swoff", "bist"]
input_ns = [0.0, 2.9]
driver   = "sg13g2_buf_4"
load_ff  = 20

# East edge symbols
[[timing.port]]
name      = "out_*"
modes     = ["func", "func_swoff", "bist"]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func", "func_swoff", "bist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Test and rail ports, and any other synchronous port
[[timing.port]]
name      = "*"
modes     = ["func", "func_swoff", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Mean cycles from one replay's first sample to the next replay's first
# sample in the workload run; each replay scores one hypothesis per lane
[[goal]]
figure = "bench_replay_cycles"
max    = 8300

# Worst cycles from the sample that closes an interpolation window at in_ to
# its interpolant at out_
[[goal]]
figure = "bench_live_latency_cycles"
max    = 14

# Worst cycles from the sample that closes a symbol's on-time window to the
# timing NCO holding that symbol's correction
[[goal]]
figure = "bench_loop_latency_cycles"
max    = 18

# Die of the frozen outline: the first synthesis's cell area, every flop at
# its scan flop's area, and the ten SRAMs at 52 % utilization, a core of
# 2,547.36 x 1,270.08 um in a die of 2,567.52 x 1,292.76 um
[[goal]]
figure = "die_area_um2"
max    = 3320000
