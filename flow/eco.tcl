# ============================================================================
# eco.tcl : hold repair and fixes on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAKER_ROOT)/flow/eco_round.tcl
load_design $::eco_in 5_1_grt.sdc
source $::env(SAKER_ROOT)/flow/pre_global_route.tcl
set_propagated_clock [all_clocks]

# The flow makes these edits before routing (flow/post_global_place.tcl and
# flow/post_cts.tcl). Here each is checked on the routed database and made
# again only where it is missing: a port without its buffer, a scan_en net
# without its tree, a clock leaf driver far from its registers.
source $::env(SAKER_ROOT)/flow/edits.tcl

# Extracted parasitics at each corner (flow/extract.tcl), for the hold
# repair below
source $::env(SAKER_ROOT)/flow/hold_repair.tcl
saker_clear_parasitics
set hold_margin [expr {[info exists ::env(SAKER_ECO_HOLD_MARGIN)] ? $::env(SAKER_ECO_HOLD_MARGIN) : ""}]
set hold_short 0
if { $hold_margin ne "" } {
  set worst [saker_read_spef $::env(RESULTS_DIR)/$::eco_stem.spef]
  set hold_short [expr {$worst < $hold_margin}]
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
  set hold_repair [saker_repair_hold $hold_margin $::env(SAKER_ECO_SETUP_MARGIN) $::eco_prefix \
    $::env(RESULTS_DIR)/$::eco_stem.spef]
}
utl::info FLW 124 "eco: $port_count port buffers, $tree_buffers scan_en buffers, $moved clock drivers moved, $hold_cells hold cells listed, $hold_repair cells from hold repair"
if { !$need } {
  utl::info FLW 131 "eco: nothing to edit; the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_grt.odb
  close [open $::env(RESULTS_DIR)/${::eco_stem}_cells.txt w]
} else {
  set block $::block

  # --------------------------------------------------------------------------
  # Legalization of the new and moved cells only
  # --------------------------------------------------------------------------

  saker_legalize_new

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

  set destroyed [saker_destroy_touched]
  utl::info FLW 132 "eco: $destroyed wires removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${::eco_stem}.rpt
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_grt.odb

  # The new and moved cells, for flow/eco_clear.py, which removes the wires
  # of other nets over them before the detailed route
  set channel [open $::env(RESULTS_DIR)/${::eco_stem}_cells.txt w]
  foreach inst [lsort -unique $::new_insts] {
    puts $channel [$inst getName]
  }
  close $channel
}
