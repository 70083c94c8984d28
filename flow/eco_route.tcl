# ============================================================================
# eco_route.tcl : detailed route and fill after the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAKER_ROOT)/flow/eco_round.tcl

# A detailed route on a routed database can stop with DRT-1231 on a pin
# whose net it did not touch. The router keeps its own copy of the design
# between two detailed_route calls of one session and takes from the
# database only the changes it was told of, so a second call after a
# stopped one starts from the stopped call's half-done copy, without the
# removed wires: in run full_1_4 it stayed at 1,380 violations from its
# fourth iteration on. Each attempt is therefore a session of its own
# (SAKER_ECO_ATTEMPT, 1 to 4, from the Makefile's eco_route): attempt 1
# reads the round's repaired database, a stopped attempt N removes the
# wires of the nets of the pins that its log names, writes
# <stem>_restart_N.odb and ends, and attempt N + 1 reads that database.
set attempt [saker_eco_name SAKER_ECO_ATTEMPT 1]
set max_attempts 4
if { $attempt == 1 } {
  set input ${::eco_stem}_grt.odb
} else {
  set input ${::eco_stem}_restart_[expr {$attempt - 1}].odb
}
set restart $::env(RESULTS_DIR)/${::eco_stem}_restart_${attempt}.odb
file delete -force $restart
utl::info FLW 134 "eco: route attempt $attempt of $max_attempts reads $input"
load_design $input 5_1_grt.sdc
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

# The pins without access point are read back from this attempt's log; a
# pin whose net an earlier attempt already cleared is not cleared again.
set log $::env(LOG_DIR)/[saker_eco_name RUN_LOG_NAME_STEM ${::eco_stem}_route_${attempt}].log
set cleared_file $::env(RESULTS_DIR)/${::eco_stem}_restart_pins.txt
if { $attempt == 1 } {
  file delete -force $cleared_file
}
set seen {}
if { [file exists $cleared_file] } {
  set channel [open $cleared_file]
  set seen [split [string trim [read $channel]] "\n"]
  close $channel
}
if { $edited && [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt -drc_report_iter_step 1 -verbose 1} message] } {
  # tee writes the log behind the session, and on a loaded machine the
  # error line can arrive late, so the log is read again for up to 10 s.
  set found {}
  for {set wait 0} {$wait < 20 && ![llength $found]} {incr wait} {
    if { $wait } {
      after 500
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  }
  set pins {}
  foreach {line pin} $found {
    if { $pin ni $seen && $pin ni $pins } {
      lappend pins $pin
    }
  }
  if { $attempt >= $max_attempts || ![llength $pins] } {
    set named [lsort -unique [lmap {line pin} $found {set pin}]]
    utl::error FLW 128 "eco: detailed route failed on attempt $attempt: $message ([join $named {, }])"
  }
  # The stopped call wrote nothing back, so the database holds the wires
  # that this attempt read.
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
  set channel [open $cleared_file a]
  puts $channel [join $pins "\n"]
  close $channel
  write_db $restart
  utl::info FLW 130 "eco: route attempt $attempt stopped on [llength $pins] pins without access point ([join $pins {, }]); their nets' wires are removed and attempt [expr {$attempt + 1}] routes [file tail $restart]"
  exit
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
