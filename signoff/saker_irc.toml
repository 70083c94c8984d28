# ============================================================================
# saker_irc.toml : sign-off configuration of the saker_irc level, release 1.4
# ============================================================================

# The design is release 1.4: the frozen sources with the patches of
# eco/rejection_causes, in the copy that make eco-tree writes.
include = "signoff/saker_irc.limits.toml"
design  = "build/eco/rejection_causes/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views of the implementation
# ----------------------------------------------------------------------------

# The flow variant whose layout is judged; make signoff passes its
# FLOW_VARIANT with -D variant=NAME. A stage's own database can stand in for
# the final one in a partial run (-D stage=3_place --only ir).
[vars]
variant = "base"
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
committed = "views/saker_irc.lef"
built     = "build/flow/views/$variant/saker_irc.lef"

[[rebuilt]]
committed = "views/saker_irc_ss.lib"
built     = "build/flow/views/$variant/saker_irc_ss.lib"

[[rebuilt]]
committed = "views/saker_irc_ff.lib"
built     = "build/flow/views/$variant/saker_irc_ff.lib"

[[rebuilt]]
committed = "views/saker_irc_ss_early.lib"
built     = "build/flow/views/$variant/saker_irc_ss_early.lib"

[[rebuilt]]
committed = "views/saker_irc_ff_early.lib"
built     = "build/flow/views/$variant/saker_irc_ff_early.lib"

[[rebuilt]]
committed = "views/saker_irc_shift_ss.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ss.lib"

[[rebuilt]]
committed = "views/saker_irc_shift_ff.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ff.lib"

[[rebuilt]]
committed = "views/saker_irc_shift_ss_early.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ss_early.lib"

[[rebuilt]]
committed = "views/saker_irc_shift_ff_early.lib"
built     = "build/flow/views/$variant/saker_irc_shift_ff_early.lib"

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# Release 1.2's area, setup, hold and power, held for the layout that adds
# the rejection causes and the estimate entries (release 1.1: 16,631 um2,
# +22.8 ps, 102.1 mW, hold +13.3 ps)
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
