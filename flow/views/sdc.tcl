# ============================================================================
# sdc.tcl : plain boundary SDC of one mode at one corner
# ============================================================================
# Run by make views in tclsh, with the arguments SOURCE_SDC ARRIVAL_TCL
# MODE_NAME TAG (ss, ff) VARIANT OUTPUT.

lassign $argv source_sdc arrival_file mode_name tag variant output
set corner [string toupper $tag]

source $arrival_file

# ----------------------------------------------------------------------------
# Commands of the constraints
# ----------------------------------------------------------------------------

# Each SDC command is written out with its variables resolved. Object queries
# stand in the arguments as tokens and are written back as they were called.
set queries {}
set written {}

proc word {arg} {
  if { [regexp {^\x01(\d+)$} $arg -> index] } {
    return [lindex $::queries $index]
  }
  if { [string first \x01 $arg] >= 0 } {
    error "an object query inside the list {$arg}"
  }
  return [list $arg]
}

proc query {command args} {
  set text [string trimright "\[$command [join [lmap arg $args {word $arg}]]"]
  lappend ::queries "$text\]"
  return "\x01[expr {[llength $::queries] - 1}]"
}

proc constraint {command args} {
  lappend ::written [join [concat $command [lmap arg $args {word $arg}]]]
  return ""
}

# The budgets count from the mean clock arrival at the registers. A model's
# arcs count from its clock pins, so each input delay gains the arrival and
# each output delay loses it.
proc port_delay {command sign args} {
  set clock ""
  set value -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if { $arg in {-clock -reference_pin} } {
      if { $arg == "-reference_pin" } {
        error "$command: a reference pin names a register inside the block"
      }
      incr index
      set clock [lindex $args $index]
    } elseif { $value < 0 && [string is double -strict $arg] } {
      set value $index
    }
  }
  if { ![info exists ::clock_arrival($clock)] } {
    error "$command: no mean arrival for the clock '$clock' in $::arrival_file"
  }
  if { $value < 0 } {
    error "$command: no delay in '$args'"
  }
  lset args $value [format %.2f [expr {[lindex $args $value] + $sign * $::clock_arrival($clock)}]]
  constraint $command {*}$args
}

# The models count every arc from an ideal edge at the pin, so the boundary
# gives no driver. A parent times its own drivers into the pin capacitance.
proc ideal_drive {args} {
  lappend ::written "# The pins take an ideal edge, as the models do. The block's own sign-off"
  lappend ::written "# drives them with [lindex $args [expr {[lsearch $args -lib_cell] + 1}]]."
  return ""
}

# ----------------------------------------------------------------------------
# Stand-ins for the port budget helper
# ----------------------------------------------------------------------------

proc at_mean_arrival {clock} {
  if { ![info exists ::clock_arrival($clock)] } {
    error "at_mean_arrival: no mean arrival for the clock '$clock'"
  }
  return [list -clock $clock]
}

proc mean_clock_arrival {clock args} {
  if { ![info exists ::clock_arrival($clock)] } {
    error "mean_clock_arrival: no mean arrival for the clock '$clock'"
  }
  return $::clock_arrival($clock)
}

# The helper's own file is skipped, and any other file is refused.
set helper /opt/signoff/sdc.tcl
proc source_helper {path} {
  if { $path != $::helper } {
    error "the constraints source $path"
  }
}

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

set reader [interp create]
$reader eval {rename source {}}
$reader alias source source_helper
foreach command {at_mean_arrival mean_clock_arrival} {
  $reader alias $command $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                 all_inputs all_outputs all_clocks all_registers} {
  $reader alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty
                 set_clock_latency set_clock_transition set_clock_groups
                 set_propagated_clock set_case_analysis set_timing_derate
                 set_load set_input_transition set_max_transition
                 set_max_fanout set_max_capacitance set_disable_timing
                 set_max_delay set_min_delay set_false_path set_multicycle_path} {
  $reader alias $command constraint $command
}
$reader alias set_driving_cell ideal_drive
$reader alias set_input_delay  port_delay set_input_delay 1
$reader alias set_output_delay port_delay set_output_delay -1

# ----------------------------------------------------------------------------
# Constraints, paragraph by paragraph
# ----------------------------------------------------------------------------

# A paragraph whose commands write nothing, such as the helper's, is left
# out with its comments.
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file

set body {}
set paragraph {}
set commands 0
set emitted 0
set chunk ""
set rules 0
foreach line [concat $lines [list ""]] {
  if { $rules < 2 } {
    if { [regexp {^# =+$} $line] } {
      incr rules
    }
    continue
  }
  if { $chunk == "" && [string trim $line] == "" } {
    if { !$commands || $emitted } {
      lappend body {*}$paragraph ""
    }
    set paragraph {}
    set commands 0
    set emitted 0
    continue
  }
  if { $chunk == "" && [string match "#*" [string trimleft $line]] } {
    lappend paragraph $line
    continue
  }
  append chunk $line \n
  if { ![info complete $chunk] } {
    continue
  }
  set written {}
  $reader eval $chunk
  set chunk ""
  incr commands
  incr emitted [llength $written]
  lappend paragraph {*}$written
}
interp delete $reader

while { [lindex $body end] == "" } {
  set body [lrange $body 0 end-1]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set rule "# [string repeat = 76]"
set section "# [string repeat - 76]"
set arrivals [join [lmap clock [lsort [array names clock_arrival]] {
  format "%s %.2f ps" $clock $clock_arrival($clock)
}] ", "]

set sdc [open $output.new w]
puts $sdc $rule
puts $sdc "# [file tail $output] : saker_irc boundary, $mode_name at $corner"
puts $sdc $rule
puts $sdc "# Generated by flow/views/sdc.tcl (make views) from constraints/[file tail $source_sdc]"
puts $sdc "# and the final layout of run $variant. Do not edit."
puts $sdc "# Port delays count from the clock edge at the block's clock pins. Each holds"
puts $sdc "# the mean clock arrival at the registers at $corner ($arrivals)."
puts $sdc ""
puts $sdc [join $body \n]
puts $sdc ""
puts $sdc $section
puts $sdc "# Timing models"
puts $sdc $section
puts $sdc ""
puts $sdc "# Every arc of the models holds the block's own OCV, so the saker_irc cell"
puts $sdc "# takes no derate of the parent."
foreach kind {cell_delay cell_check} {
  foreach side {early late} {
    puts $sdc "set_timing_derate -$side 1.0 -$kind \[get_lib_cells saker_irc*/saker_irc\]"
  }
}
close $sdc
file rename -force $output.new $output
