# ============================================================================
# post_floorplan.tcl : scan swap after the floorplan is made
# ============================================================================

source $::env(SAKER_ROOT)/scripts/scan_swap.tcl

# Constants behind a unit's inverters and buffers become tie cells.
source $::env(SAKER_ROOT)/scripts/fold_constants.tcl
