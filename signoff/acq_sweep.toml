# ----------------------------------------------------------------------------
# acq_sweep.toml   Sign-off configuration of the switched partition
# ----------------------------------------------------------------------------

include = "signoff/acq_sweep.limits.toml"
design  = "designs/acq_sweep.json"

[files]
synth = "build/acq_sweep/synth.v"
def   = "build/acq_sweep/final.def"
gds   = "build/acq_sweep/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acq_sweep_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/acq_sweep_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_sweep_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The RTL declares the scan ports and ties scan_out low. The layout flow
# swaps every flop for its scan twin and stitches chains 4 to 7, so the
# netlists are compared with scan_en held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains 4 to 7 are added by the layout flow after synthesis"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Switched reset, from the rail control's register
[[timing.port]]
name     = "rst_n"
modes    = ["func", "bist"]
input_ns = [0.0, 1.5]
driver   = "sg13g2_buf_4"
load_ff  = 20

# One register-to-register hop across the boundary, 60% outside
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# Power at the workload 5% below release 1.1's 30.22 mW, with no setup
# margin given back: release 1.1's sign-off slack was +0.420 ns.
[[goal]]
figure = "power_mw"
max    = 28.70

[[goal]]
figure = "setup_slack_ns"
min    = 0.420

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# Read registers of the wrappers judged through BIST compares without
# bist_men, and a sweep whose hypothesis sets all saturate at 63
[[extra_bench]]
top      = "tb_acq_sweep_extra"
files    = ["tests/extra/tb_acq_sweep_extra.sv"]
inc      = ["tb"]
plusargs = ["+test=read_register", "+test=set_limit"]
