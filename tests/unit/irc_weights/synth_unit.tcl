# ============================================================================
# synth_unit.tcl : quick ASAP7 synthesis of irc_weights alone
# ============================================================================

set root   [file normalize ../../..]
set build  $root/build/irc_weights/synth
set libs   [glob $build/lib/*.lib]

# ABC maps for this delay target, in ps. The flow uses the clock period.
set target 889
if {[info exists ::env(ABC_TARGET)]} {
  set target $::env(ABC_TARGET)
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

yosys read_slang $root/rtl/irc_pkg.sv $root/rtl/irc_clock_gate.sv \
  $root/rtl/irc_weights_product.sv $root/rtl/irc_weights_lane.sv $root/rtl/irc_weights_reciprocal.sv \
  $root/rtl/irc_weights_sinr.sv $root/rtl/irc_weights.sv $root/tb/tb_cells.sv \
  --top irc_weights --blackboxed-module ICGx1_ASAP7_75t_R \
  --keep-hierarchy --compat=vcs --ignore-assertions
yosys hierarchy -top irc_weights

# ----------------------------------------------------------------------------
# Generic synthesis, with the adders and the kept hierarchy of the project flow
# ----------------------------------------------------------------------------

yosys synth -top irc_weights -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
yosys chformal -remove
yosys rename -wire -suffix _reg t:$*dff*
yosys tee -o $build/generic_stat.txt stat

# ----------------------------------------------------------------------------
# Mapping to the LVT cells at the slow corner
# ----------------------------------------------------------------------------

# The cells that the project flow keeps out are kept out here too.
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $pattern
}

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

yosys dfflibmap -liberty $build/lib/SEQ_LVT_SS.lib {*}$dont_use_args
yosys opt
yosys abc -script /opt/orfs/flow/scripts/abc_speed.script -D $target -constr $build/abc.constr \
  {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys tee -o $build/mapped_stat.txt stat {*}$liberty_args
yosys write_verilog -noattr $build/irc_weights_mapped.v
yosys write_verilog $build/irc_weights_attributes.v
