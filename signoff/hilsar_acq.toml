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
# Power
# ----------------------------------------------------------------------------

# Five feed points a rail on the TopMetal2 straps, as the grid script
# writes them to build/hilsar_acq/feed_points.txt. VDD_AO is fed over the
# always-on band and VDD_SW over the partition. VSS returns the current of
# both domains, so two of its points lie over the band and three over the
# partition.
[power]
mode = "func"
sources.VDD_AO = [["TopMetal2",  264.82, 1042.94], ["TopMetal2",  774.29, 1042.94], ["TopMetal2", 1283.76, 1042.94],
                  ["TopMetal2", 1793.23, 1042.94], ["TopMetal2", 2302.70, 1042.94]]
sources.VDD_SW = [["TopMetal2",  264.82,  411.34], ["TopMetal2",  774.29,  411.34], ["TopMetal2", 1283.76,  411.34],
                  ["TopMetal2", 1793.23,  411.34], ["TopMetal2", 2302.70,  411.34]]
sources.VSS    = [["TopMetal2",  646.92, 1062.94], ["TopMetal2", 1920.60, 1062.94], ["TopMetal2",  435.49,  451.34],
                  ["TopMetal2", 1283.76,  451.34], ["TopMetal2", 2132.03,  451.34]]

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# Power at the workload, partition included, 10% below release 1.1's
# 52.67 mW, with no setup margin given back: release 1.1's sign-off slack
# was +0.261 ns.
[[goal]]
figure = "power_mw"
max    = 47.40

[[goal]]
figure = "setup_slack_ns"
min    = 0.261

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The top's abstract, timing views and hand-off SDC, as make hilsar_acq-views
# and make hilsar_acq-sdc build them from the final layout
[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq.lef"
built     = "build/hilsar_acq/views/hilsar_acq.lef"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_slow.lib"
built     = "build/hilsar_acq/views/hilsar_acq_slow.lib"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_typ.lib"
built     = "build/hilsar_acq/views/hilsar_acq_typ.lib"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_fast.lib"
built     = "build/hilsar_acq/views/hilsar_acq_fast.lib"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_func.sdc"
built     = "build/hilsar_acq/views/hilsar_acq_func.sdc"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_func_swoff.sdc"
built     = "build/hilsar_acq/views/hilsar_acq_func_swoff.sdc"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_bist.sdc"
built     = "build/hilsar_acq/views/hilsar_acq_bist.sdc"

[[rebuilt]]
committed = "views/hilsar_acq/hilsar_acq_shift.sdc"
built     = "build/hilsar_acq/views/hilsar_acq_shift.sdc"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Functional equivalence holds the scan enable low.
[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_out*"]
stage  = "layout"
reason = "Chains 0 to 3 are stitched by placement and drive test_scan_out[3:0]. Chains 4 to 7 are stitched inside acq_sweep, whose scan outputs reach test_scan_out[7:4] through their isolation clamps, where the RTL has them tied low."

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rail_pwr_good", "test_bist_start"]
reason = "outside pins with no clock relation to clk, each into a two-flop synchronizer"

# Resets assert at once and release through a synchronizer of their own
# clock. The core reset also sets the APB half's core-in-reset flag, which
# two more apb_pclk flops follow.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func", "func_swoff", "bist"]
reason = "each reset reaches only its reset synchronizer and the core-in-reset flag with its synchronizer"

# The synchronized core reset also sets the APB half's core-in-reset flag at
# once. Its release passes that flag and two more apb_pclk flops before any
# APB logic reads it.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.sync"]
modes  = ["func", "func_swoff", "bist"]
reason = "the core reset asserts the core-in-reset flag asynchronously, and its release is synchronized to apb_pclk by two further flops"

# In test mode every reset bypasses its synchronizer and comes straight from
# its port, as the scan test drives it.
[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so scan drives every reset from its port"

# The last flop of scan chain 3 is on apb_pclk, and the functional modes time
# test_scan_out[3] against clk with the other north pins. The port carries
# nothing outside shift, where chain 3 and its port share apb_pclk. The
# entry stands ahead of the bridge's, which would otherwise take the chain's
# last flop when it is one of the bridge's held registers.
[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["test_scan_out"]
modes  = ["func", "func_swoff", "bist"]
reason = "scan output of the apb_pclk chain, which is used only in shift mode"

# APB bridge, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.ack", "u_apb.core_busy", "u_apb.u_core_reset_sync.q"]
reason = "request, acknowledge and core busy level of the four-phase bridge, and the core-in-reset flag that the core half follows after its reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "held in the APB half from before the request rises until the acknowledge is seen, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "held in the core half from before the acknowledge rises until the request falls, and taken by the APB half only on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide and apb_paddr is a byte address, so its two low bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts a transfer on the registered PSEL and holds PREADY low until the core answers, so the access phase needs no PENABLE"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# Read data of refused transfers, SRAM reads cut by a BIST start from the
# pin, core resets in mid-write, BIST against sweep starts, results of
# sweeps and BIST runs that lose the switched domain, and outputs in reset
[[extra_bench]]
top      = "tb_hilsar_acq_extra"
files    = ["tests/extra/tb_hilsar_acq_extra.sv"]
inc      = ["tb"]
plusargs = ["+test=refused_read", "+test=bist_cut", "+test=apb_reset_cut",
            "+test=bist_sweep_same_cycle", "+test=seed_late_loss", "+test=seed_cancel",
            "+test=replays_abort", "+test=bist_late_loss", "+test=out_reset",
            "+test=seed_load_last", "+test=seed_load_lost", "+test=seed_auto_abort"]
