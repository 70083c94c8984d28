# ============================================================================
# report_place.tcl : timing, size and congestion of a placed design
# ============================================================================
# Run in the flow environment (make run) with SAKER_ODB. Writes into
# REPORTS_DIR/saker: summary.txt, units.txt, paths.txt and congestion.rpt.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SAKER_ODB)
read_sdc $::env(SAKER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out_dir $::env(REPORTS_DIR)/saker
file mkdir $out_dir
set block [ord::get_db_block]
set units {u_residual u_covariance u_inverter u_weights u_apply u_sequencer u_regs
           u_chest_buffer u_tone_buffer u_weight_buffer}

# ----------------------------------------------------------------------------
# Size and flavours
# ----------------------------------------------------------------------------

proc lookup {dictionary key default} {
  if { [dict exists $dictionary $key] } {
    return [dict get $dictionary $key]
  }
  return $default
}

set cells 0
set area 0.0
set flavours [dict create L 0 SL 0 R 0]
set unit_cells [dict create]
set unit_area [dict create]
set scale [expr {[$block getDbUnitsPerMicron] ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  incr cells
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($scale)}]
  set area [expr {$area + $cell_area}]
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit ni $units } {
    set unit top
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[lookup $unit_area $unit 0.0] + $cell_area}]
  if { [regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
  }
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %s" database [file tail $::env(SAKER_ODB)]]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %.1f" cell_area_um2 $area]
dict for {flavour count} $flavours {
  puts $summary [format "%-24s %d (%.1f%%)" cells_$flavour $count [expr {100.0 * $count / $cells}]]
}
foreach unit [concat $units top] {
  puts $summary [format "%-24s %7d %9.1f" cells_$unit [lookup $unit_cells $unit 0] [lookup $unit_area $unit 0.0]]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts $summary [format "%-24s %.1f" setup_wns_${corner}_ps [expr {min(0.0, $setup)}]]
  puts $summary [format "%-24s %.1f" setup_tns_${corner}_ps $tns]
  puts $summary [format "%-24s %.1f" setup_worst_${corner}_ps $setup]
  puts $summary [format "%-24s %.1f" hold_worst_${corner}_ps $hold]
}
close $summary

# ----------------------------------------------------------------------------
# Worst endpoints by unit
# ----------------------------------------------------------------------------

sta::redirect_file_begin $out_dir/endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -format end -slack_max 0
sta::redirect_file_end

set worst [dict create]
set count [dict create]
set input [open $out_dir/endpoints.txt]
while { [gets $input line] >= 0 } {
  if { [lindex $line end] == "(VIOLATED)" } {
    set line [lrange $line 0 end-1]
  }
  set slack [lindex $line end]
  set endpoint [lindex $line 0]
  if { [llength $line] < 4 || ![string is double -strict $slack] || ![string match */* $endpoint] } {
    continue
  }
  set unit [lindex [split $endpoint /] 0]
  if { $unit ni $units } {
    set unit top
  }
  dict incr count $unit
  if { ![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0] } {
    dict set worst $unit [list $slack $endpoint]
  }
}
close $input

set table [open $out_dir/units.txt w]
puts $table [format "%-18s %10s %10s  %s" unit worst_ps failing endpoint]
sta::redirect_file_begin $out_dir/paths.txt
foreach unit [concat $units top] {
  if { ![dict exists $worst $unit] } {
    puts $table [format "%-18s %10s %10d" $unit met 0]
    continue
  }
  lassign [dict get $worst $unit] slack endpoint
  puts $table [format "%-18s %10.1f %10d  %s" $unit $slack [dict get $count $unit] $endpoint]
  puts "==== $unit"
  report_checks -scenes slow -path_delay max -to [get_pins [string map {[ \\[ ] \\]} $endpoint]] \
    -fields {fanout capacitance slew input_pin} -digits 1
}
sta::redirect_file_end
close $table

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
