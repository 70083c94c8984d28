# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# A clock leaf driver far from its registers moves to them before repair;
# detailed placement below legalizes it.
source $::env(SAKER_ROOT)/flow/edits.tcl
set moved [saker_clock_leaves]
utl::info FLW 145 "edit: $moved clock leaf drivers moved after the tree"

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(SAKER_SDC)
estimate_parasitics -placement

# The platform bars every xp cell, the HB delay cells too. With the LVT
# ones, the database after the tree held 8,483 hold cells (HB4xp67) in place
# of 11,875 BUFx2 for the same 20 ps margin and area (full pass 2 placement,
# run hold_study). The pattern frees the RVT ones as well, which the repair
# then prefers for their longer delay. The global route stage applies the
# platform's list again after its hooks, so its repair uses BUFx2.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Paths from input ports lose the most hold slack from this estimate to
# sign-off (closure run: scan_in[10] 20 ps at global route, +5.6 ps at SS
# sign-off; tone_sos and tone_data[0] +8 and +9 ps at FF). Their min input
# delay is 0 at the mean clock arrival, so the capture register's own place in
# the tree and the port wire decide them. The registers that an input port
# reaches take 10 ps more hold uncertainty than the constraints' 8 ps, in the
# flow only: sign-off reads the constraints as written.
set port_hold_extra 10
set port_sources {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {scan_en} } {
    lappend port_sources $port
  }
}
set port_clock_pins {}
foreach path [find_timing_paths -from $port_sources -path_delay min \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  if { [llength $clock_pin] } {
    lappend port_clock_pins [get_full_name $clock_pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
if { ![llength $port_clock_pins] } {
  utl::error FLW 150 "no register found behind the input ports"
}
set_clock_uncertainty -hold [expr {8 + $port_hold_extra}] [get_pins $port_clock_pins]
utl::info FLW 151 "hold: [llength $port_clock_pins] registers behind input ports take $port_hold_extra ps more hold margin"

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
