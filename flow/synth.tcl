# ============================================================================
# synth.tcl : Yosys synthesis of saker_irc, unit hierarchy kept
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top     $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_checkpoint $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Register arrays are mapped word by word and every flop is kept until it is
# mapped, so that the netlist holds each RTL register under its own name:
# full pass 1's rtl check found 321 RTL bits merged with equal registers,
# 102 bits of arrays widened into fewer words, a register folded into a
# memory read port and a renumbered array column. wreduce runs first, so
# that array addresses are cut to the array's size, as the rtl check reads
# them.
yosys proc
wreduce
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*} {t:$*dlatch*}

# ----------------------------------------------------------------------------
# Library arguments
# ----------------------------------------------------------------------------

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}

# SLVT is kept out of mapping, so that the netlist starts in LVT and only the
# repair steps use SLVT, where the slack asks for it.
set dont_use_args {}
foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL] {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Coarse synthesis with the unit hierarchy
# ----------------------------------------------------------------------------

# Every module keeps its own level, so that cell names carry the unit and the
# floorplan, slice and scan scripts can find them.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $results/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $results/mem.json

synth -top $top -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge
setattr -unset keep {t:$_*DFF*} {t:$_*DLATCH*}
opt_clean -purge

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# DFFHQx4 is barred, so every flop maps to DFFHQN with its own inverter. The
# scan swap later replaces DFFHQN by SDFH, which has the same QN polarity.
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v
exec cp $::env(SDC_FILE) $results/1_synth.sdc
