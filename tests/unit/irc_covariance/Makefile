# ============================================================================
# Makefile : irc_covariance unit test
# ============================================================================

UNIT    := irc_covariance
CPT     ?= 2
SEED    ?= 1
ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/$(UNIT)/cpt$(CPT)
SOURCES := $(BUILD)/irc_pkg.sv $(ROOT)/rtl/irc_clock_gate.sv $(ROOT)/rtl/$(UNIT).sv \
           $(ROOT)/tb/tb_cells.sv tb_$(UNIT).sv

.PHONY: test fault check lint synth clean

test: $(BUILD)/obj/sim $(BUILD)/vectors.txt
	$(BUILD)/obj/sim +vectors=$(BUILD)/vectors.txt

# The bench must reject vectors with one flipped bit.
fault: $(BUILD)/obj/sim $(BUILD)/fault.txt
	if $(BUILD)/obj/sim +vectors=$(BUILD)/fault.txt > $(BUILD)/fault.log 2>&1; then \
	  echo "fault not detected"; exit 1; fi
	grep -q "expected" $(BUILD)/fault.log
	@echo "fault detected"

# Both builds, each with its fault case
check:
	$(MAKE) test fault CPT=2
	$(MAKE) test fault CPT=3

# The cell stand-ins share one file, so their file name check is off.
lint: $(BUILD)/irc_pkg.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $(UNIT) $(BUILD)/irc_pkg.sv $(ROOT)/rtl/irc_clock_gate.sv \
	  $(ROOT)/rtl/$(UNIT).sv $(ROOT)/tb/tb_cells.sv

# Generic gate count of the unit alone; the clock gate cell is a black box.
SEQ_LIB := /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

synth: $(BUILD)/irc_pkg.sv
	yosys -q -l $(BUILD)/synth.log -p "read_liberty -lib $(SEQ_LIB); read_slang --ignore-assertions $(BUILD)/irc_pkg.sv \
	  $(ROOT)/rtl/irc_clock_gate.sv $(ROOT)/rtl/$(UNIT).sv; synth -top $(UNIT) -flatten; tee -o $(BUILD)/synth_stat.txt stat"
	grep -E "cells$$" $(BUILD)/synth_stat.txt

# Package copy with the requested CPT
$(BUILD)/irc_pkg.sv: $(ROOT)/rtl/irc_pkg.sv
	mkdir -p $(BUILD)
	sed 's/localparam int CPT\( *\)= 2;/localparam int CPT\1= $(CPT);/' $< > $@
	grep -q 'localparam int CPT *= $(CPT);' $@

$(BUILD)/obj/sim: $(SOURCES)
	verilator --binary --timing -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --build-jobs 2 --top-module tb_$(UNIT) \
	  --Mdir $(BUILD)/obj -o sim $(SOURCES)

$(BUILD)/vectors.txt: gen_$(UNIT).py $(ROOT)/model/irc_arith.py $(BUILD)/irc_pkg.sv
	python3 gen_$(UNIT).py $@ --package $(BUILD)/irc_pkg.sv --seed $(SEED)

$(BUILD)/fault.txt: gen_$(UNIT).py $(ROOT)/model/irc_arith.py $(BUILD)/irc_pkg.sv
	python3 gen_$(UNIT).py $@ --package $(BUILD)/irc_pkg.sv --seed $(SEED) --fault

clean:
	rm -rf $(ROOT)/build/$(UNIT)/cpt*
