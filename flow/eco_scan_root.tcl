# ============================================================================
# eco_scan_root.tcl : the scan_en tree's root moves to its loads
# ============================================================================

# flow/edits.tcl builds the scan_en tree with its root next to the port. In
# run full_pass_2, that root drove the tree's 8 upper buffers across the
# whole core from the south edge, and their inputs saw 0.42 to 0.66 ns of
# slew at SS against the 0.32 ns limit (signoff electrical, 8 pins at every
# corner). The ECO moves the root to its loads' centroid and puts a new port
# buffer next to the port to drive it, so that the long wire carries one
# input pin. Sourced by flow/eco.tcl after flow/edits.tcl; with apply 0 it
# returns 1 if the move is needed. Once it is done, scan_en drives only the
# port buffer, whose net has one load, and nothing more is needed.

proc saker_scan_enable_root {{apply 1}} {
  set block $::block
  set scan_enable [$block findNet scan_en]
  if { $scan_enable == "NULL" } {
    utl::error FLW 150 "eco: no net scan_en"
  }
  set loads [$scan_enable getITerms]
  if { [llength $loads] != 1 } {
    return 0
  }
  set root [[lindex $loads 0] getInst]
  set output [$root findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return 0
  }
  set tree_net [$output getNet]
  set pins {}
  foreach iterm [$tree_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] < 2 } {
    return 0
  }
  lassign [center $output] root_x root_y
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [center $iterm] x y
    set farthest [expr {max($farthest, abs($x - $root_x) + abs($y - $root_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set reach 0
  foreach iterm $pins {
    lassign [center $iterm] px py
    set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
  }
  if { $farthest <= 64 * $::micron || $reach > 0.9 * $farthest } {
    return 0
  }
  if { !$apply } {
    return 1
  }

  # The port buffer takes the root's place by the port
  set buffer [add_buffer [[$root getMaster] getName] scan_en_port_buffer $root_x $root_y]
  set net [add_net scan_en_port_buffer_net]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $net
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  lappend ::touched_nets $scan_enable $tree_net

  set width [[$root getMaster] getWidth]
  $root setLocation [expr {$x - $width / 2}] $y
  $root setPlacementStatus PLACED
  lappend ::new_insts $root
  utl::info FLW 151 "eco: scan_en root [$root getName] moved to its [llength $pins] loads, farthest [expr {$farthest / $::micron}] um before and [expr {$reach / $::micron}] um after"
  return 1
}
