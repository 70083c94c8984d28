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

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
