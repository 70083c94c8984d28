# ============================================================================
# eco_final.tcl : setup and hold repair of the last ECO round
# ============================================================================
# The second ECO round runs this script in place of flow/eco.tcl. It makes
# the same checks and hold repair, and before the hold repair it repairs
# setup on the extracted parasitics of the round's input to
# SAKER_ECO_SETUP_MARGIN ps, the setup margin that the hold repair keeps.
# The flow's setup repair before routing works on estimated parasitics, and
# in run full_1_4 one path of the residual unit read +8.7 ps extracted
# after the first route (its NAND2x1 drove 13.8 fF at 186 ps of slew) where
# the estimate had kept 5 ps over the margin. The first round keeps
# flow/eco.tcl unchanged, so that its stage stays that of the layouts
# built before.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAKER_ROOT)/flow/eco_round.tcl
load_design $::eco_in 5_1_grt.sdc
source $::env(SAKER_ROOT)/flow/pre_global_route.tcl
set_propagated_clock [all_clocks]

# The flow's edits, checked and made again only where missing (flow/eco.tcl)
source $::env(SAKER_ROOT)/flow/edits.tcl

# Extracted parasitics at each corner (flow/extract.tcl)
source $::env(SAKER_ROOT)/flow/hold_repair.tcl
saker_clear_parasitics
set hold_margin $::env(SAKER_ECO_HOLD_MARGIN)
set setup_margin $::env(SAKER_ECO_SETUP_MARGIN)
set worst [saker_read_spef $::env(RESULTS_DIR)/$::eco_stem.spef]
set hold_short [expr {$worst < $hold_margin}]
set setup_short [expr {[sta::worst_slack -max] < $setup_margin}]

set port_count 0
set tree_buffers 0
set moved 0
set hold_cells 0
set setup_repair 0
set hold_repair 0
set need [expr {[saker_needs_edit] || $hold_short || $setup_short}]
if { $need } {
  remove_fillers
  global_route -start_incremental
  set port_count [saker_port_buffers]
  set tree_buffers [saker_scan_enable_tree]
  set moved [saker_clock_leaves]
  set hold_cells [saker_hold_cells]
}

# Setup repair: every endpoint under the margin, without gate cloning, and
# without removing buffers, so that no hold cell of the first round goes. New
# and resized cells join ::new_insts and the nets on their pins
# ::touched_nets, as those of the hold repair do.
if { $setup_short } {
  set_dont_use $::env(DONT_USE_CELLS)
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    incr setup_repair
    lappend ::new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend ::touched_nets $net
      }
    }
  }
  # The hold repair reads the extraction again for the nets left unchanged.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::eco_stem.spef
  }
  report_worst_slack -max -digits 1
  set hold_short [expr {[sta::worst_slack -min] < $hold_margin}]
}

# Hold repair
if { $hold_short } {
  set hold_repair [saker_repair_hold $hold_margin $setup_margin $::eco_prefix \
    $::env(RESULTS_DIR)/$::eco_stem.spef]
}
utl::info FLW 124 "eco: $port_count port buffers, $tree_buffers scan_en buffers, $moved clock drivers moved, $hold_cells hold cells listed, $setup_repair cells from setup repair, $hold_repair cells from hold repair"
if { !$need } {
  utl::info FLW 131 "eco: nothing to edit; the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_grt.odb
  close [open $::env(RESULTS_DIR)/${::eco_stem}_cells.txt w]
} else {
  # Legalization of the new and moved cells only, and routing (flow/eco.tcl)
  saker_legalize_new
  set destroyed [saker_destroy_touched]
  utl::info FLW 132 "eco: $destroyed wires removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${::eco_stem}.rpt
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_grt.odb

  # The new and moved cells, for flow/eco_clear.py
  set channel [open $::env(RESULTS_DIR)/${::eco_stem}_cells.txt w]
  foreach inst [lsort -unique $::new_insts] {
    puts $channel [$inst getName]
  }
  close $channel
}
