# ============================================================================
# edits.tcl : netlist edits shared by the flow hooks and the ECO
# ============================================================================

# The port buffers, the scan_en tree and the clock leaf moves are made in the
# flow (after stitching and after the clock tree) and checked again by the
# ECO on the routed database, which redoes only what is missing. Each edit
# records its new or moved cells in ::new_insts and the nets whose pins
# changed in ::touched_nets.

set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::micron [$::block getDbUnitsPerMicron]
set ::core [$::block getCoreArea]
set ::touched_nets {}
set ::new_insts {}

# Instance pin by its full name, or nothing
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 $slash-1]
  set inst [$::block findInst $inst_name]
  # STA names drop the netlist's escapes of bus brackets
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst == "NULL" } {
    return ""
  }
  set iterm [$inst findITerm [string range $name $slash+1 end]]
  return [expr {$iterm == "NULL" ? "" : $iterm}]
}

proc master {name} {
  set cell [$::db findMaster $name]
  if { $cell == "NULL" } {
    utl::error FLW 120 "edit: no master $name"
  }
  return $cell
}

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

# A new buffer at a point, clamped into the core; the legalizer moves it to
# a free site later
proc add_buffer {cell name x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [clamp [expr {int($x - $width / 2)}] [$::core xMin] [expr {[$::core xMax] - $width}]]
  set y [clamp [expr {int($y - $height / 2)}] [$::core yMin] [expr {[$::core yMax] - $height}]]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched_nets $net
  return $net
}

proc center {iterm} {
  set xy [$iterm getAvgXY]
  if { [lindex $xy 0] } {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Stitching reconnects the scan ports after buffer_ports. Every switching
# port gets a buffer: an input whose net reaches anything but a buffer, and
# an output driven by anything but a buffer or a tie cell. After the tree,
# hold repair puts HB delay cells between a port and its buffer, so those
# count as buffers too. scan_en gets its
# own tree. The buffers are not marked do-not-touch: repair_design then
# stops (RSZ-3006) where it buffers a flop's net that also feeds a scan-out
# port buffer. The ECO adds any that repair removes. Returns the number of
# buffers added, or with apply 0 the number
# that would be.
proc saker_port_buffers {{apply 1}} {
  set block $::block
  set port_count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name eq "scan_en" } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set label port_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]

    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set needed 0
    if { $input } {
      set loads [$net getITerms]
      foreach iterm $loads {
        if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
          set needed 1
        }
      }
    } else {
      set needed 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [regexp {^(BUF|HB|TIE)} [[[$iterm getInst] getMaster] getName]] } {
          set needed 0
        }
      }
      if { ![llength [$net getITerms]] } {
        set needed 0
      }
    }
    if { !$needed } {
      continue
    }
    if { !$apply } {
      incr port_count
      continue
    }
    set buffer [add_buffer [expr {$input ? "BUFx2_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}] $label $x $y]
    set other [add_net ${label}_net]
    if { $input } {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $other
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $other
    } else {
      $bterm disconnect
      $bterm connect $other
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $other
    }
    lappend ::touched_nets $net
    incr port_count
    utl::info FLW 121 "edit: port buffer on $name"
  }
  return $port_count
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, so the flow's repair never sees
# its 12,424 loads. The tree splits the loads by recursive bisection into
# groups of at most 32 scan-enable pins, then the buffers into groups of 12,
# up to one port buffer. scan_en is never timed, only held to the slew and
# capacitance limits.
proc bisect {items limit} {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# The tree is built only where scan_en itself reaches more than one pin,
# so that a net that already has its tree is left alone. Returns the number
# of buffers added, or with apply 0 whether a tree is missing.
proc saker_scan_enable_tree {{apply 1}} {
  set block $::block
  set scan_enable [$block findNet scan_en]
  if { $scan_enable == "NULL" } {
    utl::error FLW 142 "edit: no net scan_en"
  }
  if { [llength [$scan_enable getITerms]] <= 1 } {
    utl::info FLW 143 "edit: scan_en already has its tree"
    return 0
  }
  if { !$apply } {
    return 1
  }
  set items {}
  foreach iterm [$scan_enable getITerms] {
    lappend items [concat [center $iterm] [list $iterm]]
  }
  lappend ::touched_nets $scan_enable

  set level 0
  set limit 32
  set cell BUFx4f_ASAP7_75t_L
  set tree_buffers 0
  set tree_nets {}
  while { [llength $items] > 1 } {
    set groups [bisect $items $limit]
    set next {}
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set name scan_en_tree_${level}_$index
      set buffer [add_buffer $cell $name $x $y]
      set net [add_net ${name}_net]
      lappend tree_nets $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $scan_enable
      lappend next [list $x $y $input]
      incr index
      incr tree_buffers
    }
    utl::info FLW 122 "edit: scan_en level $level, [llength $groups] buffers of $cell"
    set items $next
    incr level
    set limit 12
    set cell BUFx12f_ASAP7_75t_L
  }

  # The root stays at its loads' centroid, behind a port buffer by the port.
  # Placed at the port on the south edge, it drove its 8 loads across the
  # core, and their inputs saw up to 0.66 ns of slew at SS (run full_pass_2).
  set root_input [lindex $items 0 2]
  set box [[lindex [$scan_enable getBTerms] 0] getBBox]
  set port_buffer [add_buffer BUFx12f_ASAP7_75t_L scan_en_port_buffer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root_net [add_net scan_en_port_buffer_net]
  $root_input disconnect
  $root_input connect $root_net
  [$port_buffer findITerm A] connect $scan_enable
  [$port_buffer findITerm Y] connect $root_net
  incr tree_buffers

  # Longest wire from each level's drivers, for the placement log
  set reach [dict create]
  foreach tree_net [concat $tree_nets [list $root_net]] {
    foreach iterm [$tree_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    lassign [center $driver] driver_x driver_y
    set level [regsub {_[0-9]+$} [[$driver getInst] getName] {}]
    set farthest 0
    foreach iterm [$tree_net getITerms] {
      lassign [center $iterm] x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if { ![dict exists $reach $level] || $farthest > [dict get $reach $level] } {
      dict set reach $level $farthest
    }
  }
  dict for {level farthest} $reach {
    utl::info FLW 123 "edit: $level drivers reach [format %.1f [expr {double($farthest) / $::micron}]] um at most"
  }
  return $tree_buffers
}

# ----------------------------------------------------------------------------
# Clock leaf drivers
# ----------------------------------------------------------------------------

# The tree builder can leave a leaf driver far from its registers: in run
# full_pass_1, clock-pin slew at TT reached 65.7 ps (limit 60) behind a
# driver 85.7 um from its farthest register. A driver more than 64 um from
# its farthest register, with four registers or more, moves to the
# registers' centroid together with the dummy loads on its net, so that the
# long wire lies before the buffer, where it carries one input pin. A
# driver whose registers' centroid would bring it less than a tenth nearer to
# the farthest one stays, so that a second pass moves nothing. Returns
# the number of drivers moved, or with apply 0 the number that would be.
proc saker_clock_leaves {{apply 1}} {
  set block $::block
  set micron $::micron
  set moved {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$inst getMaster] isSequential] } {
        lappend registers $iterm
      } elseif { [string match clkload* [$inst getName]] } {
        lappend dummies $inst
      }
    }
    if { $driver eq "" || [llength $registers] < 4 || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [center $driver] driver_x driver_y
    set farthest 0
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [center $iterm] x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set reach 0
    foreach iterm $registers {
      lassign [center $iterm] rx ry
      set reach [expr {max($reach, abs($rx - $x) + abs($ry - $y))}]
    }
    if { $farthest <= 64 * $micron || $reach > 0.9 * $farthest } {
      continue
    }
    if { !$apply } {
      lappend moved [$net getName]
      continue
    }
    foreach inst [concat [list [$driver getInst]] $dummies] {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x - $width / 2}] $y
      $inst setPlacementStatus PLACED
      lappend ::new_insts $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          lappend ::touched_nets [$iterm getNet]
        }
      }
    }
    lappend moved [$net getName]
    utl::info FLW 123 "edit: clock driver of [$net getName] moved, farthest register [expr {$farthest / $micron}] um"
  }
  return [llength $moved]
}

# ----------------------------------------------------------------------------
# Hold cells named by a list
# ----------------------------------------------------------------------------

# The ECO's own edit: an HB1xp67 delay cell (LVT, 11 to 20 ps at FF and
# 17 to 40 ps at SS for small loads) in front of each register data pin
# that the file in SAKER_ECO_HOLD names, one pin a line ('#' starts a
# comment), for example the endpoints whose sign-off hold slack is below a
# margin (scripts/eco_hold_list.py writes such a file). A pin that already
# sits behind a delay cell named eco_hold_* is left as it is, so a second
# pass adds nothing. An unknown or unconnected pin stops the edit. Returns the
# number of cells added, or with apply 0 the number that would be.
proc saker_hold_pins {} {
  if { ![info exists ::env(SAKER_ECO_HOLD)] || $::env(SAKER_ECO_HOLD) eq "" } {
    return {}
  }
  set channel [open $::env(SAKER_ECO_HOLD)]
  set pins {}
  foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if { $line ne "" } {
      lappend pins $line
    }
  }
  close $channel
  if { ![llength $pins] } {
    utl::error FLW 152 "edit: $::env(SAKER_ECO_HOLD) names no pin"
  }
  return $pins
}

proc saker_hold_cells {{apply 1}} {
  set count 0
  foreach name [saker_hold_pins] {
    set iterm [pin_iterm $name]
    if { $iterm eq "" || [$iterm getNet] == "NULL" } {
      utl::error FLW 153 "edit: no connected pin $name"
    }
    set net [$iterm getNet]
    set behind 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [string match eco_hold_* [[$other getInst] getName]] } {
        set behind 1
      }
    }
    if { $behind } {
      continue
    }
    incr count
    if { !$apply } {
      continue
    }
    set label eco_hold_[regsub -all {[^A-Za-z0-9]+} $name _]
    lassign [center $iterm] x y
    set cell [add_buffer HB1xp67_ASAP7_75t_L $label $x $y]
    set other [add_net ${label}_net]
    $iterm disconnect
    $iterm connect $other
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $other
    lappend ::touched_nets $net
    utl::info FLW 154 "edit: hold cell in front of $name"
  }
  return $count
}

# Whether any of the edits above has something to do
proc saker_needs_edit {} {
  set ports [saker_port_buffers 0]
  set tree [saker_scan_enable_tree 0]
  set leaves [saker_clock_leaves 0]
  set holds [saker_hold_cells 0]
  utl::info FLW 146 "edit: $ports ports without a buffer, scan_en tree missing: [expr {$tree ? "yes" : "no"}], $leaves clock leaf drivers far from their registers, $holds hold cells named"
  return [expr {$ports + $tree + $leaves + $holds > 0}]
}
