# ============================================================================
# Makefile : build targets of saker_irc
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: help
help:
	@echo "flow:   synth floorplan place cts grt route eco eco-copy finish ci-flow check-flow check-floorplan check-slices scan-enable-slew hold-cells flow-report flow-images floorplan-image views views-check views-update integration-tables clean-synth clean-flow"

# ============================================================================
# Flow
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD := $(ROOT)/build/flow
FLOW_PLAN   = $(FLOW_BUILD)/plan/$(FLOW_VARIANT)
FLOW_VARIANT ?= base
RESULTS    := $(FLOW_BUILD)/results/asap7/saker_irc/$(FLOW_VARIANT)
REPORTS    := $(FLOW_BUILD)/reports/asap7/saker_irc/$(FLOW_VARIANT)
LOGS       := $(FLOW_BUILD)/logs/asap7/saker_irc/$(FLOW_VARIANT)

# Runs are repeatable only at a fixed thread count, and the ECO's hold list
# names registers of the layout built at this one.
NUM_CORES := 12

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and RVT serves only the clock gate and the
# port driver.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
       NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) SAKER_PLAN=$(FLOW_PLAN) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

PYTHON_EXE  ?= /opt/eda/bin/python3
OPENROAD_PY = openroad -no_splash -exit -python -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Sources of release 1.4
# ----------------------------------------------------------------------------
# The RTL, testbench and cases under rtl/, tb/, model/ and tests/ are those
# of release 1.2, and the testbench and cases are locked. Release 1.4 is
# those sources with the patches of eco/rejection_causes applied, in a copy
# under build/eco/rejection_causes (make eco-tree, eco/rejection_causes/eco.mk).
# The flow synthesizes that copy's RTL, and sign-off judges its design
# description.

ECO_NAME := rejection_causes
ECO_DIR  := $(ROOT)/eco/$(ECO_NAME)
ECO_TREE := $(ROOT)/build/eco/$(ECO_NAME)

# The package goes first, the rest by name, as flow/config.mk orders rtl/.
TREE_RTL = $(ECO_TREE)/rtl/irc_pkg.sv $$(cd $(ECO_TREE) && LC_ALL=C ls rtl/*.sv | grep -v '^rtl/irc_pkg.sv$$' | sed 's|^|$(ECO_TREE)/|' | tr '\n' ' ')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its committed inputs changes, not
# their dates: each stage depends on a stamp that holds the checksums of its
# inputs and is rewritten only when they differ. Results of earlier stages
# are inputs by date, since only the flow writes them.

STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

.PHONY: FORCE
FORCE:

# $(call stamp,NAME,FILES)
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# A change of the synthesis settings in flow/config.mk needs clean-synth,
# so that the other stages' settings don't rerun synthesis.
# Synthesis follows the content of the patched RTL, named as in the tree.
$(STAMPS)/synth.sum: $(ECO_TREE)/design.json FORCE
	@mkdir -p $(STAMPS)
	@{ cd $(ECO_TREE) && LC_ALL=C sha256sum rtl/*.sv && cd $(ROOT) && sha256sum flow/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: synth inputs changed"; fi
$(eval $(call stamp,plan,$(ROOT)/scripts/floorplan.py $(ROOT)/scripts/slices.py))
$(eval $(call stamp,floorplan,$(ROOT)/flow/config.mk $(ROOT)/constraints/func.sdc \
        $(ROOT)/flow/post_floorplan.tcl $(ROOT)/flow/pdn.tcl $(ROOT)/scripts/fold_constants.tcl \
        $(ROOT)/scripts/scan_swap.tcl $(ROOT)/scripts/place_slices.py $(ROOT)/scripts/slices.py))
$(eval $(call stamp,place,$(ROOT)/flow/post_global_place.tcl $(ROOT)/flow/post_detail_place.tcl $(ROOT)/flow/edits.tcl \
        $(ROOT)/scripts/scan_stitch.tcl $(ROOT)/scripts/slices.py))
$(eval $(call stamp,cts,$(ROOT)/flow/pre_cts.tcl $(ROOT)/flow/post_cts.tcl $(ROOT)/flow/edits.tcl))
$(eval $(call stamp,grt,$(ROOT)/flow/pre_global_route.tcl))
$(eval $(call stamp,route,$(ROOT)/flow/post_detail_route.tcl))
$(eval $(call stamp,eco,$(ROOT)/flow/eco_round.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_clear.py $(ROOT)/flow/eco_route.tcl $(ROOT)/flow/edits.tcl \
        $(ROOT)/flow/hold_repair.tcl $(ROOT)/flow/pre_global_route.tcl))
$(eval $(call stamp,eco_final,$(ROOT)/flow/eco_final.tcl))
$(eval $(call stamp,finish,$(ROOT)/flow/pre_final_report.tcl))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) SAKER_RTL="$(TREE_RTL)" do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) do-synth-report

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(FLOW_PLAN)/outline.mk: $(RESULTS)/1_synth.odb $(STAMPS)/plan.sum
	mkdir -p $(FLOW_PLAN)
	$(OPENROAD_PY) $(ROOT)/scripts/floorplan.py $< $(FLOW_PLAN)

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# The slice registers are placed and fixed on the floorplan database, so
# that global placement builds the logic around them.
$(RESULTS)/2_floorplan.odb: $(FLOW_PLAN)/outline.mk $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	$(OPENROAD_PY) $(ROOT)/scripts/place_slices.py $@ $@
	$(OPENROAD_PY) $(ROOT)/scripts/check_slices.py $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

.PHONY: place
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place
	$(OPENROAD_PY) $(ROOT)/scripts/check_slices.py $@

# ----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# ----------------------------------------------------------------------------

.PHONY: cts grt route eco finish gds
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(ORFS) do-grt

# The stock do-route starts with global routing again, so the steps after
# it are named one by one. The ECO on the filled database writes the routed
# result, 5_route.odb, that the last stage reads.
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The ECO runs in two rounds (design specification, section 5). Each round
# extracts its routed input in a session of its own (flow/extract.tcl),
# repairs on those parasitics and makes the flow's edits, clears the wires
# over its new cells (flow/eco_clear.py) and routes incrementally
# (flow/eco_route.tcl). The first round repairs hold (flow/eco.tcl). The
# second repairs what the first round's route moved, mostly clock nets
# rerouted over its new cells, and repairs setup on the extracted layout
# before hold (flow/eco_final.tcl); with nothing under either margin it
# leaves the database as it is. A round is a list of five words: its routed
# input, the stem of its files and logs, its routed output, the name prefix
# of its fallback hold cells and its repair script.
# $(call eco_prepare,ROUND) and $(call eco_route,ROUND)
ECO_ROUND1 := 5_3_fillcell.odb 5_4_eco 5_4_eco_route.odb eco_hold_ eco.tcl
ECO_ROUND2 := 5_4_eco_route.odb 5_5_eco 5_route.odb eco_hold_r2_ eco_final.tcl
eco_env = SAKER_ECO_IN=$(word 1,$(1)) SAKER_ECO_STEM=$(word 2,$(1)) \
          SAKER_ECO_OUT=$(word 3,$(1)) SAKER_ECO_PREFIX=$(word 4,$(1))
eco_prepare = \
	$(call eco_env,$(1)) $(ORFS) run RUN_LOG_NAME_STEM=$(word 2,$(1))_extract RUN_SCRIPT=$(ROOT)/flow/extract.tcl && \
	$(call eco_env,$(1)) $(ORFS) run RUN_LOG_NAME_STEM=$(word 2,$(1)) RUN_SCRIPT=$(ROOT)/flow/$(word 5,$(1)) && \
	$(call eco_env,$(1)) $(ORFS) run RUN_LOG_NAME_STEM=$(word 2,$(1))_clear RUN_SCRIPT=$(ROOT)/flow/eco_clear.py
# The route runs in up to four sessions, each from the database that the
# one before wrote after a stop on a pin without access point
# (flow/eco_route.tcl); the loop ends at the first that writes no restart.
eco_route = \
	rm -f $(RESULTS)/$(word 2,$(1))_restart_*.odb $(RESULTS)/$(word 3,$(1)) && \
	for attempt in 1 2 3 4; do \
	  $(call eco_env,$(1)) SAKER_ECO_ATTEMPT=$$attempt $(ORFS) run RUN_LOG_NAME_STEM=$(word 2,$(1))_route_$$attempt \
	    RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl || exit 1; \
	  test -f $(RESULTS)/$(word 2,$(1))_restart_$$attempt.odb || break; \
	done && test -f $(RESULTS)/$(word 3,$(1))

$(RESULTS)/5_4_eco_grt.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sum
	$(call eco_prepare,$(ECO_ROUND1))

$(RESULTS)/5_4_eco_route.odb: $(RESULTS)/5_4_eco_grt.odb
	$(call eco_route,$(ECO_ROUND1))

$(RESULTS)/5_5_eco_grt.odb: $(RESULTS)/5_4_eco_route.odb $(STAMPS)/eco_final.sum
	$(call eco_prepare,$(ECO_ROUND2))

$(RESULTS)/5_route.odb: $(RESULTS)/5_5_eco_grt.odb
	$(call eco_route,$(ECO_ROUND2))

# Both ECO rounds on a copy of a routed variant, for example with the hold
# cells of a list (scripts/eco_hold_list.py) and no hold repair:
#   make eco-copy ECO_FROM=base FLOW_VARIANT=eco_1 SAKER_ECO_HOLD=list SAKER_ECO_HOLD_MARGIN=
# The copy runs the ECO, final and GDS stages of this tree without stamps.
ECO_FROM ?= base
ECO_SOURCE = $(FLOW_BUILD)/results/asap7/saker_irc/$(ECO_FROM)

.PHONY: eco-copy
eco-copy:
	@test -f $(ECO_SOURCE)/5_3_fillcell.odb || { echo "eco-copy: no routed database in $(ECO_SOURCE)"; exit 1; }
	@test "$(ECO_FROM)" != "$(FLOW_VARIANT)" || { echo "eco-copy: FLOW_VARIANT must name a new variant"; exit 1; }
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_PLAN)
	mkdir -p $(RESULTS)
	cp -a $(ECO_SOURCE)/. $(RESULTS)/
	rm -f $(RESULTS)/5_4_eco* $(RESULTS)/5_5_eco* $(RESULTS)/5_route.odb $(RESULTS)/6_*
	cp -a $(FLOW_BUILD)/plan/$(ECO_FROM) $(FLOW_PLAN)
	$(call eco_prepare,$(ECO_ROUND1))
	$(call eco_route,$(ECO_ROUND1))
	$(call eco_prepare,$(ECO_ROUND2))
	$(call eco_route,$(ECO_ROUND2))
	$(ORFS) do-finish
	$(ORFS) do-gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish.sum
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ORFS_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(ROOT)/scripts/$(1)

# Each check reads the placed database unless CHECK_ODB names another.
CHECK_ODB ?= $(RESULTS)/3_place.odb

.PHONY: check-slices check-floorplan check-flow scan-enable-slew
check-slices:
	mkdir -p $(REPORTS)/saker
	$(OPENROAD_PY) $(ROOT)/scripts/check_slices.py $(CHECK_ODB) $(REPORTS)/saker/slices.txt

check-floorplan:
	SAKER_ODB=$(CHECK_ODB) $(call ORFS_RUN,check_floorplan.py)

check-flow:
	SAKER_ODB=$(CHECK_ODB) $(call ORFS_RUN,check_flow.tcl)

# Estimated slew of every scan_en tree input, with placement parasitics
scan-enable-slew:
	SAKER_ODB=$(CHECK_ODB) $(call ORFS_RUN,scan_enable_slew.tcl)

# Setup and hold of scan_en at its port, from the extracted views of the
# variant, one session a corner
SETTLE_DIR = $(FLOW_BUILD)/scan_settle/$(FLOW_VARIANT)

.PHONY: scan-enable-settle
scan-enable-settle:
	mkdir -p $(SETTLE_DIR)
	for corner in ss:slow ff:fast; do \
	  SAKER_ODB=$(CHECK_ODB) SAKER_SPEF=$(FLOW_BUILD)/views/$(FLOW_VARIANT)/saker_irc_$${corner%%:*}.spef \
	    SAKER_CORNER=$${corner#*:} SAKER_SETTLE_SDC=$(ROOT)/constraints/shift.sdc \
	    SAKER_REPORT=$(SETTLE_DIR)/$${corner%%:*}.txt \
	    $(ORFS) run RUN_LOG_NAME_STEM=scan_enable_settle_$${corner%%:*} RUN_SCRIPT=$(ROOT)/scripts/scan_enable_settle.tcl \
	    || exit 1; \
	done
	cat $(SETTLE_DIR)/ss.txt $(SETTLE_DIR)/ff.txt

# ----------------------------------------------------------------------------
# Pictures and cleaning
# ----------------------------------------------------------------------------

.PHONY: flow-images flow-report congestion-map gds-image floorplan-image
# openroad -gui writes no image offscreen here, so KLayout renders the DEF.
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS   = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach m,fakeram7_256x32 fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_LEF)/$(m).lef)

flow-images:
	mkdir -p $(REPORTS)/saker
	ODB_FILE=$(CHECK_ODB) DEF_FILE=$(CHECK_ODB:.odb=.def) \
	  openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	$(PYTHON_EXE) $(ROOT)/scripts/layout_image.py $(CHECK_ODB:.odb=.def) \
	  $(REPORTS)/saker/$(notdir $(CHECK_ODB:.odb=.png)) $(IMAGE_LEFS)

# Placed cells by unit, with the macros and slices outlined
floorplan-image:
	mkdir -p $(REPORTS)/saker
	$(OPENROAD_CHECK) $(ROOT)/scripts/floorplan_image.py $(CHECK_ODB) $(REPORTS)/saker/floorplan.png

# The routed signal metals from the GDS
gds-image:
	mkdir -p $(REPORTS)/saker
	$(PYTHON_EXE) $(ROOT)/scripts/gds_image.py $(RESULTS)/6_final.gds $(REPORTS)/saker/6_final_metal.png

# Routing demand from the global route's guides, as a picture
congestion-map:
	mkdir -p $(REPORTS)/saker
	$(OPENROAD_PY) $(ROOT)/scripts/congestion_map.py $(RESULTS)/5_1_grt.odb $(RESULTS)/route.guide \
	  $(REPORTS)/saker/congestion.png

flow-report:
	SAKER_ODB=$(CHECK_ODB) $(call ORFS_RUN,report_place.tcl)

.PHONY: clean-synth clean-flow
clean-synth:
	rm -f $(RESULTS)/1_*

clean-flow:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include $(ROOT)/flow/views.mk
include $(ROOT)/flow/parent.mk
include $(ECO_DIR)/eco.mk


# ============================================================================
# Verification and continuous integration
# ============================================================================

include $(ROOT)/tests/bench.mk

SIGNOFF_CONFIG := signoff/saker_irc.toml
SIGNOFF_CORES  := 8

.PHONY: four-state elaboration
# Four-state run of release 1.4's patched sources
FOUR_STATE_DESIGN ?= $(patsubst $(ROOT)/%,%,$(ECO_TREE))/design.json

four-state: $(ECO_TREE)/design.json
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) tests/four_state/run.sh
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) tests/four_state/fault.sh

elaboration:
	tests/elaboration/run.sh

# The inverter's unit bench holds every block write to positions 0 to 9
.PHONY: inverter-block
inverter-block:
	$(MAKE) --no-print-directory -C tests/unit/irc_inverter test
	tests/unit/irc_inverter/fault.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow in CI stops at global placement (3_3_place_gp) in a variant of
# its own, so that no result of a release variant is rebuilt at another
# thread count.
CI_VARIANT := ci
CI_RESULTS := $(FLOW_BUILD)/results/asap7/saker_irc/$(CI_VARIANT)
CI_PLACED  := $(CI_RESULTS)/3_3_place_gp.odb
CI_LEGAL   := $(CI_RESULTS)/3_3_place_gp_legal.odb

# Threads of each part, for 15 cores. The simulations run beside synthesis
# and placement (6 + 1 + 1 + 2 + 5), and the checks of the placed database
# beside the early run (6 + 2 + 1 + 1 + 1 + 1 + 2). In a clean checkout the
# simulations end long before global placement does.
CI_JOBS           := 8
CI_SIGNOFF_CORES  := 6
CI_FLOW_THREADS   := 5
CI_EARLY_CORES    := 6
CI_STA_THREADS    := 2
CI_SCRIPT_THREADS := 1

CI_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(CI_VARIANT)

.PHONY: ci ci-signoff ci-eco ci-parent ci-place ci-legal ci-legalize ci-flow ci-early \
        ci-check-flow ci-check-floorplan ci-floorplan-fault ci-check-slices ci-slices-fault ci-scan-enable-slew

# The patched sources are written first, so that the parts and their own
# makes find them current and none writes them again under another.
ci:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(CI_JOBS) \
	  ci-signoff four-state elaboration inverter-block ci-flow ci-early ci-eco ci-parent
	@echo "ci: 8 passed, 0 failed"

ci-signoff: $(ECO_TREE)/design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out build/signoff/ci

# The parent timing needs a layout, so CI runs only the self-test of its
# comparison.
ci-parent:
	python3 flow/parent/test_compare.py

# Release 1.4's patches applied to a copy (and refused when one does not
# apply), the proof of planted mutant 11 of release 1.3, and the
# sequencer's unit bench on the patched sources
ci-eco:
	tests/eco/fault.sh
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-proof
	$(MAKE) --no-print-directory -C $(ECO_TREE)/tests/unit/irc_sequencer all

# Synthesis, floorplan and global placement, each stage only where its
# inputs changed. The flow's steps are independent phony goals of one make,
# so its make runs with -j1 to keep them in order.
ci-place:
	$(CI_MAKE) -j1 NUM_CORES=$(CI_FLOW_THREADS) $(CI_PLACED)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Global placement leaves the cells off the rows, across the macro
# keep-outs, and the cells it adds without supply connections. The flow and
# floorplan checks therefore read a copy that is legalized and connected as
# detailed placement does, without resizing.
ci-legal: ci-place
	$(CI_MAKE) NUM_CORES=$(CI_SCRIPT_THREADS) ci-legalize

ci-legalize:
	SAKER_ODB=$(CI_PLACED) SAKER_LEGAL_ODB=$(CI_LEGAL) \
	  $(ORFS) run RUN_LOG_NAME_STEM=legalize RUN_SCRIPT=$(ROOT)/tests/flow/legalize.tcl

ci-check-flow: ci-legal
	$(CI_MAKE) NUM_CORES=$(CI_STA_THREADS) CHECK_ODB=$(CI_LEGAL) check-flow

ci-check-floorplan: ci-legal
	$(CI_MAKE) NUM_CORES=$(CI_SCRIPT_THREADS) CHECK_ODB=$(CI_LEGAL) check-floorplan

ci-floorplan-fault: ci-legal
	tests/floorplan/fault.sh $(CI_LEGAL) $(CI_VARIANT) $(CI_SCRIPT_THREADS)

ci-check-slices: ci-place
	$(CI_MAKE) NUM_CORES=$(CI_SCRIPT_THREADS) CHECK_ODB=$(CI_PLACED) check-slices

ci-slices-fault: ci-place
	tests/slices/fault.sh $(CI_PLACED) build/slices/fault $(CI_SCRIPT_THREADS)

ci-scan-enable-slew: ci-place
	$(CI_MAKE) NUM_CORES=$(CI_STA_THREADS) CHECK_ODB=$(CI_PLACED) scan-enable-slew

ci-flow: ci-check-flow ci-check-floorplan ci-floorplan-fault ci-check-slices ci-slices-fault ci-scan-enable-slew

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) -j $(CI_EARLY_CORES) --out build/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Builds the layout of FLOW_VARIANT to its GDS (each stage only where its
# inputs changed), runs the project's own checks on the final database and
# then every check of signoff in both modes and at every corner. Every own
# check runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. When a rebuilt
# view differs from the committed one under views/, signoff's rebuilt check
# would fail, so the target fails there without the half-hour sign-off run
# (SIGNOFF_STALE_VIEWS=run runs it anyway). signoff refuses
# --release together with --record, since a release compares its figures with
# the record: the release bars need a run of their own, for example
#   signoff run signoff/saker_irc.toml -D variant=NAME --release --out build/signoff/release

FINAL_ODB := $(RESULTS)/6_final.odb

.PHONY: signoff signoff-release signoff-checks signoff-checks-release

# The own checks, views and parent timing, then the sign-off run, which
# holds up to about 28 GB at its peak
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-run-release || status=1; \
	exit $$status

signoff-checks: signoff-checks-release
signoff-release: signoff-checks-release
	$(MAKE) --no-print-directory signoff-run-release

# Own checks, views and parent timing of one layout
# $(call signoff_checks,VARIANT,FINAL_ODB,PLACED_ODB,FOUR_STATE_DESIGN)
define signoff_checks
	status=0; \
	for check in "check-slices CHECK_ODB=$(2)" \
	             "scan-shift CHECK_ODB=$(2) SCAN_OUT=build/scan/$(1)" \
	             "vt-share CHECK_ODB=$(2)" \
	             "hold-cells CHECK_ODB=$(2)" \
	             "check-floorplan CHECK_ODB=$(3)" \
	             "four-state FOUR_STATE_DESIGN=$(4)" \
	             "views" \
	             "parent-timing" \
	             "parent-timing-fault"; do \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$(1) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status
endef

# Sign-off of one layout, unless a rebuilt view differs from the committed one
# $(call signoff_layout,VARIANT,CONFIG,OUT)
define signoff_layout
	commit_dir=$$($(MAKE) --no-print-directory -s FLOW_VARIANT=$(1) print-views-commit-dir); \
	stale=0; \
	for file in $(VIEWS_COMMITTED); do \
	  cmp -s $$commit_dir/$$file $(FLOW_BUILD)/views/$(1)/$$file || { echo "views: $$commit_dir/$$file differs from the rebuilt view"; stale=1; }; \
	done; \
	if [ $$stale = 1 ] && [ "$(SIGNOFF_STALE_VIEWS)" != run ]; then \
	  echo "signoff not run: rebuilt would fail; make views-update FLOW_VARIANT=$(1), commit, and make signoff again (SIGNOFF_STALE_VIEWS=run runs it anyway)"; \
	  exit 1; \
	fi; \
	signoff run $(2) -D variant=$(1) -j $(SIGNOFF_CORES) --out $(3) $(SIGNOFF_ARGS)
endef

signoff-checks-release: $(RESULTS)/6_final.gds
	$(call signoff_checks,$(FLOW_VARIANT),$(FINAL_ODB),$(RESULTS)/3_place.odb,$(FOUR_STATE_DESIGN))

signoff-run-release:
	$(call signoff_layout,$(FLOW_VARIANT),$(SIGNOFF_CONFIG),build/signoff/full)

.PHONY: print-views-commit-dir
print-views-commit-dir:
	@echo $(VIEWS_COMMIT_DIR)

# ----------------------------------------------------------------------------
# Scan shift and threshold voltage share
# ----------------------------------------------------------------------------

# Both checks read CHECK_ODB, for example
# make scan-shift FLOW_VARIANT=rerun
OPENROAD_CHECK = openroad -no_splash -exit -python -threads 4

.PHONY: scan-shift scan-shift-fault vt-share vt-share-fault
SCAN_OUT ?= build/scan

scan-shift:
	$(OPENROAD_CHECK) $(ROOT)/scripts/scan_shift.py $(CHECK_ODB) --out $(SCAN_OUT)

scan-shift-fault:
	tests/scan/fault.sh $(CHECK_ODB)

vt-share:
	$(OPENROAD_CHECK) $(ROOT)/scripts/vt_share.py $(CHECK_ODB)

vt-share-fault:
	tests/vt_share/fault.sh $(CHECK_ODB)

# Hold repair cells by kind and role, held to the release's limit
HOLD_CELLS_MAX ?= 4000

.PHONY: hold-cells hold-cells-fault
hold-cells:
	mkdir -p $(REPORTS)/saker
	$(OPENROAD_CHECK) $(ROOT)/scripts/hold_cells.py $(CHECK_ODB) --max $(HOLD_CELLS_MAX) \
	  --report $(REPORTS)/saker/hold_cells.txt

hold-cells-fault:
	tests/hold_cells/fault.sh $(CHECK_ODB)

# Data tables of the integration notes (doc/tables), from the final database,
# the sign-off run in build/signoff/full and the scan shift report
TABLES_RUN      ?= $(FLOW_VARIANT)
TABLES_SCAN_LOG ?= build/scan/$(FLOW_VARIANT)/report.txt

.PHONY: integration-tables
integration-tables:
	TABLES_ODB=$(FINAL_ODB) TABLES_SIGNOFF=build/signoff/full TABLES_SCAN_LOG=$(TABLES_SCAN_LOG) \
	  TABLES_RUN=$(TABLES_RUN) TABLES_OUT=$(ROOT)/doc/tables $(OPENROAD_CHECK) $(ROOT)/scripts/integration_tables.py
