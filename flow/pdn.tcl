# ============================================================================
# pdn.tcl : power grid of saker_irc, rails to the M9 pins
# ============================================================================

# M8 is joined to M6 through M7 straps. The grid of full pass 1 joined them
# directly, and the M7 level of that via stack was a bar along every strap,
# 48 in all, far wider than the 0.64 um M7 limit (M7.W.2 in run
# full_pass_1). The ECO of run full_pass_1_eco rebuilt the grid this way,
# and signoff's drc check found no M7.W.2 on that layout.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Signals route on M2 to M7, and the block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.912 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 lies over M6 and reaches it only through the M7 straps, which sit under
# the M9 straps and midway between them at the 0.288 um width of the wide V6
# bar cut. A direct M6 to M8 connection stacks one via along the whole strap,
# and its M7 level is a horizontal bar far wider than the 0.64 um M7 limit.
# pdngen packs the V6 bars tighter than the deck allows, and the V8 arrays
# break the GDS wire check, so both connections get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.128 0.128}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 straps. Fed by the core grid alone, the 8 mW
# of a chest buffer macro passed one M5 strap of each net and two M7 straps
# at 10.8 um, and its drop read 3.49% (run full_pass_2). Dense M5 and M7
# straps over each macro bring the feed points to its pins.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.128 0.128}
add_pdn_connect -grid macros -layers {M7 M8}
