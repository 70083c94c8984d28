# ============================================================================
# check_model.tcl : port budgets timed against one Liberty model
# ============================================================================
# Run by make views-check in sta, after check_lef.tcl has written the top,
# with VIEWS_CHECK_DIR, VIEWS_TAG (ss, ff) and VIEWS_LIBS, the cell and SRAM
# libraries of the corner.

set views $::env(VIEWS_CHECK_DIR)
set tag   $::env(VIEWS_TAG)

suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_liberty $views/saker_irc_$tag.lib
read_verilog $views/check/saker_irc_top.v
link_design saker_irc_top

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_model: FAIL $message"
}

# ----------------------------------------------------------------------------
# Model and ports
# ----------------------------------------------------------------------------

set cell [get_lib_cells saker_irc_$tag/saker_irc]
if { ![llength $cell] } {
  puts "check_model: FAIL saker_irc_$tag.lib holds no cell saker_irc"
  exit 1
}
set ports [llength [get_ports *]]
set pins  [llength [get_pins u_irc/*]]
puts "check_model: saker_irc_$tag/saker_irc, area [get_property $cell area], $pins pins, $ports top ports"
if { $pins < $ports } {
  fail "the model has $pins pins for $ports ports"
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# The budgets count from the mean clock arrival at the block's registers,
# and the model's arcs from its clock pins, so each input delay of the SDC
# gains that arrival and each output delay loses it.
source $views/clock_arrival_$tag.tcl
foreach {command sign} {set_input_delay 1 set_output_delay -1} {
  rename $command ::views::$command
  proc $command {args} [string map [list COMMAND $command SIGN $sign] {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set index [lsearch -regexp $args {^-?[0-9.]+$}]
    if { [info exists ::clock_arrival($clock)] && $index >= 0 } {
      lset args $index [expr {[lindex $args $index] + SIGN * $::clock_arrival($clock)}]
    }
    uplevel 1 [list ::views::COMMAND {*}$args]
  }]
}
foreach clock {clk hclk} {
  puts "check_model: $clock reaches the registers $clock_arrival($clock) ps after the pin"
}

# The boundary SDC of the functional mode, as integration applies it. At the
# top the clocks reach no register, so its port delays count from the clock
# edge at the ports.
read_sdc $views/saker_irc_func.sdc

# With ideal clocks OpenSTA would take the model's clock tree delay off each
# check once more, since the setup and hold values already hold it.
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach side {max min} {
  report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -group_path_count 3
  report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 3
}
report_checks -path_delay max -fields {slew cap input_pins}
report_checks -path_delay min -fields {slew cap input_pins}

foreach {side check} {-max setup -min hold} {
  set slack [worst_slack $side]
  puts [format "check_model: worst %s slack %.2f ps at %s" $check $slack [string toupper $tag]]
  if { $slack < 0 } {
    fail [format "%s slack %.2f ps" $check $slack]
  }
}
report_check_types -max_delay -min_delay -violators

if { $failures } {
  puts "check_model: $failures failures"
  exit 1
}
puts "check_model: passed"
