# ============================================================================
# sta_unit.tcl : register-to-register timing of the mapped unit
# ============================================================================

set build [file normalize ../../../build/irc_weights/synth]

foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
read_liberty $build/lib_rvt/SEQ_RVT_SS.lib
read_verilog $build/irc_weights_mapped.v
link_design irc_weights

# ----------------------------------------------------------------------------
# Clock and ports
# ----------------------------------------------------------------------------

# The ports of the unit face other units' flip-flops, so half a period is
# left to the wire and the other side.
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]
set_input_delay 444 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 444 -clock clk [all_outputs]
set_load 2 [all_outputs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout} -digits 0
report_wns
report_tns
