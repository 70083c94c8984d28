# ============================================================================
# eco_function_repair.tcl : legalize and repair a round of the functional ECO
# ============================================================================
# Reads the round's database (SAKER_ECO_IN) with the parasitics extracted
# from its routed wires (SAKER_ECO_SPEF). In the first round, the database
# is the one that flow/eco_function.py wrote, whose new cells and touched
# nets SAKER_ECO_FUNCTION names: they are legalized alone, their nets take
# the placement estimate (SAKER_ECO_SPEF then leaves them out), new loads
# more than SAKER_ECO_FAR_LOAD um from a reused net's driver are buffered,
# and the endpoints that they reach are repaired to
# SAKER_ECO_HOLD_MARGIN ps of hold. Every other endpoint is repaired only
# under the goal, SAKER_ECO_HOLD_GOAL ps, and setup where it is under
# SAKER_ECO_SETUP_MARGIN ps. The round routes globally, for flow/eco_guides.py,
# flow/eco_clear.py and flow/eco_route.tcl. With nothing to repair, the
# database goes on as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAKER_ROOT)/flow/eco_round.tcl
load_design $::eco_in 5_1_grt.sdc
source $::env(SAKER_ROOT)/flow/pre_global_route.tcl
set_propagated_clock [all_clocks]
source $::env(SAKER_ROOT)/flow/edits.tcl
source $::env(SAKER_ROOT)/flow/hold_repair.tcl
saker_clear_parasitics

set function [expr {[info exists ::env(SAKER_ECO_FUNCTION)] ? $::env(SAKER_ECO_FUNCTION) : ""}]
set started 0

# A round that finds work only after timing opens the edit there. The
# parasitics are then estimated and read again, since insert_buffer stops
# with EST-0104 on parasitics read before the fillers were removed.
proc start_edit {} {
  remove_fillers
  global_route -start_incremental
  set ::started 1
  estimate_parasitics -placement
  saker_read_spef $::env(RESULTS_DIR)/$::env(SAKER_ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Cells and nets of the edit
# ----------------------------------------------------------------------------

if { $function ne "" } {
  set function_stem $::env(RESULTS_DIR)/$function
  set channel [open ${function_stem}_cells.txt]
  set function_cells [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $function_cells {
    set inst [$::block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 182 "eco: no cell $name"
    }
    lappend ::new_insts $inst
  }
  set channel [open ${function_stem}_nets.txt]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$::block findNet $name]
    if { $net != "NULL" } {
      lappend ::touched_nets $net
    }
  }
  close $channel
  utl::info FLW 183 "eco: [llength $::new_insts] new cells, [llength $::touched_nets] touched nets"

  remove_fillers
  global_route -start_incremental
  set started 1

  # New loads far from the driver of a net that the edit reuses get a buffer
  # of their own beside the driver, so that the old loads keep their short
  # wire. Without it, u_sequencer/reject (INVx1) drove a new gate 195 um
  # away, and the routed layout read -120.4 ps of setup on its old paths.
  set new_cells [dict create]
  foreach inst $::new_insts {
    dict set new_cells [$inst getName] 1
  }
  set far_limit [expr {$::env(SAKER_ECO_FAR_LOAD) * $::micron}]
  set far_buffers 0
  foreach net [lsort -unique $::touched_nets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [dict exists $new_cells [[$driver getInst] getName]] } {
      continue
    }
    lassign [center $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![dict exists $new_cells [[$iterm getInst] getName]] } {
        continue
      }
      lassign [center $iterm] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $far_limit } {
        lappend far $iterm
      }
    }
    if { ![llength $far] } {
      continue
    }
    set module [regsub {/?[^/]*$} [[$driver getInst] getName] ""]
    set label [expr {$module eq "" ? "" : "$module/"}]eco_far_$far_buffers
    set buffer [add_buffer BUFx4f_ASAP7_75t_L $label $driver_x $driver_y]
    set far_net [add_net ${label}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    incr far_buffers
    utl::info FLW 194 "eco: [llength $far] new loads of [$net getName] behind $label"
  }
  saker_legalize_new
}

set new_names [dict create]
foreach inst $::new_insts {
  dict set new_names [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
saker_read_spef $::env(RESULTS_DIR)/$::env(SAKER_ECO_SPEF)

# Endpoints that the new cells reach, through combinational cells to the
# inputs of flip-flops, clock gates and macros and to output ports
set reached [dict create]
set seen [dict create]
set queue {}
foreach inst $::new_insts {
  lappend queue $inst
}
while { [llength $queue] } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$inst getName]] } {
    continue
  }
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      dict set reached [string map {\\ ""} [$bterm getName]] 1
    }
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set sink_inst [$sink getInst]
      set sink_master [$sink_inst getMaster]
      if { [$sink_master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$sink_master getName]] } {
        dict set reached [string map {\\ ""} [$sink_inst getName]/[[$sink getMTerm] getName]] 1
      } else {
        lappend queue $sink_inst
      }
    }
  }
}

# The new flip-flops' own inputs, their scan input among them
foreach inst $::new_insts {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        dict set reached [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]] 1
      }
    }
  }
}
utl::info FLW 184 "eco: the new cells reach [dict size $reached] endpoints"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each reached endpoint under the ECO's margin and any other under the goal
# gets an HB1 delay cell in front of its pin, unless its setup slack could
# not absorb it. A pin still short in a later round has its delay cell
# upsized along the ladder HB1, HB2, HB3, HB4 (LVT) and HB4 (RVT, the flow's
# own hold cell), and only then takes a second one. One HB1 a round had given the macros' write pins, which need
# 50 ps of hold, three or four cells each in the first attempt.
set touched_margin $::env(SAKER_ECO_HOLD_MARGIN)
set goal_margin $::env(SAKER_ECO_HOLD_GOAL)
set setup_floor [expr {$::env(SAKER_ECO_SETUP_MARGIN) + 40}]
set masters [dict create]
foreach inst [$::block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
set delay_cells [dict create]
set hold_cells 0
set upsized 0
for {set round 1} {$round <= 10} {incr round} {
  # A pin's setup slack query ends the paths' lifetime, so the endpoints are
  # read first.
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($touched_margin, $goal_margin)}] \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [list [get_property $path endpoint] [get_property $path slack]]
  }
  set pins {}
  foreach end $short {
    lassign $end pin slack
    set name [get_full_name $pin]
    set margin [expr {[dict exists $reached [string map {\\ ""} $name]] ? $touched_margin : $goal_margin}]
    if { $slack >= $margin } {
      continue
    }
    if { [$pin is_top_level_port] } {
      utl::warn FLW 185 "eco: hold at output $name left at [format %.1f $slack] ps"
      continue
    }
    if { [get_property $pin slack_max] < $setup_floor } {
      utl::warn FLW 186 "eco: hold at $name left at [format %.1f $slack] ps for its setup slack"
      continue
    }
    lappend pins $pin
  }
  utl::info FLW 187 "eco: hold round $round, [llength $pins] endpoints short"
  if { ![llength $pins] } {
    break
  }
  if { !$started } {
    start_edit
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if { [dict exists $delay_cells $name] } {
      set inst [$::block findInst [dict get $delay_cells $name]]
      set step [lsearch $ladder [[$inst getMaster] getName]]
      if { $step >= 0 && $step < [llength $ladder] - 1 } {
        $inst swapMaster [$::db findMaster [lindex $ladder [expr {$step + 1}]]]
        incr upsized
        continue
      }
    }
    lassign [center [pin_iterm $name]] x y
    set label ${::eco_prefix}${round}_
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin \
      -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]] \
      -buffer_name $label -net_name ${label}net
    set driver [[[pin_iterm $name] getNet] getFirstOutput]
    dict set delay_cells $name [[$driver getInst] getName]
    incr hold_cells
  }
}
utl::info FLW 193 "eco: $hold_cells delay cells added, $upsized steps up the ladder"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Only new cells and buffers change: start cells keep their masters, so that
# none changes its footprint.
set setup_worst [sta::worst_slack -max]
utl::info FLW 188 "eco: worst setup slack [format %.1f $setup_worst] ps, $hold_cells hold cells"
if { $setup_worst < $::env(SAKER_ECO_SETUP_MARGIN) } {
  if { !$started } {
    start_edit
  }
  set start_cells {}
  foreach inst [$::block getInsts] {
    if { [dict exists $masters [$inst getName]] && ![dict exists $new_names [$inst getName]] } {
      $inst setDoNotTouch 1
      lappend start_cells $inst
    }
  }
  repair_timing -setup -setup_margin $::env(SAKER_ECO_SETUP_MARGIN) -verbose
  foreach inst $start_cells {
    $inst setDoNotTouch 0
  }
}

if { !$started } {
  utl::info FLW 192 "eco: nothing to repair; the routed database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_grt.odb
  close [open $::env(RESULTS_DIR)/${::eco_stem}_cells.txt w]
  exit
}

# Repair's cells and every net on their pins
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  if { [dict exists $new_names $name] } {
    continue
  }
  lappend ::new_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend ::touched_nets $net
    }
  }
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Legalization and global route
# ----------------------------------------------------------------------------

saker_legalize_new
set destroyed [saker_destroy_touched]
utl::info FLW 189 "eco: [llength [lsort -unique $::new_insts]] new cells, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${::eco_stem}.rpt
orfs_write_db $::env(RESULTS_DIR)/${::eco_stem}_grt.odb

set channel [open $::env(RESULTS_DIR)/${::eco_stem}_cells.txt w]
foreach inst [lsort -unique $::new_insts] {
  puts $channel [$inst getName]
}
close $channel
