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

# Extracted parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set hold_margin $::env(SAKER_ECO_HOLD_MARGIN)
set hold_short [expr {[sta::worst_slack -min] < $hold_margin}]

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
