# ============================================================================
# post_global_place.tcl : scan chains by location after global placement
# ============================================================================

source $::env(SAKER_ROOT)/scripts/scan_stitch.tcl

# The scan ports get their buffers and scan_en its tree here, at the cells'
# global placement, so that detailed placement legalizes them with the rest
# and the router sees them from the start.
source $::env(SAKER_ROOT)/flow/edits.tcl
set ports [saker_port_buffers]
set tree [saker_scan_enable_tree]
utl::info FLW 144 "edit: $ports port buffers and $tree scan_en buffers after stitching"
