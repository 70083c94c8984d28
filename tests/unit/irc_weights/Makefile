# ============================================================================
# Makefile : unit test of the weight generator
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/irc_weights
CASES   ?= 600
SEED    ?= 1
JOBS    ?= 2

RTL     := $(ROOT)/rtl/irc_clock_gate.sv \
           $(ROOT)/rtl/irc_weights_product.sv \
           $(ROOT)/rtl/irc_weights_lane.sv \
           $(ROOT)/rtl/irc_weights_reciprocal.sv \
           $(ROOT)/rtl/irc_weights_sinr.sv \
           $(ROOT)/rtl/irc_weights.sv
BENCH   := $(ROOT)/tb/tb_cells.sv tb_irc_weights.sv
VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) --top-module tb_irc_weights \
                   -Wno-DECLFILENAME

.PHONY: test cpt3 check-fails lint synth timing clean

# ----------------------------------------------------------------------------
# Bit-exact run at the package CPT, and at CPT = 3 from an edited package copy
# ----------------------------------------------------------------------------

test: $(BUILD)/cpt2/obj/Vtb_irc_weights $(BUILD)/vectors/count.hex
	$< +vectors=$(BUILD)/vectors | tee $(BUILD)/cpt2/run.log

cpt3: $(BUILD)/cpt3/obj/Vtb_irc_weights $(BUILD)/vectors/count.hex
	$< +vectors=$(BUILD)/vectors | tee $(BUILD)/cpt3/run.log

$(BUILD)/vectors/count.hex: gen_vectors.py $(ROOT)/model/irc_arith.py
	python3 gen_vectors.py --out $(BUILD)/vectors --cases $(CASES) --seed $(SEED)

$(BUILD)/cpt2/irc_pkg.sv: $(ROOT)/rtl/irc_pkg.sv
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/cpt3/irc_pkg.sv: $(ROOT)/rtl/irc_pkg.sv
	mkdir -p $(@D)
	sed -e 's/localparam int CPT            = 2;/localparam int CPT            = 3;/' $< > $@
	grep -q 'CPT            = 3;' $@

$(BUILD)/%/obj/Vtb_irc_weights: $(BUILD)/%/irc_pkg.sv $(RTL) $(BENCH)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$*/obj $(BUILD)/$*/irc_pkg.sv $(RTL) $(BENCH) \
	  > $(BUILD)/$*/verilator.log 2>&1 || (tail -40 $(BUILD)/$*/verilator.log; false)

# ----------------------------------------------------------------------------
# The checks must fail on a corrupted word, a deadline that is too short and
# a seed table that breaks the reciprocal bounds
# ----------------------------------------------------------------------------

check-fails: $(BUILD)/cpt2/obj/Vtb_irc_weights
	python3 gen_vectors.py --out $(BUILD)/corrupt --cases 40 --seed $(SEED) --corrupt
	! $< +vectors=$(BUILD)/corrupt > $(BUILD)/cpt2/corrupt.log 2>&1
	grep -q 'case 20 word 5' $(BUILD)/cpt2/corrupt.log
	python3 gen_vectors.py --out $(BUILD)/deadline --cases 40 --seed $(SEED)
	! $< +vectors=$(BUILD)/deadline +first_budget=20 > $(BUILD)/cpt2/deadline.log 2>&1
	grep -q 'deadline' $(BUILD)/cpt2/deadline.log
	! python3 -c "import gen_vectors as g; g.RECIPROCAL_TABLE[0] += 3000; g.check_reciprocal_bounds()" 2> /dev/null
	@echo "PASS check-fails: a corrupted word, a short deadline and a bad seed were caught"

# ----------------------------------------------------------------------------
# Lint and a quick synthesis of the unit alone
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall --top-module irc_weights lint.vlt $(ROOT)/rtl/irc_pkg.sv $(ROOT)/tb/tb_cells.sv $(RTL)

LIBRARY := /opt/orfs/flow/platforms/asap7/lib/NLDM

synth:
	mkdir -p $(BUILD)/synth/lib
	for group in AO INVBUF OA SIMPLE; do \
	  zcat $(LIBRARY)/asap7sc7p5t_$${group}_LVT_SS_nldm_2*.lib.gz > $(BUILD)/synth/lib/$${group}_LVT_SS.lib; \
	done
	cp $(LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/synth/lib/SEQ_LVT_SS.lib
	mkdir -p $(BUILD)/synth/lib_rvt
	cp $(LIBRARY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(BUILD)/synth/lib_rvt/SEQ_RVT_SS.lib
	yosys -q -l $(BUILD)/synth/yosys.log -c synth_unit.tcl > /dev/null
	grep -E "cells|Chip area" $(BUILD)/synth/generic_stat.txt $(BUILD)/synth/mapped_stat.txt

timing: synth
	sta -no_splash -exit sta_unit.tcl > $(BUILD)/synth/sta.log 2>&1
	grep -E "^wns|^tns" $(BUILD)/synth/sta.log

clean:
	rm -rf $(BUILD)
