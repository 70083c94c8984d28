# ============================================================================
# post_floorplan.tcl : scan swap after the floorplan is made
# ============================================================================

source $::env(SAKER_ROOT)/scripts/scan_swap.tcl
