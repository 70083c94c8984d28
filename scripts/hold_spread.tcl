# ============================================================================
# hold_spread.tcl : fast-corner hold paths of one flow stage
# ============================================================================

set stage   $::env(SPREAD_STAGE)
set results $::env(SPREAD_RESULTS)
set out     $::env(SPREAD_OUT)
set limit   [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 10000000}]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc corner_libs {corner} {
  global library
  set files {}
  # Named as the platform lists them, since the folder also holds
  # SIMPLE_RVT_FF under a second name, which a pattern would read twice.
  foreach vt {RVT LVT SLVT} {
    lappend files $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                  $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                  $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram7_64x256} {
    lappend files $library/$macro.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The flow's sessions load both corners. The single-corner stage loads the
# fast one alone, as sign-off does.
if { $stage eq "final_single" } {
  set corner ""
  foreach file [corner_libs FF] { read_liberty $file }
} else {
  set corner fast
  define_corners slow fast
  foreach file [corner_libs SS] { read_liberty -corner slow $file }
  foreach file [corner_libs FF] { read_liberty -corner fast $file }
}

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------

switch $stage {
  cts     { set design 4_cts }
  grt     { set design 5_1_grt }
  default { set design 6_final }
}
read_db $results/$design.odb
read_sdc $results/$design.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

switch $stage {
  cts {
    # The tree builder's hook sets this clock wire model, and the repair
    # after the tree runs in the same session.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    if { ![grt::have_routes] } {
      read_guides $results/route.guide
    }
    estimate_parasitics -global_routing
  }
  final_single {
    read_spef $results/6_final.spef
  }
  final {
    read_spef -corner slow $results/6_final.spef
    read_spef -corner fast $results/6_final.spef
  }
  final_once {
    # As the stock final report reads it with several corners loaded
    read_spef $results/6_final.spef
  }
  default {
    error "unknown stage $stage"
  }
}

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

proc min_arrival {pin} {
  set worst ""
  if { $pin eq "NULL" } {
    utl::error FLW 162 "hold_spread: no clock pin to time"
  }
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex min]
    if { $path ne "NULL" } {
      set arrival [$path arrival]
      if { $worst eq "" || $arrival < $worst } { set worst $arrival }
    }
  }
  if { $worst eq "" } {
    utl::error FLW 163 "hold_spread: no clock arrival at [get_full_name $pin]"
  }
  return $worst
}

# Input delays count from a reference pin, whose arrival is the launch
# latency of a port path.
set references {}
set channel [open $results/$design.sdc]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if { [regexp {^set_input_delay .* -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
          $line -> reference port] } {
    dict set references $port $reference
  }
}

set arguments [list -path_delay min -group_path_count $limit -endpoint_path_count 1]
if { $corner ne "" } {
  lappend arguments -corner $corner
}
set ends [find_timing_paths {*}$arguments]
utl::info FLW 160 "hold_spread: $stage, [llength $ends] path ends"

# The clock pin whose arc drives a register or macro output. A macro has
# several clock pins (rclk, wclk), so the pin is taken from the arc.
proc launching_clock_pin {start} {
  foreach vertex [$start vertices] {
    set edges [$vertex in_edge_iterator]
    while { [$edges has_next] } {
      set from [[$edges next] from_pin]
      if { [sta::is_clock $from] } {
        $edges finish
        return $from
      }
    }
    $edges finish
  }
  return NULL
}

proc clock_net {pin} {
  if { $pin eq "NULL" } {
    return ""
  }
  set net [$pin net]
  if { $net eq "NULL" } {
    return ""
  }
  return [get_full_name $net]
}

set channel [open $out w]
puts $channel [join {endpoint startpoint role port slack arrival required edge launch data_cell data_wire \
                     capture margin offset reference launch_net capture_net path} \t]
foreach end $ends {
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set points [get_property $end points]
  set count [llength $points]

  # Start of the data path
  set first 0
  for {set index 0} {$index < $count} {incr index} {
    if { [[lindex $points $index] pin] eq $start } {
      set first $index
      break
    }
  }

  set is_port [$start is_top_level_port]
  set reference ""
  set launch_net ""
  if { $is_port } {
    set data_start [[lindex $points $first] arrival]
    set launch 0.0
    if { [dict exists $references $start_name] } {
      set reference [dict get $references $start_name]
      set launch [min_arrival [sta::find_pin $reference]]
    }
    set data_cell [expr {$data_start - $launch}]
  } else {
    set clock_pin [launching_clock_pin $start]
    set launch [min_arrival $clock_pin]
    set launch_net [clock_net $clock_pin]
    set data_cell [expr {[[lindex $points $first] arrival] - $launch}]
  }

  # Cells and wires along the data path
  set data_wire 0.0
  set cells {}
  set before [[lindex $points $first] arrival]
  for {set index [expr {$first + 1}]} {$index < $count} {incr index} {
    set point [lindex $points $index]
    set pin [$point pin]
    set arrival [$point arrival]
    if { [sta::pin_direction $pin] eq "output" } {
      set data_cell [expr {$data_cell + $arrival - $before}]
      set instance [$pin instance]
      lappend cells "[get_full_name $instance]:[get_property $instance ref_name]"
    } else {
      set data_wire [expr {$data_wire + $arrival - $before}]
    }
    set before $arrival
  }

  set edge [[$end target_clk_edge] time]
  set arrival [$end data_arrival_time]
  set required [$end data_required_time]
  set capture [$end target_clk_delay]
  set margin [$end margin]
  set capture_net [clock_net [[$end target_clk_path] pin]]

  # Uncertainty and pessimism removal together: what the required time holds
  # beyond the capture edge, its latency and the library's hold time
  set offset [expr {$required - $edge - $capture - $margin}]

  puts $channel [join [list [get_full_name [$end pin]] $start_name [$end check_role] $is_port \
                         [ps [$end slack]] [ps $arrival] [ps $required] [ps $edge] [ps $launch] \
                         [ps $data_cell] [ps $data_wire] [ps $capture] [ps $margin] [ps $offset] \
                         $reference $launch_net $capture_net [join $cells ,]] \t]
}
close $channel
utl::info FLW 161 "hold_spread: wrote $out"

# The slow corner of a two-corner session, slack only, since the clock
# arrivals above take the fastest corner
if { $corner ne "" } {
  set ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -corner slow]
  set channel [open [file rootname $out]_slow.tsv w]
  puts $channel [join {endpoint startpoint role slack} \t]
  foreach end $ends {
    puts $channel [join [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
                           [$end check_role] [ps [$end slack]]] \t]
  }
  close $channel
}

# Clock arrivals at other pins, such as the reference pins that sign-off
# chose at its own corner
if { [info exists ::env(SPREAD_PINS)] } {
  set channel [open [file rootname $out].pins.tsv w]
  puts $channel "pin\tarrival"
  foreach name $::env(SPREAD_PINS) {
    puts $channel "$name\t[ps [min_arrival [sta::find_pin $name]]]"
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Samples for the decomposition
# ----------------------------------------------------------------------------

if { [info exists ::env(SPREAD_SAMPLES)] } {
  set report [file rootname $out].rpt
  file delete $report
  foreach pin $::env(SPREAD_SAMPLES) {
    set arguments [list -path_delay min -format full_clock_expanded -digits 4 -to [get_pins $pin]]
    if { $corner ne "" } {
      lappend arguments -corner $corner
    }
    report_checks {*}$arguments >> $report
  }
}
