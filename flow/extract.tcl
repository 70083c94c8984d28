# ============================================================================
# extract.tcl : parasitics of the routed layout for the ECO's hold repair
# ============================================================================
# A session of its own ahead of flow/eco.tcl: it reads the round's routed
# database (SAKER_ECO_IN, 5_3_fillcell.odb in the first round), extracts it
# with the kit's rules as sign-off does, and writes SAKER_ECO_STEM.spef
# (5_4_eco.spef), never the database. extract_parasitics rewrites every net's
# wire in place (all 224 nets sampled in run eco_extract) and stores its RC
# network in the database, and the ECO routes of databases written after it
# in the same session (runs hold_eco and r12_eco2, 1,837 and 27 new cells)
# met over two million violations in their first iteration and crashed,
# while those of databases never extracted converged (runs eco_r3, v4,
# r12_single). With SAKER_ECO_HOLD_MARGIN empty, nothing is extracted.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SAKER_ROOT)/flow/eco_round.tcl
set spef $::env(RESULTS_DIR)/$::eco_stem.spef
file delete -force $spef
if { ![info exists ::env(SAKER_ECO_HOLD_MARGIN)] || $::env(SAKER_ECO_HOLD_MARGIN) eq "" } {
  utl::info FLW 169 "extract: SAKER_ECO_HOLD_MARGIN is empty; no extraction"
  exit
}
load_design $::eco_in 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
utl::info FLW 170 "extract: $::eco_in extracted to [file tail $spef]; the database is not written"
