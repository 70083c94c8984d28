# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for saker_irc
# ============================================================================

export SAKER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SAKER_PLAN ?= $(SAKER_ROOT)/build/flow/plan

export DESIGN_NAME     = saker_irc
export DESIGN_NICKNAME = saker_irc
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The package goes first. Macro models under rtl/models are for simulation
# only, since the macros are black boxes from their Liberty.
SAKER_RTL ?= $(SAKER_ROOT)/rtl/irc_pkg.sv \
             $(filter-out %/irc_pkg.sv,$(sort $(wildcard $(SAKER_ROOT)/rtl/*.sv)))

export VERILOG_FILES      = $(SAKER_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SAKER_ROOT)/constraints/func.sdc
export SAKER_SDC          = $(SAKER_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the base flavour and SLVT goes only where repair needs it. RVT is
# loaded for the clock gate cell of the RTL and the port driver of the SDC,
# and is otherwise kept out by DONT_USE_CELLS (Makefile).
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

SAKER_MACROS = fakeram7_256x32 fakeregfile_64x64 fakeram7_64x256
export ADDITIONAL_LEFS += $(foreach m,$(SAKER_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS += $(foreach m,$(SAKER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macro Liberty is in ns and pF, so it follows the cells, which set the
# session units to ps and fF.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(SAKER_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# A case table of the inverter's schedule is inferred as a read-only memory
# of 256 words of 31 bits (7,936 bits), which Yosys maps to logic.
export SYNTH_MEMORY_MAX_BITS   = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline, macro and pin placement are written by scripts/floorplan.py
# from the synthesized netlist.
-include $(SAKER_PLAN)/outline.mk

export FOOTPRINT_TCL       = $(SAKER_PLAN)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SAKER_PLAN)/macros.tcl
export POST_FLOORPLAN_TCL  = $(SAKER_ROOT)/flow/post_floorplan.tcl
export PDN_TCL             = $(SAKER_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export TIE_SEPARATION      = 5

# Timing repair waits for placement, since it means little without wires.
export REMOVE_ABC_BUFFERS  = 1

# The stock metric reports take minutes a stage at this size; make
# flow-report gives the ones that are read.
export SKIP_REPORT_METRICS = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL     = $(SAKER_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL     = $(SAKER_ROOT)/flow/post_detail_place.tcl
export PLACE_DENSITY             = 0.62
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1
# Repair margins (design specification, section 5). Hold is repaired on
# extracted parasitics after detailed routing (ECO section below),
# where the flow's timing equals sign-off's (run hold_spread, section 4).
# Before routing, hold is repaired only where the estimate misses outright:
# the estimate puts the clock 15 to 25 ps late by a different amount on each
# gated branch, and a margin to cover that put a delay cell on nine scan
# links of ten (release 1.1: 25 ps, 11,628 hold cells). Setup: sign-off read
# 16.4 ps (closure) and 16.5 ps (full pass 2) above the flow's last estimate,
# which repair had left at +0.0 and +0.8 ps; 5 ps of margin keeps sign-off
# above full pass 2's +17.3.
export HOLD_SLACK_MARGIN         = 0
export SETUP_SLACK_MARGIN        = 5
export TNS_END_PERCENT           = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repair after the tree runs in the hook, once the port budgets follow the
# tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SAKER_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(SAKER_ROOT)/flow/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(SAKER_ROOT)/flow/pre_global_route.tcl

# The ASAP7 technology and cell LEFs carry no antenna rule and no gate area,
# and the platform has no diode cell, so repair has nothing to act on. Its
# check alone took over 25 minutes at global route in run v3 (125,000
# cells). The flow's last check after detailed routing and the sign-off
# antenna check still run.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export POST_DETAIL_ROUTE_TCL         = $(SAKER_ROOT)/flow/post_detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Hold repair on the routed database, on parasitics extracted as sign-off
# extracts them (flow/extract.tcl), to SAKER_ECO_HOLD_MARGIN ps while
# keeping SAKER_ECO_SETUP_MARGIN ps of setup. The 13 ps margin is sign-off's
# 10 ps target and 3 ps for the nets that the ECO routes again; setup keeps
# 20 ps, the target's 17.3 ps and the same allowance. Empty leaves it out.
export SAKER_ECO_HOLD_MARGIN  ?= 13
export SAKER_ECO_SETUP_MARGIN ?= 20

# Register pins that the ECO stage puts an HB1 delay cell in front of, one a
# line (scripts/eco_hold_list.py writes such a list from a sign-off run).
# None by default: a list names registers of one layout only.
export SAKER_ECO_HOLD ?=

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(SAKER_ROOT)/flow/pre_final_report.tcl
