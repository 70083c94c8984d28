# ============================================================================
# views.mk : hand-off views of saker_irc for chip integration
# ============================================================================
# Included by the Makefile. The LEF and the four Liberty files are committed
# under views/ by make views-update.

VIEWS_DIR       ?= $(FLOW_BUILD)/views/$(FLOW_VARIANT)
VIEWS_SOURCE    ?= $(RESULTS)
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_SCRIPTS    = $(ROOT)/flow/views

# Each session holds the routed database, so they run one at a time and on
# fewer threads than the flow.
VIEWS_THREADS := 4

# A session in the platform's environment. Its log goes to FOLDER/logs, so
# that nothing is written into the flow's tree.
# $(call views_run,SCRIPT,LOG,FOLDER)
views_run = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) RESULTS_DIR=$(VIEWS_SOURCE) \
            LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/logs OBJECTS_DIR=$(3)/logs \
            RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(VIEWS_SCRIPTS)/$(1)

# Flow corner and mode of each view tag
views_corner_ss   = slow
views_corner_ff   = fast
views_mode_func   = functional mode
views_mode_shift  = scan shift mode

VIEWS_MODELS = saker_irc_ss.lib saker_irc_ff.lib saker_irc_ss_early.lib saker_irc_ff_early.lib \
               saker_irc_shift_ss.lib saker_irc_shift_ff.lib saker_irc_shift_ss_early.lib saker_irc_shift_ff_early.lib
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,saker_irc.gds saker_irc.lef \
                saker_irc.v saker_irc_pg.v saker_irc_ss.spef saker_irc_ff.spef $(VIEWS_MODELS) \
                clock_arrival_ss.tcl clock_arrival_ff.tcl \
                saker_irc_func_ss.sdc saker_irc_func_ff.sdc saker_irc_shift_ss.sdc saker_irc_shift_ff.sdc)
VIEWS_COMMITTED = saker_irc.lef $(VIEWS_MODELS)

VIEWS_COMMIT_DIR ?= $(ROOT)/views

.PHONY: views views-check views-check-fault views-update
.NOTPARALLEL: views views-check views-check-fault

# ----------------------------------------------------------------------------
# Source database
# ----------------------------------------------------------------------------

# The views follow the final database by checksum. Naming the database as a
# prerequisite would pull in the stage stamps and could rerun the flow, so
# make views never builds it.
VIEWS_INPUTS = $(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.gds

$(VIEWS_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_INPUTS); do \
	  [ -f $$file ] || { echo "views: no $$file, the layout of $(FLOW_VARIANT) is not finished"; exit 1; }; \
	done
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: source database changed"; fi

# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/saker_irc.gds: $(VIEWS_DIR)/source.sum
	cp $(VIEWS_SOURCE)/6_final.gds $@

$(VIEWS_DIR)/saker_irc.lef $(VIEWS_DIR)/saker_irc.v $(VIEWS_DIR)/saker_irc_pg.v &: \
    $(VIEWS_DIR)/source.sum $(VIEWS_SCRIPTS)/layout.tcl
	VIEWS_DIR=$(VIEWS_DIR) $(call views_run,layout.tcl,layout,$(VIEWS_DIR))

# ----------------------------------------------------------------------------
# Parasitics and timing models
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/saker_irc_ss.spef $(VIEWS_DIR)/saker_irc_ff.spef &: \
    $(VIEWS_DIR)/source.sum $(VIEWS_SCRIPTS)/parasitics.tcl
	VIEWS_DIR=$(VIEWS_DIR) $(call views_run,parasitics.tcl,parasitics,$(VIEWS_DIR))

# The skeleton of write_timing_model is written from a copy of the
# constraints without drivers and loads, since it counts the clock port's
# driving cell into every arc. Its values are replaced by arcs.tcl.
$(VIEWS_DIR)/model/%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	sed -E '/^\s*set_(driving_cell|load)\b/d' $< > $@

# arcs.tcl measures with plain clock references in place of the budget
# helper and an ideal edge at every pin.
$(VIEWS_DIR)/model/%_arcs.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	sed -E -e '/^\s*source \/opt\/signoff\/sdc\.tcl/d' -e '/^\s*set_driving_cell\b/d' $< > $@

# One session for each corner and mode, with nothing else loaded. With both
# corners loaded, the fast model gets the slow clock-to-output arcs and
# hides hold at the top.
$(VIEWS_DIR)/model/func_%.raw $(VIEWS_DIR)/clock_arrival_%.tcl &: \
    $(VIEWS_DIR)/saker_irc_%.spef $(VIEWS_DIR)/model/func.sdc $(VIEWS_SCRIPTS)/model.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TAG=$* VIEWS_CORNER=$(views_corner_$*) VIEWS_SDC=$(VIEWS_DIR)/model/func.sdc VIEWS_MODE=func \
	  VIEWS_RAW=$(VIEWS_DIR)/model/func_$*.raw VIEWS_ARRIVAL=$(VIEWS_DIR)/clock_arrival_$*.tcl \
	  $(call views_run,model.tcl,model_func_$*,$(VIEWS_DIR))

$(VIEWS_DIR)/model/shift_%.raw: $(VIEWS_DIR)/saker_irc_%.spef $(VIEWS_DIR)/model/shift.sdc $(VIEWS_SCRIPTS)/model.tcl \
    $(VIEWS_SCRIPTS)/clock_gates.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TAG=$* VIEWS_CORNER=$(views_corner_$*) VIEWS_SDC=$(VIEWS_DIR)/model/shift.sdc VIEWS_MODE=shift \
	  VIEWS_SCRIPTS=$(VIEWS_SCRIPTS) VIEWS_RAW=$@ $(call views_run,model.tcl,model_shift_$*,$(VIEWS_DIR))

# $(call views_arcs,MODE,TAG,LIBRARY,TITLE)
views_arcs = libs=$$($(ORFS) print-$(views_libs_$(2))_LIB_FILES | sed -n "s/^$(views_libs_$(2))_LIB_FILES: //p"); \
             VIEWS_LIBS="$$libs" VIEWS_NETLIST=$(VIEWS_DIR)/saker_irc.v VIEWS_SPEF=$(VIEWS_DIR)/saker_irc_$(2).spef \
             VIEWS_SDC=$(VIEWS_DIR)/model/$(1)_arcs.sdc VIEWS_RAW=$(VIEWS_DIR)/model/$(1)_$(2).raw \
             VIEWS_LIBRARY=$(3) VIEWS_TITLE="$(4)" VIEWS_MODE=$(1) \
             VIEWS_LATE=$(VIEWS_DIR)/$(3).lib.new VIEWS_EARLY=$(VIEWS_DIR)/$(3)_early.lib.new \
             sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/arcs.tcl \
               > $(VIEWS_DIR)/logs/arcs_$(1)_$(2).log 2>&1; \
             grep "^arcs:" $(VIEWS_DIR)/logs/arcs_$(1)_$(2).log; \
             grep -q "^arcs: $(3)_early.lib.new, " $(VIEWS_DIR)/logs/arcs_$(1)_$(2).log && \
             mv $(VIEWS_DIR)/$(3).lib.new $(VIEWS_DIR)/$(3).lib && \
             mv $(VIEWS_DIR)/$(3)_early.lib.new $(VIEWS_DIR)/$(3)_early.lib
views_libs_ss = SLOW
views_libs_ff = FAST

$(VIEWS_DIR)/saker_irc_shift_%.lib $(VIEWS_DIR)/saker_irc_shift_%_early.lib &: \
    $(VIEWS_DIR)/model/shift_%.raw $(VIEWS_DIR)/model/shift_arcs.sdc $(VIEWS_DIR)/saker_irc.v $(VIEWS_SCRIPTS)/arcs.tcl \
    $(VIEWS_SCRIPTS)/clock_gates.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(call views_arcs,shift,$*,saker_irc_shift_$*,$(call uc,$*) and scan shift mode)

$(VIEWS_DIR)/saker_irc_%.lib $(VIEWS_DIR)/saker_irc_%_early.lib &: \
    $(VIEWS_DIR)/model/func_%.raw $(VIEWS_DIR)/model/func_arcs.sdc $(VIEWS_DIR)/saker_irc.v $(VIEWS_SCRIPTS)/arcs.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(call views_arcs,func,$*,saker_irc_$*,$(call uc,$*) and functional mode)

uc = $(subst ss,SS,$(subst ff,FF,$(1)))

.SECONDARY: $(foreach mode,func shift,$(foreach tag,ss ff,$(VIEWS_DIR)/model/$(mode)_$(tag).raw))

# ----------------------------------------------------------------------------
# Constraints of both modes
# ----------------------------------------------------------------------------

# One file a mode and corner, with the corner's mean clock arrival written
# into each port delay, since a chip team has no port budget helper.
$(VIEWS_DIR)/saker_irc_func_%.sdc: $(ROOT)/constraints/func.sdc $(VIEWS_DIR)/clock_arrival_%.tcl \
    $(VIEWS_SCRIPTS)/sdc.tcl
	tclsh $(VIEWS_SCRIPTS)/sdc.tcl $< $(VIEWS_DIR)/clock_arrival_$*.tcl \
	  "$(views_mode_func)" $* $(FLOW_VARIANT) $@

$(VIEWS_DIR)/saker_irc_shift_%.sdc: $(ROOT)/constraints/shift.sdc $(VIEWS_DIR)/clock_arrival_%.tcl \
    $(VIEWS_SCRIPTS)/sdc.tcl
	tclsh $(VIEWS_SCRIPTS)/sdc.tcl $< $(VIEWS_DIR)/clock_arrival_$*.tcl \
	  "$(views_mode_shift)" $* $(FLOW_VARIANT) $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED))
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $^ $(VIEWS_COMMIT_DIR)/

# Reads the views of VIEWS_CHECK_DIR as integration does: OpenROAD places the
# abstract in a larger die and routes to its pins, and OpenSTA times the port
# budgets of both modes against each corner's pair of Liberty models. The die
# is the frozen outline of the design specification (section 7).
VIEWS_DIE := 263.52 133.92

# sta reads no init file, so nothing but the views enters the session.
views-check:
	rm -rf $(VIEWS_CHECK_DIR)/check
	mkdir -p $(VIEWS_CHECK_DIR)/check
	VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIE="$(VIEWS_DIE)" $(call views_run,check_lef.tcl,check_lef,$(VIEWS_CHECK_DIR)/check)
	for tag in ss ff; do \
	  corner=$$([ $$tag = ss ] && echo SLOW || echo FAST); \
	  libs=$$($(ORFS) print-$${corner}_LIB_FILES | sed -n "s/^$${corner}_LIB_FILES: //p"); \
	  for mode in func shift; do \
	    VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_TAG=$$tag VIEWS_MODE=$$mode VIEWS_LIBS="$$libs" \
	      sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/check_model.tcl 2>&1 \
	      | tee $(VIEWS_CHECK_DIR)/check/check_model_$${mode}_$$tag.log; \
	  done; \
	done
	@echo "views-check: passed"

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# Deliberate test bugs: the check must fail on a copy of the views whose
# abstract lacks the pin tone_valid, on one whose functional SDC at SS still
# sources the port budget helper, and on one whose early model at SS is the
# late model renamed.
VIEWS_FAULT = $(VIEWS_DIR)/fault

# $(call views_fault,FOLDER,FILE) links every view but FILE into FOLDER
views_fault = rm -rf $(1) && mkdir -p $(1) && \
              for file in $(filter-out $(2),$(notdir $(VIEWS_FILES))); do ln -s $(VIEWS_DIR)/$$file $(1)/$$file; done

# $(call views_fault_check,FOLDER,CASE) runs views-check on FOLDER, which must fail
views_fault_check = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check \
                         VIEWS_CHECK_DIR=$(1) > $(1)/check.log 2>&1; then \
                      echo "views-check-fault: FAIL $(2) passed"; exit 1; \
                    fi

views-check-fault:
	rm -rf $(VIEWS_FAULT)
	$(call views_fault,$(VIEWS_FAULT)/lef,saker_irc.lef)
	sed '/^  PIN tone_valid$$/,/^  END tone_valid$$/d' $(VIEWS_DIR)/saker_irc.lef > $(VIEWS_FAULT)/lef/saker_irc.lef
	$(call views_fault_check,$(VIEWS_FAULT)/lef,the abstract without tone_valid)
	grep "check_lef: FAIL" $(VIEWS_FAULT)/lef/check.log
	$(call views_fault,$(VIEWS_FAULT)/sdc,saker_irc_func_ss.sdc)
	sed '/^set_load /a source /opt/signoff/sdc.tcl' $(VIEWS_DIR)/saker_irc_func_ss.sdc \
	  > $(VIEWS_FAULT)/sdc/saker_irc_func_ss.sdc
	grep -q "^source /opt/signoff/sdc.tcl$$" $(VIEWS_FAULT)/sdc/saker_irc_func_ss.sdc
	$(call views_fault_check,$(VIEWS_FAULT)/sdc,the SDC that sources the helper)
	grep "check_model: FAIL saker_irc_func_ss.sdc names /opt/signoff" $(VIEWS_FAULT)/sdc/check.log
	$(call views_fault,$(VIEWS_FAULT)/early,saker_irc_ss_early.lib)
	sed 's/^library (saker_irc_ss) {$$/library (saker_irc_ss_early) {/' $(VIEWS_DIR)/saker_irc_ss.lib \
	  > $(VIEWS_FAULT)/early/saker_irc_ss_early.lib
	$(call views_fault_check,$(VIEWS_FAULT)/early,the late model as the early one)
	grep -m 3 "check_model: FAIL u_irc/eq_.*the early model is not in use" $(VIEWS_FAULT)/early/check.log
	@echo "views-check-fault: passed, the check failed on all three faults"
