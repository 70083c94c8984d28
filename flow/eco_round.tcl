# ============================================================================
# eco_round.tcl : file names of one ECO round
# ============================================================================
# Sourced by flow/extract.tcl, flow/eco.tcl and flow/eco_route.tcl. The
# Makefile runs the ECO in two rounds on the routed layout; each round reads
# the routed database SAKER_ECO_IN, names its own files SAKER_ECO_STEM_*
# (its logs too) and writes SAKER_ECO_OUT. The hold cells of its fallback
# rounds are named SAKER_ECO_PREFIX<round>_N. Without the variables, the
# names are those of the first round.
#   first round:  5_3_fillcell.odb -> 5_4_eco_* -> 5_4_eco_route.odb, eco_hold_
#   second round: 5_4_eco_route.odb -> 5_5_eco_* -> 5_route.odb, eco_hold_r2_

proc saker_eco_name {variable default} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  return $default
}

set ::eco_in     [saker_eco_name SAKER_ECO_IN 5_3_fillcell.odb]
set ::eco_stem   [saker_eco_name SAKER_ECO_STEM 5_4_eco]
set ::eco_out    [saker_eco_name SAKER_ECO_OUT 5_route.odb]
set ::eco_prefix [saker_eco_name SAKER_ECO_PREFIX eco_hold_]
utl::info FLW 174 "eco round: $::eco_in to $::eco_out, files $::eco_stem*, fallback cells $::eco_prefix*"
