# ============================================================================
# parasitics.tcl : extracted parasitics of saker_irc at SS and FF
# ============================================================================
# Run by make views in the flow environment. Reads RESULTS_DIR/6_final.odb
# and writes into VIEWS_DIR.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The libraries set the units in which setRC.tcl gives the via resistances.
# The technology LEF has none, and extraction takes them from the database.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's extraction rules hold one process corner only, so the SS and
# FF views carry the same parasitics, as the flow's final report does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/saker_irc_ss.spef
file copy -force $::env(VIEWS_DIR)/saker_irc_ss.spef $::env(VIEWS_DIR)/saker_irc_ff.spef
