# ============================================================================
# hold_repair.tcl : hold repair on the extracted routed layout
# ============================================================================
# Procedures of flow/eco.tcl and flow/eco_route.tcl, sourced after
# flow/edits.tcl, whose ::new_insts and ::touched_nets they extend.
#
# Run hold_spread (section 4) showed that a session which reads the SPEF of
# OpenROAD's own extraction with read_spef -corner for each corner gives
# sign-off's hold slack on every endpoint, so the repair needs a margin only
# for the nets that it changes itself and for those that the ECO routes
# again.

# Reads the SPEF that flow/extract.tcl wrote of this database at each
# corner. Returns the worst hold slack in ps. The extraction runs in a
# session of its own, since a database written after extract_parasitics
# broke every detailed route that read it (flow/extract.tcl).
proc saker_read_spef {spef} {
  if { ![file exists $spef] } {
    utl::error FLW 171 "hold: no extracted parasitics in $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  return [sta::worst_slack -min]
}

# Removes any RC network that an earlier session's extraction left in the
# database, so that no detailed route reads one. Returns the number of nets
# cleared.
proc saker_clear_parasitics {} {
  set count 0
  foreach net [$::block getNets] {
    if { [$net getRSegCount] || [$net getCapNodeCount] } {
      $net destroyParasitics
      incr count
    }
  }
  if { $count } {
    utl::info FLW 172 "hold: extracted parasitics removed from $count nets"
  }
  return $count
}

# Repairs hold to margin ps, keeping setup_margin ps of setup, with HB delay
# cells and the flow's buffers. repair_timing leaves some endpoints under the
# margin (RSZ-0064), input port paths among them: each of those gets an HB1
# delay cell in front of its pin, one more a round for four rounds, unless
# its setup slack could not absorb the cell's 17 to 40 ps at SS. The fallback
# cells are named prefix<round>_N. New and resized cells join ::new_insts and
# every net on their pins ::touched_nets. Returns the number of those cells.
#
# Every net that repair_timing touches, even one whose change it takes back,
# loses its extracted parasitics for the placement estimate, which can read
# several ps more delay than the routed wire. In variant r12_round2b the
# path to u_tone_buffer/g_macro[2].u_macro/we_in kept its cells, but its
# first net was estimated after the repair: the session read +17.8 ps where
# the extraction gave +7.2, and sign-off read +6.7 after the route. Each
# fallback round therefore reads the extraction (spef) again first: nets
# that the repair left as they were get their extracted values back, and a
# changed net keeps the extracted part of its wire without the moved pins
# (STA-1651), so that its delay to the new pins is read low, which errs on
# the safe side for hold.
proc saker_repair_hold {margin setup_margin prefix spef} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose

  set setup_floor [expr {$setup_margin + 40}]
  for {set round 1} {$round <= 4} {incr round} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    # A pin's setup slack query ends the paths' lifetime, so the endpoints
    # are read first.
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend short [list [get_property $path endpoint] [get_property $path slack]]
    }
    set pins {}
    foreach end $short {
      lassign $end pin slack
      set name [get_full_name $pin]
      if { [$pin is_top_level_port] } {
        utl::warn FLW 156 "hold: hold at output $name left at [format %.1f $slack] ps"
        continue
      }
      if { [get_property $pin slack_max] < $setup_floor } {
        utl::warn FLW 157 "hold: hold at $name left at [format %.1f $slack] ps for its setup slack"
        continue
      }
      lappend pins $pin
    }
    utl::info FLW 158 "hold: round $round, [llength $pins] endpoints under $margin ps take a delay cell"
    if { ![llength $pins] } {
      break
    }
    foreach pin $pins {
      lassign [center [pin_iterm [get_full_name $pin]]] x y
      set label ${prefix}${round}_
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
        -buffer_name $label -net_name ${label}net
    }
  }

  # Repair's new and resized cells, and every net on their pins
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    incr count
    lappend ::new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend ::touched_nets $net
      }
    }
  }

  # Changed nets lose their extracted values, so this is an estimate.
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  return $count
}

# Legalizes the cells of ::new_insts alone: every other placed cell is
# locked around the detailed placement and placed again after it.
proc saker_legalize_new {} {
  set new [dict create]
  foreach inst $::new_insts {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Removes the wires of every net in ::touched_nets. Returns their number.
proc saker_destroy_touched {} {
  set destroyed 0
  foreach net [lsort -unique $::touched_nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
