# ============================================================================
# scan_enable_slew.tcl : estimated slew on the scan_en tree
# ============================================================================
# Run in the flow environment (make run). SAKER_ODB names the database.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SAKER_ODB)
read_sdc $::env(SAKER_SDC)

# Both modes hold scan_en by case analysis, which leaves the tree without
# transitions, so the case is lifted for this report alone.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set limit 320.0
set worst 0.0
set count 0
set over {}
foreach net [get_nets -quiet {scan_en scan_en_port_buffer_net scan_en_tree_*}] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew 0.0
    foreach scene [sta::scenes] {
      sta::set_cmd_scene $scene
      foreach property {slew_max_rise slew_max_fall} {
        set slew [expr {max($slew, [get_property $pin $property])}]
      }
    }
    incr count
    set worst [expr {max($worst, $slew)}]
    if { $slew > $limit } {
      lappend over "[get_full_name $pin] [format %.1f $slew]"
    }
  }
}
if { !$count } {
  puts "scan_enable_slew: FAIL no scan_en tree pins found"
  exit 1
}
foreach line $over {
  puts "scan_enable_slew: over the limit: $line ps"
}
puts "scan_enable_slew: $count pins, worst [format %.1f $worst] ps against $limit ps, [llength $over] over"
if { [llength $over] } {
  exit 1
}
