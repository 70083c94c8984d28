# ============================================================================
# check_lef.tcl : abstract read back and routed in a larger die
# ============================================================================
# Run by make views-check in the flow environment. Reads the views of
# VIEWS_CHECK_DIR and writes into its check folder.

set views $::env(VIEWS_CHECK_DIR)
set out   $views/check

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_lef: FAIL $message"
}
proc stop_on_failures {} {
  if { $::failures } {
    puts "check_lef: $::failures failures"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $views/saker_irc.lef

set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster saker_irc]
if { $master == "NULL" } {
  puts "check_lef: FAIL the LEF holds no macro saker_irc"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline and class
# ----------------------------------------------------------------------------

lassign $::env(VIEWS_DIE) die_width die_height
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "check_lef: macro saker_irc, class [$master getType], $width x $height um"
if { [$master getType] != "BLOCK" } {
  fail "class [$master getType], not BLOCK"
}
if { abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005 } {
  fail "size $width x $height um, not the die of $die_width x $die_height um"
}

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

# The module header of the netlist view declares every port, so that the
# top below is built from it.
set netlist [open $views/saker_irc.v]
set ports {}
set declarations {}
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name] } {
    lappend declarations [string trim $line]
    if { $msb == "" } {
      dict set ports $name [string toupper $direction]
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  } elseif { [regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])} $line] && [llength $declarations] } {
    break
  }
}
close $netlist

set signal_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    dict set signal_pins [$mterm getName] [$mterm getIoType]
  }
}
puts "check_lef: [dict size $signal_pins] signal pins, [dict size $ports] ports in the netlist"
dict for {name direction} $ports {
  if { ![dict exists $signal_pins $name] } {
    fail "port $name has no pin"
  } elseif { [dict get $signal_pins $name] != $direction } {
    fail "pin $name is [dict get $signal_pins $name], the port is $direction"
  }
}
dict for {name direction} $signal_pins {
  if { ![dict exists $ports $name] } {
    fail "pin $name is no port of the netlist"
  }
}

# ----------------------------------------------------------------------------
# Pin shapes and obstructions
# ----------------------------------------------------------------------------

set edges {west 0 south 0 east 0 north 0}
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if { ![llength $boxes] } {
    fail "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if { $supply } {
      if { $layer != "M9" } {
        fail "supply pin $name has a shape on $layer"
      }
      continue
    }
    dict incr layers $layer
    set edge ""
    if { [$box xMin] == 0 } {
      set edge west
    } elseif { [$box xMax] == [$master getWidth] } {
      set edge east
    } elseif { [$box yMin] == 0 } {
      set edge south
    } elseif { [$box yMax] == [$master getHeight] } {
      set edge north
    }
    set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    if { $edge == "" } {
      fail "pin $name on $layer does not reach the edge"
    } elseif { [[$box getTechLayer] getDirection] != $across } {
      fail "pin $name on the $edge edge is on $layer, which does not run across it"
    } else {
      dict incr edges $edge
    }
  }
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if { $mterm == "NULL" } {
    fail "no supply pin $supply"
  } else {
    set count [llength [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    puts "check_lef: $supply [$mterm getSigType], $count straps on M9"
  }
}
puts "check_lef: signal pin shapes by layer: $layers"
puts "check_lef: signal pin shapes by edge: $edges"

set covered {}
foreach box [$master getObstructions] {
  dict set covered [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if { ![dict exists $covered $layer] } {
    fail "no obstruction on $layer"
  }
}
puts "check_lef: obstructions on [lsort [dict keys $covered]]"

# The top below needs every pin.
stop_on_failures

# ----------------------------------------------------------------------------
# Top with the block as a macro
# ----------------------------------------------------------------------------

set names [lmap line $declarations {string trimright [lindex $line end] {;}}]
set top [open $out/saker_irc_top.v w]
puts $top "module saker_irc_top ([join $names {, }]);"
foreach line $declarations {
  puts $top "  $line"
}
puts $top "  saker_irc u_irc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $out/saker_irc_top.v
link_design saker_irc_top

initialize_floorplan -die_area {0 0 400 250} -core_area {10 10 390 240} -site asap7sc7p5t
source $::env(MAKE_TRACKS)

# The macro goes on a grid common to the rows and the M4, M5 and M9 tracks,
# so that its pins stay on the tracks of the top.
proc gcd {a b} {
  while { $b } {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
set step  1
foreach pitch [list [$site getWidth] [$site getHeight] [[$tech findLayer M4] getPitch] \
                 [[$tech findLayer M5] getPitch] [[$tech findLayer M9] getPitch]] {
  set step [expr {$step * $pitch / [gcd $step $pitch]}]
}

set die  [$block getDieArea]
set inst [$block findInst u_irc]
set x [expr {(([$die dx] - [$master getWidth]) / 2) / $step * $step}]
set y [expr {(([$die dy] - [$master getHeight]) / 2) / $step * $step}]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts [format "check_lef: u_irc placed at (%.3f, %.3f) um in a die of %.2f x %.2f um, grid %.3f um" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {$step / double($dbu)}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 0.048

# ----------------------------------------------------------------------------
# Placement legality
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set box  [$inst getBBox]
if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
     || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
  fail "u_irc lies outside the core"
}
if { [catch {check_placement -verbose} message] } {
  fail "check_placement: $message"
}

# Every signal pin on a track of its layer
set off_track 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set grid  [$block findTrackGrid $layer]
  set box   [$iterm getBBox]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  if { [lsearch -exact -integer -sorted $tracks $center] < 0 } {
    incr off_track
    if { $off_track <= 5 } {
      fail "pin [$mterm getName] off the [$layer getName] tracks"
    }
  }
}
puts "check_lef: $off_track pins off their tracks"

# ----------------------------------------------------------------------------
# Routes from the top's ports to every pin
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 0

set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL" } {
    incr unrouted
    if { $unrouted <= 5 } {
      fail "net [$net getName] has no route"
    }
  }
}
set markers 0
if { [file exists $out/route_drc.rpt] } {
  set report [open $out/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "check_lef: [llength [$block getNets]] nets, $unrouted without a route, $markers routing violations"
if { $markers } {
  fail "$markers routing violations"
}
write_db $out/saker_irc_top.odb

stop_on_failures
puts "check_lef: passed"
