# ============================================================================
# saker_irc.toml : sign-off configuration of the saker_irc level
# ============================================================================

include = "signoff/saker_irc.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views of the implementation
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/saker_irc/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/saker_irc/base/6_final.odb"
gds   = "build/flow/results/asap7/saker_irc/base/6_final.gds"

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
