# ============================================================================
# post_global_place.tcl : scan chains by location after global placement
# ============================================================================

source $::env(SAKER_ROOT)/scripts/scan_stitch.tcl
