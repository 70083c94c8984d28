# ============================================================================
# saker_irc_eco.toml : sign-off of release 1.4, the ECO on release 1.2
# ============================================================================

include  = "signoff/saker_irc.limits.toml"
design   = "build/eco/rejection_causes/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views of the implementation
# ----------------------------------------------------------------------------

# The ECO's layout (make eco-layout) and its patched sources (make eco-tree)
[vars]
variant = "rejection_causes"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/saker_irc/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/saker_irc/$variant/$stage.odb"
gds   = "build/flow/results/asap7/saker_irc/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

# ----------------------------------------------------------------------------
# Clock domain crossings (interface specification, clocks and resets)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_q"]
modes  = ["func"]
reason = "rst_n is asserted and released asynchronously to clk and reaches only the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_wanted_q", "u_regs.u_clear_handshake.acknowledge_q", "u_regs.u_clear_handshake.source_busy", "u_regs.u_config_handshake.acknowledge_q", "u_regs.u_config_handshake.source_busy", "u_regs.u_snapshot_handshake.acknowledge_q", "u_regs.u_snapshot_handshake.source_busy"]
reason = "request and acknowledge levels of the four-phase handshakes between clk and hclk, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_hold_q"]
to     = ["u_regs.config_word"]
reason = "configuration word held stable in hclk while the handshake request is up, captured in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot_hold_q"]
to     = ["u_regs.snapshot_q"]
reason = "counter snapshot held stable in clk while the handshake request is up, captured in hclk on the synchronized request"

# ----------------------------------------------------------------------------
# Allowed structure (interface specification, register file)
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hresp"]
reason = "the register file answers every transfer with OKAY, so hresp is tied low"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "only word transfers are supported: hsize and the low two address bits are ignored, and htrans[1] alone tells an active transfer"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register field lies in the low 16 bits of its word"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rejection_causes/saker_irc.lef"
built     = "build/flow/views/$variant/saker_irc.lef"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_ss.lib"
built     = "build/flow/views/$variant/saker_irc_ss.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_ff.lib"
built     = "build/flow/views/$variant/saker_irc_ff.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_ss_early.lib"
built     = "build/flow/views/$variant/saker_irc_ss_early.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_ff_early.lib"
built     = "build/flow/views/$variant/saker_irc_ff_early.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_shift_ss.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ss.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_shift_ff.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ff.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_shift_ss_early.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ss_early.lib"

[[rebuilt]]
committed = "views/rejection_causes/saker_irc_shift_ff_early.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ff_early.lib"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.2
# ----------------------------------------------------------------------------

# The ECO starts from release 1.2's final database. New cells are placed in
# free sites only, and the new flip-flops join existing clock leaves.
[frozen]
start  = "build/flow/results/asap7/saker_irc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.snapshot_hold_q[192]$_DFFE_PP_",
  "u_regs.snapshot_hold_q[193]$_DFFE_PP_",
  "u_regs.snapshot_hold_q[194]$_DFFE_PP_",
  "u_regs.snapshot_hold_q[195]$_DFFE_PP_",
  "u_regs.snapshot_q[192]$_SDFF_PP0_",
  "u_regs.snapshot_q[193]$_SDFF_PP0_",
  "u_regs.snapshot_q[194]$_SDFF_PP0_",
  "u_regs.snapshot_q[195]$_SDFF_PP0_",
  "u_sequencer.u_causes.causes[0]$_SDFF_PP0_",
  "u_sequencer.u_causes.causes[1]$_SDFF_PP0_",
  "u_sequencer.u_causes.causes[2]$_SDFF_PP0_",
  "u_sequencer.u_causes.causes[3]$_SDFF_PP0_",
  "u_sequencer.u_causes.slot_no_set_q$_DFFE_PP_",
  "u_sequencer.u_causes.slot_no_soft_q$_DFFE_PP_",
  "u_sequencer.u_causes.slot_timing_q$_SDFFE_PP0P_",
  "u_regs._3077_",
  "u_regs._3078_",
  "u_regs._3079_",
  "u_regs._3080_",
  "u_regs._3081_",
  "u_regs._3082_",
  "u_regs._3083_",
  "u_regs._3084_",
  "u_regs._3085_",
  "u_regs._3086_",
  "u_regs._3087_",
  "u_regs._3088_",
  "u_regs._3089_",
  "u_regs._3090_",
  "u_regs._3091_",
  "u_regs._3094_",
  "u_regs._3095_",
  "u_regs._3096_",
  "u_regs._3097_",
  "u_regs._3098_",
  "u_regs._3099_",
  "u_regs._3100_",
  "u_regs._3101_",
  "u_regs._3103_",
  "u_regs._3104_",
  "u_regs._3105_",
  "u_regs._3106_",
  "u_regs._3107_",
  "u_regs._3108_",
  "u_regs._3109_",
  "u_regs._3110_",
  "u_regs._3111_",
  "u_regs._3112_",
  "u_regs._3113_",
  "u_regs._3114_",
  "u_regs._3115_",
  "u_regs._3116_",
  "u_regs._3117_",
  "u_regs._3120_",
  "u_regs._3121_",
  "u_regs._3122_",
  "u_regs._3123_",
  "u_regs._3124_",
  "u_regs._3126_",
  "u_regs._3127_",
  "u_regs._3128_",
  "u_regs._3129_",
  "u_regs._3130_",
  "u_regs._3131_",
  "u_regs._3132_",
  "u_regs._3133_",
  "u_regs._3134_",
  "u_regs._3135_",
  "u_regs._3137_",
  "u_regs._3138_",
  "u_regs._3139_",
  "u_regs._3140_",
  "u_regs._3141_",
  "u_regs._3142_",
  "u_regs._3143_",
  "u_regs._3144_",
  "u_regs._3145_",
  "u_regs._3146_",
  "u_regs._3147_",
  "u_regs._3148_",
  "u_regs._3149_",
  "u_regs._3150_",
]
reason = "the new flip-flops are new sinks of existing clock leaves, and the gates of the old read-data cones of hrdata[0] to hrdata[3] drive nothing after the edit and are removed"

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# Release 1.2's goals, with at most 300 cells added by each of the two
# changes, the rejection causes and the estimate entries
[[goal]]
figure = "cell_area_um2"
max    = 15900

[[goal]]
figure = "setup_slack_ns"
min    = 0.0173

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "power_mw"
max    = 102.12

[[goal]]
figure = "cells_added"
max    = 600
