# ============================================================================
# layout.mk : the functional ECO of releases 1.3 and 1.4 on release 1.2
# ============================================================================
# Not included by the Makefile: release 1.4's layout is a layout run of the
# patched sources. These rules, with flow/eco_function.py,
# flow/eco_function_repair.tcl, flow/eco_guides.py, flow/spef_drop.py and
# signoff/saker_irc_eco.toml, built and judged the ECO layouts of runs
# rejection_causes and enable_spread. They run at commit 637c768, where
# eco.mk held them and the Makefile included it. Since 1eee993 the ECO
# route runs each attempt after a stop on a pin without access point in a
# session of its own (flow/eco_route.tcl), and the two route rules below
# call it as the Makefile's eco_route does; at 637c768 they make one call.

ECO_VARIANT := $(ECO_NAME)
ECO_START   := $(FLOW_BUILD)/results/asap7/saker_irc/base
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/saker_irc/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_BUILD)/logs/asap7/saker_irc/$(ECO_VARIANT)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
           NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_VARIANT) SAKER_PLAN=$(FLOW_BUILD)/plan/$(ECO_VARIANT) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

.PHONY: eco-synth eco-function eco-layout

# The layout rules below name the ECO variant's files, which the flow's own
# rules also name when FLOW_VARIANT is the ECO variant (in the own checks of
# make signoff-eco). Those runs only read the files, so the rules are left
# out there.
ifneq ($(FLOW_VARIANT),$(ECO_VARIANT))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, with the flow's own settings
# ----------------------------------------------------------------------------

eco-synth: $(ECO_RESULTS)/1_synth.odb

# Only the content of the patched RTL reruns synthesis, in the file order of
# the frozen flow (the package first, the rest by name).
$(ECO_STAMPS)/rtl.sum: $(ECO_TREE)/design.json FORCE
	@cd $(ECO_TREE) && sha256sum rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: patched RTL changed"; fi

$(ECO_RESULTS)/1_synth.odb: $(ECO_STAMPS)/rtl.sum $(ROOT)/flow/synth.tcl
	$(ECO_ORFS) SAKER_RTL="$(ECO_TREE)/rtl/irc_pkg.sv $$(LC_ALL=C ls $(ECO_TREE)/rtl/*.sv | grep -v /irc_pkg.sv | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys do-1_synth

# ----------------------------------------------------------------------------
# Functional edit, repair and route
# ----------------------------------------------------------------------------

# The start is release 1.2's final database, with its constraints and plan.
$(ECO_RESULTS)/5_6_start.odb: $(ECO_START)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(FLOW_BUILD)/plan/$(ECO_VARIANT)
	cp $(ECO_START)/*.sdc $(ECO_RESULTS)/
	cp -a $(FLOW_BUILD)/plan/base/. $(FLOW_BUILD)/plan/$(ECO_VARIANT)/
	cp $< $@

eco_round_env = SAKER_ECO_IN=$(1) SAKER_ECO_STEM=$(2) SAKER_ECO_OUT=$(3) SAKER_ECO_PREFIX=$(4)

# Parasitics of the start, for the repair of the edit
$(ECO_RESULTS)/5_6_start.spef: $(ECO_RESULTS)/5_6_start.odb $(ROOT)/flow/extract.tcl
	$(call eco_round_env,5_6_start.odb,5_6_start,,) \
	  $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_6_start_extract RUN_SCRIPT=$(ROOT)/flow/extract.tcl

# The changed cones copied in
eco-function: $(ECO_RESULTS)/5_6_function.odb

$(ECO_RESULTS)/5_6_function.odb: $(ECO_RESULTS)/5_6_start.odb $(ECO_RESULTS)/1_synth.odb $(ROOT)/flow/eco_function.py
	SAKER_ECO_IN=5_6_start.odb SAKER_ECO_FUNCTION=5_6_function \
	  SAKER_ECO_OLD_SYNTH=$(ECO_START)/1_synth.odb SAKER_ECO_NEW_SYNTH=$(ECO_RESULTS)/1_synth.odb \
	  $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_6_function RUN_SCRIPT=$(ROOT)/flow/eco_function.py

# The start's parasitics without the signal nets that the edit changed,
# which take the placement estimate in round 1. Clock leaves keep their
# extracted wires, since their estimate put 33 delay cells on paths that
# the edit does not reach.
$(ECO_RESULTS)/5_6_start_kept.spef: $(ECO_RESULTS)/5_6_start.spef $(ECO_RESULTS)/5_6_function.odb $(ROOT)/flow/spef_drop.py
	python3 $(ROOT)/flow/spef_drop.py $< $(ECO_RESULTS)/5_6_function_signal_nets.txt $@

# Round 1: the new cells legalized, new loads more than 40 um from a reused
# net's driver buffered, hold repaired where the new cells reach to 13 ps,
# the margin of the layout's own ECO (the goal's 10 ps and 3 ps for nets
# routed again), and to the goal's 10 ps elsewhere, setup under 20 ps,
# routed. With 15 ps, 110 scan links between new flip-flops of one leaf,
# at 14.6 to 14.9 ps, took a delay cell each.
ECO_FUNCTION_ENV = $(call eco_round_env,5_6_function.odb,5_6_eco,5_6_eco_route.odb,eco_hold_f) \
                   SAKER_ECO_FUNCTION=5_6_function SAKER_ECO_SPEF=5_6_start_kept.spef \
                   SAKER_ECO_HOLD_MARGIN=13 SAKER_ECO_HOLD_GOAL=10 SAKER_ECO_FAR_LOAD=40

$(ECO_RESULTS)/5_6_eco_grt.odb: $(ECO_RESULTS)/5_6_function.odb $(ECO_RESULTS)/5_6_start_kept.spef \
    $(ROOT)/flow/eco_function_repair.tcl $(ROOT)/flow/eco_guides.py
	$(ECO_FUNCTION_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_6_eco RUN_SCRIPT=$(ROOT)/flow/eco_function_repair.tcl
	$(ECO_FUNCTION_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_6_eco_guides RUN_SCRIPT=$(ROOT)/flow/eco_guides.py
	$(ECO_FUNCTION_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_6_eco_clear RUN_SCRIPT=$(ROOT)/flow/eco_clear.py

# $(call eco_layout_route,ENV,STEM,OUT): up to four route attempts
eco_layout_route = \
	rm -f $(ECO_RESULTS)/$(2)_restart_*.odb $(ECO_RESULTS)/$(3) && \
	for attempt in 1 2 3 4; do \
	  $(1) SAKER_ECO_ATTEMPT=$$attempt $(ECO_ORFS) run RUN_LOG_NAME_STEM=$(2)_route_$$attempt \
	    RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl || exit 1; \
	  test -f $(ECO_RESULTS)/$(2)_restart_$$attempt.odb || break; \
	done && test -f $(ECO_RESULTS)/$(3)

$(ECO_RESULTS)/5_6_eco_route.odb: $(ECO_RESULTS)/5_6_eco_grt.odb
	$(call eco_layout_route,$(ECO_FUNCTION_ENV),5_6_eco,5_6_eco_route.odb)

# Round 2: the routed edit extracted, and any endpoint under the goal's
# 10 ps of hold or 20 ps of setup repaired and routed; with none, the
# database goes on as it is
ECO_HOLD_ENV = $(call eco_round_env,5_6_eco_route.odb,5_7_eco,5_route.odb,eco_hold_g) \
               SAKER_ECO_FUNCTION= SAKER_ECO_SPEF=5_7_eco.spef SAKER_ECO_HOLD_MARGIN=10 SAKER_ECO_HOLD_GOAL=10

$(ECO_RESULTS)/5_7_eco_grt.odb: $(ECO_RESULTS)/5_6_eco_route.odb
	$(ECO_HOLD_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_7_eco_extract RUN_SCRIPT=$(ROOT)/flow/extract.tcl
	$(ECO_HOLD_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_7_eco RUN_SCRIPT=$(ROOT)/flow/eco_function_repair.tcl
	$(ECO_HOLD_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_7_eco_guides RUN_SCRIPT=$(ROOT)/flow/eco_guides.py
	$(ECO_HOLD_ENV) $(ECO_ORFS) run RUN_LOG_NAME_STEM=5_7_eco_clear RUN_SCRIPT=$(ROOT)/flow/eco_clear.py

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_7_eco_grt.odb
	$(call eco_layout_route,$(ECO_HOLD_ENV),5_7_eco,5_route.odb)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds

endif
