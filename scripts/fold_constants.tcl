# ============================================================================
# fold_constants.tcl : inverters and buffers of constants become tie cells
# ============================================================================

# Synthesis keeps each unit's level, so a constant that a parent ties to a
# child's input stays behind the child's inverters and buffers. In full pass
# 1, u_weights/u_reciprocal/u_step/_0157_ was an INVx1 fed by a tie cell,
# driving 144 pins at 1.07 ns of slew: constant nets are never repaired, so
# nothing sized it. Each inverter or buffer whose input is a tie cell's net
# is removed and its output net driven by a tie cell of the right level,
# until none is left; the tie fan-out repair then gives every load its own
# tie cell. Sourced from flow/post_floorplan.tcl.

proc saker_tie_level {inst} {
  set name [[$inst getMaster] getName]
  if { [string match TIEHI* $name] } { return 1 }
  if { [string match TIELO* $name] } { return 0 }
  return ""
}

proc saker_fold_constants {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_cell(1) [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
  set tie_pin(1) [lindex $::env(TIEHI_CELL_AND_PORT) 1]
  set tie_cell(0) [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set tie_pin(0) [lindex $::env(TIELO_CELL_AND_PORT) 1]
  if { $tie_cell(1) == "NULL" || $tie_cell(0) == "NULL" } {
    utl::error FLW 140 "fold: no tie cell in the libraries"
  }
  set folded 0
  set index 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![regexp {^(INV|BUF)} $master kind] } {
        continue
      }
      set input ""
      set output ""
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
          continue
        }
        if { [$iterm isInputSignal] } { set input $iterm } else { set output $iterm }
      }
      if { $input eq "" || $output eq "" || [$input getNet] == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set level ""
      foreach driver [[$input getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          set level [saker_tie_level [$driver getInst]]
        }
      }
      if { $level eq "" || [llength [[$output getNet] getBTerms]] } {
        continue
      }
      lappend found [list $inst $input $output [expr {$kind eq "INV" ? 1 - $level : $level}]]
    }
    if { ![llength $found] } {
      break
    }
    foreach item $found {
      lassign $item inst input output level
      set in_net [$input getNet]
      set out_net [$output getNet]
      set box [$inst getBBox]
      $input disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      set tie [odb::dbInst_create $block $tie_cell($level) "fold_tie_$index"]
      incr index
      [$tie findITerm $tie_pin($level)] connect $out_net
      # A tie cell left without loads goes with its net
      set loads 0
      foreach i [$in_net getITerms] {
        if { [$i isInputSignal] } { incr loads }
      }
      if { !$loads } {
        foreach i [$in_net getITerms] {
          set owner [$i getInst]
          $i disconnect
          if { [saker_tie_level $owner] ne "" } {
            odb::dbInst_destroy $owner
          }
        }
        odb::dbNet_destroy $in_net
      }
      incr folded
    }
  }
  utl::info FLW 141 "fold: $folded inverters and buffers of constants replaced by tie cells"
  return $folded
}

if { [saker_fold_constants] } {
  foreach pair [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set cell [lindex $pair 0]
    set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib/$cell/[lindex $pair 1]
  }
}
