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

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
