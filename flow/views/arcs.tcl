# ============================================================================
# arcs.tcl : OCV arcs of the saker_irc models at one corner and mode
# ============================================================================
# Run by make views in sta, once for each corner and mode, after model.tcl
# has written the arc skeleton of write_timing_model.

set skeleton $::env(VIEWS_RAW)
set library  $::env(VIEWS_LIBRARY)
set title    $::env(VIEWS_TITLE)

proc fail {message} {
  puts "arcs: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Block at the corner
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design saker_irc

# The budget helper is replaced by plain clock references, so each port delay
# counts from the ideal edge at the block's clock pins and no path shares
# clock tree with a port. The SDC comes before the SPEF because a load set
# after it is timed wrongly until the SPEF is read again.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
proc mean_clock_arrival {args} {
  return 0.0
}
read_sdc $::env(VIEWS_SDC)
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
if { $::env(VIEWS_MODE) == "shift" } {
  source [file join [file dirname [info script]] clock_gates.tcl]
  set gates [open_clock_gates]
  if { !$gates } {
    fail "no clock gate to open in the shift mode"
  }
  puts "arcs: $gates clock gates opened"
}

set sdc_file [open $::env(VIEWS_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
# The arcs count from an ideal edge at every pin, where the parent's own
# driver takes over.
if { [regexp -line {^\s*set_(driving_cell|input_transition)\M} $sdc_text] } {
  fail "$::env(VIEWS_SDC) drives the pins"
}
foreach side {early late} {
  if { ![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s*\$" $sdc_text -> derate($side)] } {
    fail "no global $side derate in $::env(VIEWS_SDC)"
  }
}

# Ports whose bound ignores clock latency. Their arcs hold the data path and
# the check alone, because the parent drops the clock latency of that check.
set latency_free {}
foreach {-> ports} [regexp -all -inline {set_max_delay\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+([^\]]+)\]} $sdc_text] {
  lappend latency_free {*}$ports
}

# ----------------------------------------------------------------------------
# Arc skeleton
# ----------------------------------------------------------------------------

set raw [open $skeleton]
set lines [split [string trimright [read $raw] \n] \n]
close $raw

# Pins by role and related clock, from the skeleton
set pin ""
set type ""
set related ""
set constrained {}
set launched {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  if { [regexp {^\s*timing_type : (\w+);} $line -> type] } {
    switch $type {
      setup_rising - hold_rising { dict set constrained $pin $related 1 }
      rising_edge                { dict set launched $pin $related 1 }
      min_clock_tree_path - max_clock_tree_path {}
      default { fail "pin $pin has a $type arc" }
    }
  }
}

# ----------------------------------------------------------------------------
# Setup and hold arcs
# ----------------------------------------------------------------------------

proc input_path {pin edge side clock} {
  set path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side -to [get_clocks $clock]]
  if { ![llength $path] } {
    fail "no $side path from $pin ($edge) to $clock"
  }
  if { [get_name [get_property $path endpoint_clock]] != $clock } {
    fail "$pin ($edge) ends on [get_name [get_property $path endpoint_clock]], not $clock"
  }
  return $path
}

dict for {pin clocks} $constrained {
  foreach clock [dict keys $clocks] {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      set path  [input_path $pin $edge max $clock]
      set start [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      if { $pin in $latency_free } {
        set arc($pin,$clock,setup,$edge) [expr {$period - $start - $slack}]
      } else {
        set arc($pin,$clock,setup,$edge) [expr {$period - $start - $slack}]
      }
      if { $pin ni $latency_free } {
        set path  [input_path $pin $edge min $clock]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        set arc($pin,$clock,hold,$edge) [expr {$start - $slack}]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output arrivals
# ----------------------------------------------------------------------------

# Arrival and slew at the SDC's load
set output_load ""
if { ![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc_text -> output_load] } {
  fail "no set_load on all outputs in $::env(VIEWS_SDC)"
}
dict for {pin clocks} $launched {
  foreach clock [dict keys $clocks] {
    foreach edge {rise fall} {
      foreach {side use} {max late min early} {
        set path [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $side -from [get_clocks $clock]]
        if { ![llength $path] } {
          fail "no $side path to $pin ($edge) from $clock"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set output($pin,$clock,$use,$edge) $arrival
        set output_slew($pin,$clock,$use,$edge) [get_property [get_ports $pin] slew_${side}_$edge]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Linear interpolation in a table of one index, as the reader applies it
proc table_at {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc number_list {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

proc format_values {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

# Each clock-to-output table keeps the load slope of the skeleton, scaled by
# the derate, and passes through the measured arrival at the SDC's load.
proc write_model {file_name use} {
  global lines arc output output_slew derate output_load library title
  set model [expr {$use == "late" ? $library : "${library}_early"}]
  set pin ""
  set direction ""
  set type ""
  set related ""
  set table ""
  set index {}
  set written 0
  set out {}
  foreach line $lines {
    regsub {^library \(\w+\)} $line "library ($model)" line
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if { [regexp {^\s*timing\(\) \{} $line] } {
      set type ""
      set related ""
    }

    # The clock-to-output tables already hold the block's own port net, so
    # an output pin loads the parent's net with nothing more.
    if { $direction == "output" && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head] } {
      set line "${head}0.0000;"
    }
    regexp {^\s*timing_type : (\w+);} $line -> type
    if { [regexp {^\s*(rise|fall)_(constraint|transition)\(} $line -> edge table] } {
    } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
      set table cell
    }
    regexp {^\s*index_1\("([^"]*)"\);} $line -> index_text
    if { [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] } {
      set values [number_list $values]
      switch -glob "$type,$table" {
        setup_rising,constraint {
          set values [list $arc($pin,$related,setup,$edge)]
        }
        hold_rising,constraint {
          set values [list $arc($pin,$related,hold,$edge)]
        }
        rising_edge,cell {
          set index [number_list $index_text]
          set anchor [table_at $index $values $output_load]
          set factor $derate($use)
          set values [lmap value $values {
            expr {$output($pin,$related,$use,$edge) + $factor * ($value - $anchor)}
          }]
        }
        rising_edge,transition {
          set index [number_list $index_text]
          set anchor [table_at $index $values $output_load]
          set values [lmap value $values {
            expr {$output_slew($pin,$related,$use,$edge) + $value - $anchor}
          }]
        }
        max_clock_tree_path,cell {
          set values [lmap value $values {expr {$derate(late) * $value}}]
        }
        min_clock_tree_path,cell {
          set values [lmap value $values {expr {$derate(early) * $value}}]
        }
        default {
          fail "unexpected table $table of a $type arc at pin $pin"
        }
      }
      set line "$head[format_values $values]$tail"
      incr written
    }
    lappend out $line
  }
  set file [open $file_name w]
  puts $file "/* $model.lib : $use timing model of saker_irc, $title"
  puts $file "   Generated by flow/views/arcs.tcl (make views). Do not edit."
  puts $file "   Setup and hold arcs hold the block's OCV, the late data path against"
  puts $file "   the early clock path for setup and the early data path against the"
  puts $file "   late clock path for hold. Clock-to-output arcs are the [expr {$use == "late" ? "late" : "early"}] clock and"
  puts $file "   data paths under the derate of $derate($use). A parent sets no derate on this"
  puts $file "   cell and times the arcs from its own clock and data at the pins. */"
  puts $file ""
  puts $file [join $out \n]
  close $file
  puts "arcs: [file tail $file_name], $written tables"
}

write_model $::env(VIEWS_LATE) late
write_model $::env(VIEWS_EARLY) early
