# ============================================================================
# pre_cts.tcl : clock wire model for the tree builder
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, whose resistance is nearer 19, so the estimate follows M5.
set_wire_rc -clock -layer M5
