# ============================================================================
# parent.mk : flat and model timing of saker_irc inside its parent
# ============================================================================
# Included by the Makefile after views.mk.

PARENT_SCRIPTS    = $(ROOT)/flow/parent
PARENT_DIR       ?= $(VIEWS_DIR)/parent
PARENT_MODELS_DIR ?= $(VIEWS_DIR)
PARENT_SDC_DIR    ?= $(VIEWS_DIR)
PARENT_MODES      ?= func shift
PARENT_RUNS       = $(foreach run,flat model,$(foreach tag,ss ff,$(foreach mode,$(PARENT_MODES),$(run)_$(tag)_$(mode))))
PARENT_JOBS      := 2

# Model files of one corner and mode
parent_models_func  = $(PARENT_MODELS_DIR)/saker_irc_$(1).lib $(PARENT_MODELS_DIR)/saker_irc_$(1)_early.lib
parent_models_shift = $(PARENT_MODELS_DIR)/saker_irc_shift_$(1).lib $(PARENT_MODELS_DIR)/saker_irc_shift_$(1)_early.lib

.PHONY: parent-timing parent-timing-fault parent-timing-old parent-runs
.NOTPARALLEL: parent-timing parent-timing-fault parent-timing-old

# ----------------------------------------------------------------------------
# Parent netlist and parasitics
# ----------------------------------------------------------------------------

$(PARENT_DIR)/saker_parent.v: $(VIEWS_DIR)/saker_irc.v $(PARENT_SCRIPTS)/netlist.py
	@mkdir -p $(@D)
	python3 $(PARENT_SCRIPTS)/netlist.py $< $@

# The block's port nets become nets of the parent, which read_spef -path
# would leave without parasitics.
$(PARENT_DIR)/saker_parent_%.spef: $(VIEWS_DIR)/saker_irc_%.spef $(PARENT_SCRIPTS)/spef.py
	@mkdir -p $(@D)
	python3 $(PARENT_SCRIPTS)/spef.py $< $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call parent_run,RUN,TAG,MODE)
define parent_run
$(PARENT_DIR)/$(1)_$(2)_$(3).tsv: $(PARENT_DIR)/saker_parent.v $(PARENT_SDC_DIR)/saker_irc_$(3)_$(2).sdc \
    $(if $(filter flat,$(1)),$(PARENT_DIR)/saker_parent_$(2).spef $(VIEWS_DIR)/saker_irc.v,$(call parent_models_$(3),$(2))) \
    $(PARENT_SCRIPTS)/timing.tcl $(VIEWS_SCRIPTS)/clock_gates.tcl
	rm -f $$@
	libs=$$$$($(ORFS) print-$(views_libs_$(2))_LIB_FILES | sed -n "s/^$(views_libs_$(2))_LIB_FILES: //p"); \
	PARENT_RUN=$(1) PARENT_CORNER=$(2) PARENT_MODE=$(3) PARENT_LIBS="$$$$libs" \
	  PARENT_BLOCK=$(VIEWS_DIR)/saker_irc.v PARENT_SPEF=$(PARENT_DIR)/saker_parent_$(2).spef \
	  PARENT_MODELS="$(call parent_models_$(3),$(2))" PARENT_NETLIST=$(PARENT_DIR)/saker_parent.v \
	  PARENT_SDC=$(PARENT_SDC_DIR)/saker_irc_$(3)_$(2).sdc PARENT_OUT_DIR=$(PARENT_DIR) \
	  PARENT_CLOCK_GATES=$(VIEWS_SCRIPTS)/clock_gates.tcl \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(PARENT_SCRIPTS)/timing.tcl \
	  > $(PARENT_DIR)/$(1)_$(2)_$(3).log 2>&1 || true; \
	grep "^parent:" $(PARENT_DIR)/$(1)_$(2)_$(3).log || true; \
	grep -q "^parent: $(1) $(2) $(3), [0-9]* rows" $(PARENT_DIR)/$(1)_$(2)_$(3).log
endef
$(foreach run,flat model,$(foreach tag,ss ff,$(foreach mode,func shift,$(eval $(call parent_run,$(run),$(tag),$(mode))))))

parent-runs: $(addprefix $(PARENT_DIR)/,$(addsuffix .tsv,$(PARENT_RUNS)))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each block pin, corner, mode and check must time within 0.5 ps over and
# 10 ps under the flat block on the models.
parent-timing:
	$(MAKE) --no-print-directory -j $(PARENT_JOBS) parent-runs
	python3 $(PARENT_SCRIPTS)/compare.py $(PARENT_DIR) --table $(PARENT_DIR)/parent_timing.rst \
	  --modes $(subst $(space),$(comma),$(PARENT_MODES)) \
	  --title "The following table compares the models in $(PARENT_MODELS_DIR:$(ROOT)/%=%) with the flat block of run $(FLOW_VARIANT) inside the parent." \
	  | tee $(PARENT_DIR)/compare.log

space := $(subst ,, )
comma := ,

# ----------------------------------------------------------------------------
# Models of an earlier commit
# ----------------------------------------------------------------------------

# The functional models committed at PARENT_OLD_COMMIT, under today's parent
# constraints with the derate rule that their own SDC stated (the early
# derate of the cell at 1.0, the late one left to the parent).
PARENT_OLD_COMMIT ?= 0dffc40
PARENT_OLD         = $(VIEWS_DIR)/parent_old
PARENT_OLD_VIEWS   = $(patsubst $(ROOT)/%,%,$(VIEWS_COMMIT_DIR))

parent-timing-old: $(foreach tag,ss ff,$(VIEWS_DIR)/saker_irc_func_$(tag).sdc)
	rm -rf $(PARENT_OLD)
	mkdir -p $(PARENT_OLD)/models $(PARENT_OLD)/sdc
	for file in saker_irc_ss.lib saker_irc_ss_early.lib saker_irc_ff.lib saker_irc_ff_early.lib; do \
	  git -C $(ROOT) show $(PARENT_OLD_COMMIT):$(PARENT_OLD_VIEWS)/$$file > $(PARENT_OLD)/models/$$file || exit 1; \
	done
	for tag in ss ff; do \
	  sed -e '/^set_timing_derate .*saker_irc\*\/saker_irc\]$$/d' -e '$$a set_timing_derate -early 1.0 -cell_delay [get_lib_cells */saker_irc]' \
	    $(VIEWS_DIR)/saker_irc_func_$$tag.sdc > $(PARENT_OLD)/sdc/saker_irc_func_$$tag.sdc; \
	done
	$(MAKE) --no-print-directory parent-timing PARENT_DIR=$(PARENT_OLD) PARENT_MODELS_DIR=$(PARENT_OLD)/models \
	  PARENT_SDC_DIR=$(PARENT_OLD)/sdc PARENT_MODES=func

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------

# Deliberate test bug: the hold arcs of the tones in both SS functional
# models move 5 ps under what the generator wrote, and the check must fail
# on them. The flat runs are shared.
PARENT_FAULT = $(VIEWS_DIR)/parent_fault

parent-timing-fault: parent-runs
	rm -rf $(PARENT_FAULT)
	mkdir -p $(PARENT_FAULT)/models
	cp $(foreach mode,func shift,$(foreach tag,ss ff,$(call parent_models_$(mode),$(tag)))) $(PARENT_FAULT)/models/
	python3 $(PARENT_SCRIPTS)/shift_hold.py --pins 'tone_*' --ps -5 \
	  $(PARENT_FAULT)/models/saker_irc_ss.lib $(PARENT_FAULT)/models/saker_irc_ss_early.lib
	cp $(PARENT_DIR)/saker_parent.v $(PARENT_DIR)/flat_*.tsv $(PARENT_FAULT)/
	$(MAKE) --no-print-directory -j $(PARENT_JOBS) PARENT_DIR=$(PARENT_FAULT) PARENT_MODELS_DIR=$(PARENT_FAULT)/models \
	  $(addprefix $(PARENT_FAULT)/,$(addsuffix .tsv,$(filter model_%,$(PARENT_RUNS))))
	if python3 $(PARENT_SCRIPTS)/compare.py $(PARENT_FAULT) --table $(PARENT_FAULT)/parent_timing.rst \
	     > $(PARENT_FAULT)/check.log 2>&1; then \
	  echo "parent-timing-fault: FAIL the check passed on tone hold arcs 5 ps under the generator's"; exit 1; \
	fi
	grep -m 3 "^parent: FAIL.*tone" $(PARENT_FAULT)/check.log
	@echo "parent-timing-fault: passed, the check failed on the shifted tone hold arcs"
