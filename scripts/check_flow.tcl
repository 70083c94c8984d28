# ============================================================================
# check_flow.tcl : constraint, macro and supply checks of a stage
# ============================================================================
# Run in the flow environment (make run). SAKER_ODB names the database; the
# committed SDC is read afresh so that every name in it is looked up.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SAKER_ODB)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_flow: FAIL $message"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each pattern of a get_* command is looked up alone, so that a list that
# matches only in part is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::saker_$command
  proc $command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    foreach pattern $patterns {
      if { ![llength [::saker_COMMAND -quiet {*}$options $pattern]] } {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [::saker_COMMAND {*}$args]
  }]
}
read_sdc $::env(SAKER_SDC)
foreach item $unmatched {
  fail "SDC matches nothing: $item"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set setup_report [sta::redirect_string_end]
foreach line [split [string trim $setup_report] "\n"] {
  if { $line != "" } {
    fail "check_setup: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if { [$inst getPlacementStatus] ni {LOCKED FIRM FIXED} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a a
    lassign [lindex $macros $j] name_b b
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
if { [llength $macros] != 6 } {
  fail "[llength $macros] macros, six planned"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no supply net $net_name"
    continue
  }
  if { [catch { check_power_grid -net $net_name } message] } {
    fail "check_power_grid $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { [llength $failures] } {
  puts "check_flow: FAIL, [llength $failures] problems in [file tail $::env(SAKER_ODB)]"
  exit 1
}
puts "check_flow: PASS, [file tail $::env(SAKER_ODB)]"
