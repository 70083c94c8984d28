# ============================================================================
# post_detail_place.tcl : supply pins of the cells added by repair
# ============================================================================

# Port and repair buffers come after the grid, so their supply pins are
# joined by the global connection rules here.
global_connect
