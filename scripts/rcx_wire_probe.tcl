# ============================================================================
# rcx_wire_probe.tcl : does extract_parasitics rewrite the routed wires?
# ============================================================================
# Run in the flow environment on a routed database that was never extracted
# (make ... run RUN_SCRIPT=scripts/rcx_wire_probe.tcl, see runs/eco_extract.rst).
# Decodes the wire of every 500th signal net, runs the flow's extraction,
# decodes the same wires again and counts the nets whose wire changed. Run
# eco_extract found 224 of 224 changed, which is why flow/extract.tcl
# extracts in a session that never writes the database. Prints
# "rcx wire probe: N of M sampled nets changed" and fails if it sampled
# no net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# The wire as a list of its decoder operations and points
proc wire_ops {net} {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return NOWIRE
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    lappend ops $op
    if { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend ops [$decoder getPoint]
    }
  }
  return $ops
}

set nets {}
set index 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    if { $index % 500 == 0 } {
      lappend nets $net
    }
    incr index
  }
}
if { ![llength $nets] } {
  utl::error FLW 173 "rcx wire probe: no routed net to sample"
}
set before {}
foreach net $nets {
  lappend before [wire_ops $net]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set changed 0
foreach net $nets old $before {
  set new [wire_ops $net]
  if { $old ne $new } {
    incr changed
    if { $changed <= 3 } {
      puts "changed [$net getName]\n  before [string range $old 0 300]\n  after  [string range $new 0 300]"
    }
  }
}
puts "rcx wire probe: $changed of [llength $nets] sampled nets changed"
