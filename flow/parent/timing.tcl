# ============================================================================
# timing.tcl : port slack of saker_irc inside its parent
# ============================================================================
# Run by make parent-timing in sta, once for each run, corner and mode.

set run    $::env(PARENT_RUN)
set corner $::env(PARENT_CORNER)
set mode   $::env(PARENT_MODE)

proc fail {message} {
  puts "parent: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Parent with the block flat or as its models
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(PARENT_LIBS) {
  read_liberty $lib
}
switch $run {
  flat {
    read_verilog $::env(PARENT_BLOCK)
  }
  model {
    lassign $::env(PARENT_MODELS) late early
    read_liberty -max $late
    read_liberty -min $early
  }
  default {
    fail "unknown run $run"
  }
}
read_verilog $::env(PARENT_NETLIST)
link_design saker_parent

# The derate rule of the models names the saker_irc cell, which the flat run
# does not have. An empty object list there would reset the global derates,
# so that section is left out of the flat run.
set file [open $::env(PARENT_SDC)]
set text [read $file]
close $file
set model_rule [string first "# Timing models" $text]
if { $model_rule < 0 } {
  fail "no timing model section in $::env(PARENT_SDC)"
}
if { $run == "flat" } {
  set text [string range $text 0 [string last "# ---" $text $model_rule]-1]
  if { [regexp {saker_irc\]} $text] } {
    fail "the flat run still names the saker_irc cell"
  }
}
set sdc [file join $::env(PARENT_OUT_DIR) ${run}_${corner}_$mode.sdc]
set file [open $sdc w]
puts -nonewline $file $text
close $file

# The SDC comes before the SPEF because a load set after it is timed wrongly
# until the SPEF is read again.
read_sdc $sdc
if { $run == "flat" } {
  read_spef $::env(PARENT_SPEF)
  report_parasitic_annotation
}
set_propagated_clock [all_clocks]
if { $run == "flat" && $mode == "shift" } {
  source $::env(PARENT_CLOCK_GATES)
  set gates [open_clock_gates]
  if { !$gates } {
    fail "no clock gate to open in the shift mode"
  }
  puts "parent: $gates clock gates opened"
}

# ----------------------------------------------------------------------------
# Reasons for an untimed pin
# ----------------------------------------------------------------------------

set held {}
foreach {-> ports} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
  lappend held {*}$ports
}
set hold_free {}
foreach {-> ports} [regexp -all -inline {set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
  lappend hold_free {*}$ports
}

proc reason {pin check} {
  if { $pin in $::held } {
    return "case analysis"
  }
  if { $check == "hold" && $pin in $::hold_free } {
    return "false path for hold"
  }
  return "no path"
}

# ----------------------------------------------------------------------------
# Worst slack through each signal pin
# ----------------------------------------------------------------------------

set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}

# write_timing_model gives the supply pins as plain inputs without arcs.
set signal_pins {}
foreach object [get_pins u_irc/*] {
  set direction [get_property $object direction]
  if { [get_name $object] in {VDD VSS} } {
    continue
  }
  if { $direction in {input output} } {
    dict set signal_pins [string range [get_full_name $object] [string length u_irc/] end] $direction
  } elseif { $direction ni {power ground} } {
    fail "the block pin [get_full_name $object] has the direction $direction"
  }
}

set rows {}
foreach name [lsort [dict keys $signal_pins]] {
  set direction [dict get $signal_pins $name]
  if { $name in $clock_pins } {
    continue
  }
  set port [get_ports $name]
  if { ![llength $port] } {
    fail "no parent port for the block pin $name"
  }
  foreach {check side} {setup max hold min} {
    if { $direction == "input" } {
      set path [find_timing_paths -from $port -path_delay $side]
    } else {
      set path [find_timing_paths -to $port -path_delay $side]
    }
    if { [llength $path] } {
      lappend rows [format "%s\t%s\t%.3f\t" $name $check [get_property $path slack]]
    } else {
      lappend rows [format "%s\t%s\tnone\t%s" $name $check [reason $name $check]]
    }
  }
}

set out [open [file join $::env(PARENT_OUT_DIR) ${run}_${corner}_$mode.tsv] w]
puts $out "# parent timing run=$run corner=$corner mode=$mode"
puts $out "pin\tcheck\tslack_ps\tnote"
puts $out [join $rows \n]
puts $out "# end [llength $rows] rows"
close $out
puts "parent: $run $corner $mode, [llength $rows] rows"
