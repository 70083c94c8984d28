# ============================================================================
# legalize.tcl : legal copy of a global placement for CI
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SAKER_ODB)

# Legalization as in detailed placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# Supply pins of the cells added after the grid
source $::env(POST_DETAIL_PLACE_TCL)

write_db $::env(SAKER_LEGAL_ODB)
