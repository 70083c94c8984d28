# ============================================================================
# synth_unit.tcl : quick ASAP7 synthesis of irc_weights alone
# ============================================================================

set root   [file normalize ../../..]
set build  $root/build/irc_weights/synth
set libs   [glob $build/lib/*.lib]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

yosys read_slang $root/rtl/irc_pkg.sv $root/rtl/irc_clock_gate.sv \
  $root/rtl/irc_weights_lane.sv $root/rtl/irc_weights_reciprocal.sv \
  $root/rtl/irc_weights_sinr.sv $root/rtl/irc_weights.sv ICGx1_ASAP7_75t_R.sv \
  --top irc_weights --blackboxed-module ICGx1_ASAP7_75t_R
yosys hierarchy -top irc_weights

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

yosys synth -top irc_weights -flatten
yosys chformal -remove
yosys tee -o $build/generic_stat.txt stat

# ----------------------------------------------------------------------------
# Mapping to the LVT cells at the slow corner
# ----------------------------------------------------------------------------

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
yosys dfflibmap -liberty $build/lib/SEQ_LVT_SS.lib
yosys abc -D 889 {*}$liberty_args
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys tee -o $build/mapped_stat.txt stat {*}$liberty_args
yosys write_verilog -noattr $build/irc_weights_mapped.v
