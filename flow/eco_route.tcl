# ============================================================================
# eco_route.tcl : detailed route and fill after the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAKER_ROOT)/flow/eco_round.tcl
load_design ${::eco_stem}_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(SAKER_ROOT)/flow/edits.tcl
source $::env(SAKER_ROOT)/flow/hold_repair.tcl
saker_clear_parasitics

# With nothing edited, every net is still routed and the route is skipped.
set edited [expr {![design_is_routed]}]
if { !$edited } {
  utl::info FLW 133 "eco: every net is routed; no detailed route"
} else {
  # Global-route timing of the edited database
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# A detailed route on a routed database can stop with DRT-1231 on a pin
# whose net it did not touch. The pins are read back from the log, their
# nets' wires removed, and the route run again, three times at most.
set log $::env(LOG_DIR)/${::eco_stem}_route.log
set seen {}
for {set attempt 1} {$edited} {incr attempt} {
  if { ![catch {detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt -drc_report_iter_step 1 -verbose 1} message] } {
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if { $pin ni $seen } {
      lappend pins $pin
      lappend seen $pin
    }
  }
  if { $attempt >= 3 || ![llength $pins] } {
    utl::error FLW 128 "eco: detailed route failed on attempt $attempt: $message"
  }
  foreach pin $pins {
    set iterm [pin_iterm $pin]
    if { $iterm == "" || [$iterm getNet] == "NULL" } {
      utl::error FLW 129 "eco: no net on pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 130 "eco: route attempt $attempt stopped on [llength $pins] pins without access point; their nets are rerouted"
}

if { ![design_is_routed] } {
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_failed.odb
  utl::error FLW 125 "eco: the design has unrouted nets"
}
if { $edited } {
  set violations [detailed_route_num_drvs]
  if { $violations } {
    orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_failed.odb
    utl::error FLW 126 "eco: detailed route left $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::eco_out
