# ============================================================================
# eco.tcl : hold repair and fixes on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(SAKER_ROOT)/flow/pre_global_route.tcl
set_propagated_clock [all_clocks]

# The flow makes these edits before routing (flow/post_global_place.tcl and
# flow/post_cts.tcl). Here each is checked on the routed database and made
# again only where it is missing: a port without its buffer, a scan_en net
# without its tree, a clock leaf driver far from its registers.
source $::env(SAKER_ROOT)/flow/edits.tcl

# Extracted parasitics at each corner, for the hold repair below
set hold_margin [expr {[info exists ::env(SAKER_ECO_HOLD_MARGIN)] ? $::env(SAKER_ECO_HOLD_MARGIN) : ""}]
set hold_short 0
if { $hold_margin ne "" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  set hold_short [expr {[sta::worst_slack -min] < $hold_margin}]
}

set port_count 0
set tree_buffers 0
set moved 0
set hold_cells 0
set hold_repair 0
set need [expr {[saker_needs_edit] || $hold_short}]
if { $need } {
  remove_fillers
  global_route -start_incremental
  set port_count [saker_port_buffers]
  set tree_buffers [saker_scan_enable_tree]
  set moved [saker_clock_leaves]
  set hold_cells [saker_hold_cells]
}

# Hold repair
if { $hold_short } {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(SAKER_ECO_SETUP_MARGIN) -verbose

  # repair_timing leaves some endpoints under the margin (RSZ-0064), input
  # port paths among them. Each gets an HB1 delay cell in front of its pin,
  # one more a round, unless its setup slack could not absorb the cell's
  # 17 to 40 ps at SS.
  set setup_floor [expr {$::env(SAKER_ECO_SETUP_MARGIN) + 40}]
  for {set round 1} {$round <= 4} {incr round} {
    # A pin's setup slack query ends the paths' lifetime, so the endpoints
    # are read first.
    set short {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend short [list [get_property $path endpoint] [get_property $path slack]]
    }
    set pins {}
    foreach end $short {
      lassign $end pin slack
      set name [get_full_name $pin]
      if { [$pin is_top_level_port] } {
        utl::warn FLW 156 "eco: hold at output $name left at [format %.1f $slack] ps"
        continue
      }
      if { [get_property $pin slack_max] < $setup_floor } {
        utl::warn FLW 157 "eco: hold at $name left at [format %.1f $slack] ps for its setup slack"
        continue
      }
      lappend pins $pin
    }
    utl::info FLW 158 "eco: round $round, [llength $pins] endpoints under $hold_margin ps take a delay cell"
    if { ![llength $pins] } {
      break
    }
    foreach pin $pins {
      lassign [center [pin_iterm [get_full_name $pin]]] x y
      set label eco_hold_${round}_
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
        -buffer_name $label -net_name ${label}net
    }
  }

  # Repair's new and resized cells, and every net on their pins
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    incr hold_repair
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
}
utl::info FLW 124 "eco: $port_count port buffers, $tree_buffers scan_en buffers, $moved clock drivers moved, $hold_cells hold cells listed, $hold_repair cells from hold repair"
if { !$need } {
  utl::info FLW 131 "eco: nothing to edit; the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  close [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
} else {
  set block $::block

  # --------------------------------------------------------------------------
  # Legalization of the new and moved cells only
  # --------------------------------------------------------------------------

  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $::new_insts } {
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

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

  set destroyed 0
  foreach net [lsort -unique $::touched_nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 132 "eco: $destroyed wires removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

  # The new and moved cells, for flow/eco_clear.py, which removes the wires
  # of other nets over them before the detailed route
  set channel [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
  foreach inst [lsort -unique $::new_insts] {
    puts $channel [$inst getName]
  }
  close $channel
}
