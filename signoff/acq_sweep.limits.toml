# ----------------------------------------------------------------------------
# acq_sweep.limits.toml   Switched partition limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the plan's estimate of 17,500 cells for the partition. The first
# synthesis gave 33,709.
cells = 35000

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# The partition's share of 1.6 % at the workload's power; hilsar_acq has 1.0 %
[limits]
ir_drop_pct = 0.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# TopMetal2 is left to the top level's grid
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Outline of the frozen floorplan: the full core width of 2,547.36 um and
# the partition's share of the area at 52 % utilization, 824.04 um
[[goal]]
figure = "die_area_um2"
max    = 2100000
