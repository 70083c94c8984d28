# ============================================================================
# clock_gates.tcl : clock gates opened for shift-mode timing in OpenSTA
# ============================================================================

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# the shift mode every register behind a clock gate would be unclocked. SE
# is held at 0 instead, with the enable left free, which keeps the gate's
# unconditional rising arc, the one the registers see.
proc open_clock_gates {} {
  set pins {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] == "SE" } {
        lappend pins $pin
      }
    }
  }
  if { [llength $pins] } {
    set_case_analysis 0 $pins
  }
  return [llength $pins]
}
