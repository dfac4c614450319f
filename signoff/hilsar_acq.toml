# ----------------------------------------------------------------------------
# hilsar_acq.toml   Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/hilsar_acq.limits.toml"
design  = "design.json"

[files]
synth = "build/hilsar_acq/synth.v"
def   = "build/hilsar_acq/final.def"
gds   = "build/hilsar_acq/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hilsar_acq_func.sdc"]

[[mode]]
name = "func_swoff"
sdc  = ["constraints/hilsar_acq_func_swoff.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/hilsar_acq_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hilsar_acq_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "acq_sweep"
lef  = "build/acq_sweep/views/acq_sweep.lef"
gds  = "build/acq_sweep/final.gds"
lib  = { slow = "build/acq_sweep/views/acq_sweep_slow.lib", typical = "build/acq_sweep/views/acq_sweep_typ.lib", fast = "build/acq_sweep/views/acq_sweep_fast.lib" }

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rail_pwr_good", "test_bist_start"]
reason = "outside pins with no clock relation to clk"
