# ============================================================================
# check_model.tcl : port budgets timed against one corner's Liberty models
# ============================================================================
# Run by make views-check in sta, after check_lef.tcl has written the top,
# with VIEWS_CHECK_DIR, VIEWS_TAG (ss, ff), VIEWS_MODE (func, shift) and
# VIEWS_LIBS, the cell and SRAM libraries of the corner.

set views $::env(VIEWS_CHECK_DIR)
set tag   $::env(VIEWS_TAG)
set mode  $::env(VIEWS_MODE)
set sdc   $views/saker_irc_${mode}_$tag.sdc
set check "[string toupper $tag] $mode"

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_model: FAIL $message"
}
proc stop_on_failures {} {
  if { $::failures } {
    puts "check_model: $::failures failures"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

# The port budget helper is installed on this machine, so an SDC that sources
# it would read without an error here and fail at a chip team's top. The text
# is checked first, and every command in it must be an SDC command.
set plain_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis
  set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_fanout set_max_capacitance set_disable_timing
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path
}

if { ![file exists $sdc] } {
  puts "check_model: FAIL no [file tail $sdc]"
  exit 1
}
set file [open $sdc]
set text [read $file]
close $file
if { [string first /opt/signoff $text] >= 0 } {
  fail "[file tail $sdc] names /opt/signoff"
}
set number 0
foreach line [split $text \n] {
  incr number
  if { [regexp {^\s*([^#\s]\S*)} $line -> command] && $command ni $plain_commands } {
    fail "[file tail $sdc] line $number calls $command, which is no SDC command"
  }
}
foreach side {early late} {
  if { ![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $text -> derate($side)] } {
    fail "[file tail $sdc] sets no global $side derate"
  }
}
stop_on_failures

# ----------------------------------------------------------------------------
# Libraries and top
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The late model serves max analysis and the early one min analysis, and
# each mode has a pair of its own.
set model [expr {$mode == "shift" ? "saker_irc_shift_$tag" : "saker_irc_$tag"}]
read_liberty -max $views/$model.lib
read_liberty -min $views/${model}_early.lib
read_verilog $views/check/saker_irc_top.v
link_design saker_irc_top

foreach library [list $model ${model}_early] {
  if { ![llength [get_lib_cells $library/saker_irc]] } {
    fail "$library.lib holds no cell saker_irc"
  }
}
stop_on_failures

set cell  [get_lib_cells $model/saker_irc]
set ports [llength [get_ports *]]
set pins  [llength [get_pins u_irc/*]]
puts "check_model: $check, models $model and ${model}_early, area [get_property $cell area], $pins pins, $ports top ports"
if { $pins < $ports } {
  fail "the model has $pins pins for $ports ports"
}

# ----------------------------------------------------------------------------
# Boundary SDC
# ----------------------------------------------------------------------------

if { [catch {read_sdc $sdc} message] } {
  fail "read_sdc [file tail $sdc]: $message"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if { [llength [info commands $command]] } {
    fail "the helper's $command is defined after read_sdc"
  }
}
stop_on_failures
puts "check_model: [file tail $sdc] read without the port budget helper"

# With ideal clocks OpenSTA would take the model's clock tree delay off each
# check once more, since the setup and hold values already hold it.
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock-to-output of the east outputs
# ----------------------------------------------------------------------------

# Arc delays at the top's load, before derating. With the early model in min
# analysis, each early arc lies at least the early derate below its late one.
set early_delays {}
set late_delays  {}
foreach pin [get_pins u_irc/eq_*] {
  set edge [get_timing_edges -from [get_pins u_irc/clk] -to $pin]
  if { ![llength $edge] } {
    fail "no clock-to-output arc to [get_full_name $pin]"
    continue
  }
  foreach transition {rise fall} {
    set early_delay [get_property $edge delay_min_$transition]
    set late_delay  [get_property $edge delay_max_$transition]
    lappend early_delays $early_delay
    lappend late_delays  $late_delay
    if { $early_delay > $derate(early) * $late_delay + 0.01 } {
      fail [format "%s %s, early clock-to-output %.2f ps against late %.2f ps, the early model is not in use" \
        [get_full_name $pin] $transition $early_delay $late_delay]
    }
  }
}
if { ![llength $early_delays] } {
  fail "no east output eq_* on the model"
} else {
  set early_delays [lsort -real $early_delays]
  set late_delays  [lsort -real $late_delays]
  puts [format "check_model: east outputs eq_* at %s, clock-to-output early %.2f to %.2f ps, late %.2f to %.2f ps" \
    [string toupper $tag] [lindex $early_delays 0] [lindex $early_delays end] \
    [lindex $late_delays 0] [lindex $late_delays end]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach side {max min} {
  report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -group_path_count 3
  report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 3
}
report_checks -path_delay max -fields {slew cap input_pins}
report_checks -path_delay min -fields {slew cap input_pins}
report_checks -path_delay min -to [get_ports eq_*] -fields {slew cap input_pins}

set east_hold [get_property [find_timing_paths -path_delay min -to [get_ports eq_*]] slack]
puts [format "check_model: worst hold slack %.2f ps at the east outputs, %s" $east_hold $check]
foreach {side type} {-max setup -min hold} {
  set slack [worst_slack $side]
  puts [format "check_model: worst %s slack %.2f ps, %s" $type $slack $check]
  if { $slack < 0 } {
    fail [format "%s slack %.2f ps" $type $slack]
  }
}
report_check_types -max_delay -min_delay -violators

stop_on_failures
puts "check_model: passed"
