# ----------------------------------------------------------------------------
# hilsar_acq_eco1.toml   Sign-off configuration of ECO 1 on the top
# ----------------------------------------------------------------------------

include = "signoff/hilsar_acq.limits.toml"
design  = "designs/hilsar_acq_eco1.json"

# The netlist is the patched RTL's synthesis, and the layout is release
# 1.0's routed top after the ECO script.
[files]
synth = "build/eco1/hilsar_acq/synth.v"
def   = "build/eco1/hilsar_acq/final.def"
gds   = "build/eco1/hilsar_acq/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The removed cells are the gates that the rewired registers' old cones left
# without a load, as build/eco1/hilsar_acq/eco1_changes.txt lists them. The
# new clock sinks are the eight hysteresis flops.
[frozen]
start  = "build/hilsar_acq/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "ECO 1 adds the lock hysteresis field and its cones, and removes the gates that the old cones of the rewired registers left dead"
except = ["u_regfile.lock_hysteresis*", "fanout5621", "remap4925", "u_live_out._1163_",
          "u_live_out._1193_", "u_live_out._1194_", "u_live_out._1196_", "u_live_out._1203_",
          "u_live_out._1213_", "u_live_out._1231_", "u_live_out._1238_", "u_live_out._1245_",
          "u_live_out._1252_", "u_live_out._1254_", "u_live_out._1255_", "u_live_out._1256_",
          "u_live_out._1258_", "u_live_out._1259_", "u_live_out._1260_", "u_live_out._1261_",
          "u_live_out._1262_", "u_live_out._1263_", "u_live_out._1264_", "u_live_out._1265_",
          "u_live_out._1266_", "u_live_out._1267_", "u_live_out._1268_", "u_live_out._1269_",
          "u_live_out._1277_", "u_live_out._1284_", "u_live_out._1285_", "u_live_out._2194_",
          "u_live_out._2195_", "u_live_out._2196_", "u_live_out._2197_", "u_live_out._2198_",
          "u_live_out._2199_", "u_live_out._2200_", "u_live_out._2201_", "u_live_out._2202_",
          "u_live_out._2204_", "u_live_out._2205_", "u_live_out._2206_", "u_live_out._2207_",
          "u_live_out._2208_", "u_regfile._3646_", "u_regfile._3647_", "u_regfile._3648_",
          "u_regfile._3649_", "u_regfile._3650_", "u_regfile._3651_", "u_regfile._3652_",
          "u_regfile._3653_", "u_regfile._3654_", "u_regfile._3655_", "u_regfile._3656_",
          "u_regfile._3657_", "u_regfile._3658_", "u_regfile._3659_", "u_regfile._3660_",
          "u_regfile._3661_", "u_regfile._3662_", "u_regfile._3663_", "u_regfile._3664_",
          "u_regfile._3665_", "u_regfile._3666_", "u_regfile._3667_", "u_regfile._3668_",
          "u_regfile._3669_", "u_regfile._3670_", "u_regfile._3671_", "u_regfile._3672_",
          "u_regfile._3673_", "u_regfile._3674_", "u_regfile._3675_", "u_regfile._3676_",
          "u_regfile._3677_", "u_regfile._3678_", "u_regfile._3679_", "u_regfile._3680_",
          "u_regfile._3681_", "u_regfile._3682_", "u_regfile._3683_", "u_regfile._3684_",
          "u_regfile._3685_", "u_regfile._3686_", "u_regfile._3687_", "u_regfile._3688_",
          "u_regfile._3689_", "u_regfile._3690_", "u_regfile._3691_", "u_regfile._3692_",
          "u_regfile._3693_", "u_regfile._3694_", "u_regfile._3695_", "u_regfile._3696_",
          "u_regfile._3697_", "u_regfile._3698_", "u_regfile._3699_", "u_regfile._3700_",
          "u_regfile._3701_", "u_regfile._3702_", "u_regfile._3703_", "u_regfile._3704_",
          "u_regfile._3705_", "u_regfile._3706_", "u_regfile._3708_", "u_regfile._3709_",
          "u_regfile._3710_", "u_regfile._3711_", "u_regfile._3712_", "u_regfile._3713_",
          "u_regfile._3714_", "u_regfile._3715_", "u_regfile._3716_", "u_regfile._3717_",
          "u_regfile._3718_"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Bounds from the patch's synthesis, derived in the ECO's run record. The
# patch's cones hold 247 gates and 8 registers, with a quarter more allowed
# for repair buffers and diodes. The rewired registers' old cones hold 447
# cells of the layout. The patch changes the pins of at most 477 nets, the
# old cones drive 447 more, and the incremental global route may reroute a
# third more around congestion.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 319

[[goal]]
figure = "cells_removed"
max    = 447

[[goal]]
figure = "nets_rerouted"
max    = 1232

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
# Committed views
# ----------------------------------------------------------------------------

# Release 1.1's abstract, timing views and hand-off SDC of the top, as
# make eco1-views and make eco1-sdc build them from the ECO's final layout
[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq.lef"
built     = "build/eco1/hilsar_acq/views/hilsar_acq.lef"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_slow.lib"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_slow.lib"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_typ.lib"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_typ.lib"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_fast.lib"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_fast.lib"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_func.sdc"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_func.sdc"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_func_swoff.sdc"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_func_swoff.sdc"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_bist.sdc"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_bist.sdc"

[[rebuilt]]
committed = "views/hilsar_acq_eco1/hilsar_acq_shift.sdc"
built     = "build/eco1/hilsar_acq/views/hilsar_acq_shift.sdc"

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

# APB bridge, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.ack", "u_apb.core_busy"]
reason = "request, acknowledge and core busy level of the four-phase bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "held in the APB half from before the request rises until the acknowledge is seen, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "held in the core half from before the acknowledge rises until the request falls, and taken by the APB half only on the synchronized acknowledge"

# The last flop of scan chain 3 is on apb_pclk, and the functional modes time
# test_scan_out[3] against clk with the other north pins. The port carries
# nothing outside shift, where chain 3 and its port share apb_pclk.
[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["test_scan_out"]
modes  = ["func", "func_swoff", "bist"]
reason = "scan output of the apb_pclk chain, which is used only in shift mode"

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
