# ============================================================================
# scan_enable_settle.tcl : setup and hold of scan_en at its port
# ============================================================================
# Run in the flow environment (make scan-enable-settle), once for each
# corner. SAKER_ODB names the database, SAKER_SPEF its extracted parasitics,
# SAKER_CORNER the corner (slow, fast), SAKER_SETTLE_SDC the shift mode's
# constraints and SAKER_REPORT the report.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set corner $::env(SAKER_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SAKER_ODB)
read_spef $::env(SAKER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SAKER_SETTLE_SDC)
set_propagated_clock [all_clocks]

# Shift mode holds scan_en by case analysis. For this report the case is
# lifted and scan_en counts from the clock edge at each clock port, so that
# the slacks give the tester its setup and hold times at the pin.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_input_delay 0 -clock hclk -add_delay [get_ports scan_en]

set report [open $::env(SAKER_REPORT) w]
set period [get_property [get_clocks clk] period]
set failed 0
foreach side {max min} {
  # The worst path of each group, sorted by the clock that captures it
  foreach clock {clk hclk} {
    set worst($clock) {}
  }
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 \
                  -endpoint_path_count 1] {
    set clock [get_full_name [get_property $path endpoint_clock]]
    if { ![info exists worst($clock)] } {
      continue
    }
    if { $worst($clock) == {} || [get_property $path slack] < [get_property $worst($clock) slack] } {
      set worst($clock) $path
    }
  }
  foreach clock {clk hclk} {
    set path $worst($clock)
    if { $path == {} } {
      puts "scan_enable_settle: FAIL no $side path from scan_en to $clock"
      set failed 1
      continue
    }
    set slack    [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if { $side == "max" } {
      set line [format "%-5s %-4s setup at the pin %8.1f ps (slack %8.1f ps in a %.0f ps period), endpoint %s" \
                  $corner $clock [expr {$period - $slack}] $slack $period $endpoint]
    } else {
      set line [format "%-5s %-4s hold at the pin  %8.1f ps (slack %8.1f ps), endpoint %s" \
                  $corner $clock [expr {-$slack}] $slack $endpoint]
    }
    puts "scan_enable_settle: $line"
    puts $report $line
  }
}
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -group_path_count 1
close $report
if { $failed } {
  exit 1
}
