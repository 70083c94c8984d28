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
# free sites only. The new flip-flops join existing clock leaves, or copies
# of leaf buffers that hang on the same nets. The list is that of the edit's
# report (171 flip-flops, 11 leaf buffer copies, 212 removed gates).
[frozen]
start  = "build/flow/results/asap7/saker_irc/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "chest_delay_q[0]$_DFF_P_",
  "chest_delay_q[100]$_DFF_P_",
  "chest_delay_q[101]$_DFF_P_",
  "chest_delay_q[102]$_DFF_P_",
  "chest_delay_q[103]$_DFF_P_",
  "chest_delay_q[104]$_DFF_P_",
  "chest_delay_q[105]$_DFF_P_",
  "chest_delay_q[106]$_DFF_P_",
  "chest_delay_q[107]$_DFF_P_",
  "chest_delay_q[108]$_DFF_P_",
  "chest_delay_q[109]$_DFF_P_",
  "chest_delay_q[10]$_DFF_P_",
  "chest_delay_q[110]$_DFF_P_",
  "chest_delay_q[111]$_DFF_P_",
  "chest_delay_q[112]$_DFF_P_",
  "chest_delay_q[113]$_DFF_P_",
  "chest_delay_q[114]$_DFF_P_",
  "chest_delay_q[115]$_DFF_P_",
  "chest_delay_q[116]$_DFF_P_",
  "chest_delay_q[117]$_DFF_P_",
  "chest_delay_q[118]$_DFF_P_",
  "chest_delay_q[119]$_DFF_P_",
  "chest_delay_q[11]$_DFF_P_",
  "chest_delay_q[120]$_DFF_P_",
  "chest_delay_q[121]$_DFF_P_",
  "chest_delay_q[122]$_DFF_P_",
  "chest_delay_q[123]$_DFF_P_",
  "chest_delay_q[124]$_DFF_P_",
  "chest_delay_q[125]$_DFF_P_",
  "chest_delay_q[126]$_DFF_P_",
  "chest_delay_q[127]$_DFF_P_",
  "chest_delay_q[128]$_DFF_P_",
  "chest_delay_q[129]$_DFF_P_",
  "chest_delay_q[12]$_DFF_P_",
  "chest_delay_q[130]$_DFF_P_",
  "chest_delay_q[131]$_DFF_P_",
  "chest_delay_q[132]$_DFF_P_",
  "chest_delay_q[133]$_DFF_P_",
  "chest_delay_q[134]$_DFF_P_",
  "chest_delay_q[135]$_DFF_P_",
  "chest_delay_q[136]$_DFF_P_",
  "chest_delay_q[137]$_DFF_P_",
  "chest_delay_q[138]$_DFF_P_",
  "chest_delay_q[139]$_DFF_P_",
  "chest_delay_q[13]$_DFF_P_",
  "chest_delay_q[140]$_DFF_P_",
  "chest_delay_q[141]$_DFF_P_",
  "chest_delay_q[142]$_DFF_P_",
  "chest_delay_q[143]$_DFF_P_",
  "chest_delay_q[14]$_DFF_P_",
  "chest_delay_q[15]$_DFF_P_",
  "chest_delay_q[16]$_DFF_P_",
  "chest_delay_q[17]$_DFF_P_",
  "chest_delay_q[18]$_DFF_P_",
  "chest_delay_q[19]$_DFF_P_",
  "chest_delay_q[1]$_DFF_P_",
  "chest_delay_q[20]$_DFF_P_",
  "chest_delay_q[21]$_DFF_P_",
  "chest_delay_q[22]$_DFF_P_",
  "chest_delay_q[23]$_DFF_P_",
  "chest_delay_q[24]$_DFF_P_",
  "chest_delay_q[25]$_DFF_P_",
  "chest_delay_q[26]$_DFF_P_",
  "chest_delay_q[27]$_DFF_P_",
  "chest_delay_q[28]$_DFF_P_",
  "chest_delay_q[29]$_DFF_P_",
  "chest_delay_q[2]$_DFF_P_",
  "chest_delay_q[30]$_DFF_P_",
  "chest_delay_q[31]$_DFF_P_",
  "chest_delay_q[32]$_DFF_P_",
  "chest_delay_q[33]$_DFF_P_",
  "chest_delay_q[34]$_DFF_P_",
  "chest_delay_q[35]$_DFF_P_",
  "chest_delay_q[36]$_DFF_P_",
  "chest_delay_q[37]$_DFF_P_",
  "chest_delay_q[38]$_DFF_P_",
  "chest_delay_q[39]$_DFF_P_",
  "chest_delay_q[3]$_DFF_P_",
  "chest_delay_q[40]$_DFF_P_",
  "chest_delay_q[41]$_DFF_P_",
  "chest_delay_q[42]$_DFF_P_",
  "chest_delay_q[43]$_DFF_P_",
  "chest_delay_q[44]$_DFF_P_",
  "chest_delay_q[45]$_DFF_P_",
  "chest_delay_q[46]$_DFF_P_",
  "chest_delay_q[47]$_DFF_P_",
  "chest_delay_q[48]$_DFF_P_",
  "chest_delay_q[49]$_DFF_P_",
  "chest_delay_q[4]$_DFF_P_",
  "chest_delay_q[50]$_DFF_P_",
  "chest_delay_q[51]$_DFF_P_",
  "chest_delay_q[52]$_DFF_P_",
  "chest_delay_q[53]$_DFF_P_",
  "chest_delay_q[54]$_DFF_P_",
  "chest_delay_q[55]$_DFF_P_",
  "chest_delay_q[56]$_DFF_P_",
  "chest_delay_q[57]$_DFF_P_",
  "chest_delay_q[58]$_DFF_P_",
  "chest_delay_q[59]$_DFF_P_",
  "chest_delay_q[5]$_DFF_P_",
  "chest_delay_q[60]$_DFF_P_",
  "chest_delay_q[61]$_DFF_P_",
  "chest_delay_q[62]$_DFF_P_",
  "chest_delay_q[63]$_DFF_P_",
  "chest_delay_q[64]$_DFF_P_",
  "chest_delay_q[65]$_DFF_P_",
  "chest_delay_q[66]$_DFF_P_",
  "chest_delay_q[67]$_DFF_P_",
  "chest_delay_q[68]$_DFF_P_",
  "chest_delay_q[69]$_DFF_P_",
  "chest_delay_q[6]$_DFF_P_",
  "chest_delay_q[70]$_DFF_P_",
  "chest_delay_q[71]$_DFF_P_",
  "chest_delay_q[72]$_DFF_P_",
  "chest_delay_q[73]$_DFF_P_",
  "chest_delay_q[74]$_DFF_P_",
  "chest_delay_q[75]$_DFF_P_",
  "chest_delay_q[76]$_DFF_P_",
  "chest_delay_q[77]$_DFF_P_",
  "chest_delay_q[78]$_DFF_P_",
  "chest_delay_q[79]$_DFF_P_",
  "chest_delay_q[7]$_DFF_P_",
  "chest_delay_q[80]$_DFF_P_",
  "chest_delay_q[81]$_DFF_P_",
  "chest_delay_q[82]$_DFF_P_",
  "chest_delay_q[83]$_DFF_P_",
  "chest_delay_q[84]$_DFF_P_",
  "chest_delay_q[85]$_DFF_P_",
  "chest_delay_q[86]$_DFF_P_",
  "chest_delay_q[87]$_DFF_P_",
  "chest_delay_q[88]$_DFF_P_",
  "chest_delay_q[89]$_DFF_P_",
  "chest_delay_q[8]$_DFF_P_",
  "chest_delay_q[90]$_DFF_P_",
  "chest_delay_q[91]$_DFF_P_",
  "chest_delay_q[92]$_DFF_P_",
  "chest_delay_q[93]$_DFF_P_",
  "chest_delay_q[94]$_DFF_P_",
  "chest_delay_q[95]$_DFF_P_",
  "chest_delay_q[96]$_DFF_P_",
  "chest_delay_q[97]$_DFF_P_",
  "chest_delay_q[98]$_DFF_P_",
  "chest_delay_q[99]$_DFF_P_",
  "chest_delay_q[9]$_DFF_P_",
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
  "u_sequencer.write_beat_q[0]$_SDFF_PP0_",
  "u_sequencer.write_beat_q[1]$_SDFF_PP0_",
  "u_sequencer.write_beat_q[2]$_SDFF_PP0_",
  "u_sequencer.write_restart_q[0]$_DFF_P_",
  "u_sequencer.write_restart_q[1]$_DFF_P_",
  "u_sequencer.write_restart_q[2]$_DFF_P_",
  "u_sequencer.write_second_q[0]$_DFF_P_",
  "u_sequencer.write_second_q[1]$_DFF_P_",
  "u_sequencer.write_second_q[2]$_DFF_P_",
  "u_sequencer.write_start_q[0]$_SDFF_PP0_",
  "u_sequencer.write_start_q[1]$_SDFF_PP0_",
  "u_sequencer.write_start_q[2]$_SDFF_PP0_",
  "eco_function_clk_0",
  "eco_function_clk_1",
  "eco_function_clk_2",
  "eco_function_clk_3",
  "eco_function_clk_4",
  "eco_function_clk_5",
  "eco_function_clk_6",
  "eco_function_clk_7",
  "eco_function_clk_8",
  "eco_function_clk_9",
  "eco_function_clk_10",
  "u_sequencer._3910_",
  "u_sequencer._3912_",
  "u_sequencer._3911_",
  "u_sequencer._3041_",
  "u_sequencer._3040_",
  "u_sequencer._3039_",
  "u_sequencer._3043_",
  "u_sequencer._3922_",
  "u_sequencer._3921_",
  "u_sequencer._3920_",
  "u_sequencer._3919_",
  "u_sequencer._3918_",
  "place10232",
  "u_sequencer._3883_",
  "u_sequencer._3882_",
  "u_sequencer._3881_",
  "u_sequencer._3880_",
  "u_sequencer._3879_",
  "u_sequencer.hold13923",
  "u_sequencer._3917_",
  "u_sequencer._3074_",
  "u_sequencer._3073_",
  "u_sequencer._3072_",
  "u_sequencer._3071_",
  "u_sequencer._3070_",
  "u_sequencer._3069_",
  "u_sequencer._3068_",
  "u_sequencer._3079_",
  "u_sequencer._3078_",
  "u_sequencer._3077_",
  "u_sequencer._2949_",
  "u_sequencer._2948_",
  "u_sequencer._2947_",
  "u_sequencer.hold14115",
  "u_sequencer._2946_",
  "u_sequencer._3084_",
  "u_sequencer._3083_",
  "u_sequencer._3076_",
  "u_sequencer._3075_",
  "u_sequencer._3082_",
  "u_sequencer._3081_",
  "u_sequencer._3087_",
  "u_sequencer._3086_",
  "u_sequencer._3085_",
  "u_sequencer._3089_",
  "u_sequencer._3088_",
  "u_sequencer._4015_",
  "u_sequencer._4014_",
  "u_sequencer._4013_",
  "u_sequencer._4011_",
  "u_sequencer._3364_",
  "u_sequencer._3363_",
  "u_sequencer._3371_",
  "u_sequencer._3370_",
  "u_sequencer._3369_",
  "u_sequencer._3366_",
  "u_sequencer._3376_",
  "u_sequencer._3375_",
  "u_sequencer._3037_",
  "u_sequencer._3374_",
  "u_sequencer._3373_",
  "u_sequencer._3372_",
  "u_sequencer._3380_",
  "u_sequencer._3379_",
  "u_sequencer._3377_",
  "u_sequencer._3365_",
  "u_sequencer._3038_",
  "u_regs._3091_",
  "u_regs._3090_",
  "u_regs._3089_",
  "u_regs._3088_",
  "u_regs._3087_",
  "u_regs._3086_",
  "u_regs._3085_",
  "u_regs._3084_",
  "u_regs._3083_",
  "u_regs._3082_",
  "u_regs._3080_",
  "u_regs._3079_",
  "u_regs._3078_",
  "u_regs._3077_",
  "u_regs._3111_",
  "u_regs._3110_",
  "u_regs._3109_",
  "u_regs._3108_",
  "u_regs._3107_",
  "u_regs._3106_",
  "u_regs._3105_",
  "u_regs._3104_",
  "u_regs._3103_",
  "u_regs._3101_",
  "u_regs._3100_",
  "u_regs._3099_",
  "u_regs._3098_",
  "u_regs._3097_",
  "u_regs._3096_",
  "u_regs._3095_",
  "u_regs._3094_",
  "u_regs._3131_",
  "u_regs._3130_",
  "u_regs._3112_",
  "u_regs._3129_",
  "u_regs._3128_",
  "u_regs._3127_",
  "u_regs._3081_",
  "u_regs._3126_",
  "u_regs._3124_",
  "u_regs._3123_",
  "u_regs._3122_",
  "u_regs._3121_",
  "u_regs._3120_",
  "u_regs._3117_",
  "u_regs._3116_",
  "u_regs._3115_",
  "u_regs._3114_",
  "u_regs._3113_",
  "u_regs._3150_",
  "u_regs._3149_",
  "u_regs._3148_",
  "u_regs._3147_",
  "u_regs._3146_",
  "u_regs._3145_",
  "u_regs._3144_",
  "u_regs._3143_",
  "u_regs._3142_",
  "u_regs._3141_",
  "u_regs._3140_",
  "u_regs._3139_",
  "u_regs._3138_",
  "u_regs._3137_",
  "u_regs._3135_",
  "u_regs._3134_",
  "u_regs._3133_",
  "u_regs._3132_",
  "u_chest_buffer.hold14051",
  "u_chest_buffer._08_",
  "u_chest_buffer.place13193",
  "u_chest_buffer.place13192",
  "u_chest_buffer.place13191",
  "u_chest_buffer.place13190",
  "u_chest_buffer.place13189",
  "u_chest_buffer.place13188",
  "u_chest_buffer.place13184",
  "u_chest_buffer.place13230",
  "u_chest_buffer.place13229",
  "u_chest_buffer.place13228",
  "u_chest_buffer.place13227",
  "u_chest_buffer.place13226",
  "u_chest_buffer.place13225",
  "u_chest_buffer.place13224",
  "u_chest_buffer.place13187",
  "u_chest_buffer.place13223",
  "u_chest_buffer.place13222",
  "u_chest_buffer.place13221",
  "u_chest_buffer.place13220",
  "u_chest_buffer.place13219",
  "u_chest_buffer.place13218",
  "u_chest_buffer.place13217",
  "u_chest_buffer.place13216",
  "u_chest_buffer.place13215",
  "u_chest_buffer.place13214",
  "u_chest_buffer.place13186",
  "u_chest_buffer.place13213",
  "u_chest_buffer.place13212",
  "u_chest_buffer.place13211",
  "u_chest_buffer.place13210",
  "u_chest_buffer.place13209",
  "u_chest_buffer.place13208",
  "u_chest_buffer.place13207",
  "u_chest_buffer.place13206",
  "u_chest_buffer.place13205",
  "u_chest_buffer.place13204",
  "u_chest_buffer.place13185",
  "u_chest_buffer.place13203",
  "u_chest_buffer.place13202",
  "u_chest_buffer.place13201",
  "u_chest_buffer.place13200",
  "u_chest_buffer.place13199",
  "u_chest_buffer.place13198",
  "u_chest_buffer.place13197",
  "u_chest_buffer.place13196",
  "u_chest_buffer.place13195",
  "u_chest_buffer.place13194",
  "u_chest_buffer.place13258",
  "u_sequencer._2959_",
  "u_sequencer._2958_",
  "u_sequencer._2956_",
  "u_sequencer._2955_",
  "u_sequencer._2954_",
  "u_sequencer._2952_",
  "u_sequencer._2950_",
  "u_sequencer._2945_",
  "u_sequencer._2944_",
  "u_sequencer._2942_",
  "u_sequencer.hold14598",
  "u_chest_buffer.place10315",
  "u_sequencer._2903_",
  "u_sequencer._2902_",
  "u_sequencer._2901_",
  "u_sequencer._2900_",
  "u_sequencer._2896_",
  "u_sequencer.hold13888",
  "u_chest_buffer.place10702",
  "u_sequencer._2960_",
  "u_sequencer.hold13955",
  "u_chest_buffer.place10701",
  "u_sequencer._2962_",
  "u_sequencer.hold14163",
  "u_chest_buffer._07_",
  "u_sequencer._3902_",
  "u_sequencer._3067_",
  "u_chest_buffer._06_",
]
reason = "the new flip-flops of both changes are new sinks of existing clock leaves or of copies of their buffers, and the gates of the old cones that drive nothing after the edit are removed"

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
