# ============================================================================
# eco.tcl : electrical and clock-slew fixes on the routed database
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

set port_count 0
set tree_buffers 0
set moved 0
set hold_cells 0
set need [saker_needs_edit]
if { $need } {
  remove_fillers
  global_route -start_incremental
  set port_count [saker_port_buffers]
  set tree_buffers [saker_scan_enable_tree]
  set moved [saker_clock_leaves]
  set hold_cells [saker_hold_cells]
}
utl::info FLW 124 "eco: $port_count port buffers, $tree_buffers scan_en buffers, $moved clock drivers moved, $hold_cells hold cells"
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
