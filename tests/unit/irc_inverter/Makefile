# ============================================================================
# Makefile : unit test of irc_inverter
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/irc_inverter
TEST  := $(abspath .)
CASES ?= 4000
SEED  ?= 1

RTL := $(ROOT)/rtl/irc_pkg.sv \
       $(ROOT)/rtl/irc_inverter_program.sv \
       $(ROOT)/rtl/irc_clock_gate.sv \
       $(ROOT)/rtl/irc_inverter_multiplier.sv \
       $(ROOT)/rtl/irc_inverter_fma.sv \
       $(ROOT)/rtl/irc_inverter_reciprocal.sv \
       $(ROOT)/rtl/irc_inverter_convert.sv \
       $(ROOT)/rtl/irc_inverter.sv

.PHONY: test program lint synth check-fails clean

test: $(BUILD)/sim/Virc_inverter_tb
	python3 $(TEST)/vectors.py --cases $(CASES) --seed $(SEED) --output $(BUILD)/vectors.txt
	$(BUILD)/sim/Virc_inverter_tb +vectors=$(BUILD)/vectors.txt | tee $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log

# The schedule generator checks its own program against the model first.
program:
	python3 $(ROOT)/scripts/inverter_schedule.py
	git -C $(ROOT) diff --exit-code -- rtl/irc_inverter_program.sv

$(BUILD)/sim/Virc_inverter_tb: $(RTL) $(TEST)/irc_inverter_tb.sv $(TEST)/icg_model.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing --assert -j 2 -Wno-fatal --top-module irc_inverter_tb \
	  -Mdir $(BUILD)/sim $(TEST)/icg_model.sv $(RTL) $(TEST)/irc_inverter_tb.sv > $(BUILD)/verilate.log

lint:
	verilator --lint-only -Wall --top-module irc_inverter $(TEST)/lint.vlt $(RTL) $(TEST)/icg_model.sv

# ASAP7 LVT cells at the slow corner, mapped by ABC at the 889 ps clock
FLOW_HOME ?= /opt/orfs/flow
NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBS      := SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122
LIBERTY    = $(foreach lib,$(LIBS),-liberty $(BUILD)/lib/$(lib).lib)

synth:
	mkdir -p $(BUILD)/lib
	for lib in $(LIBS); do zcat $(NLDM)/asap7sc7p5t_$$lib.lib.gz > $(BUILD)/lib/$$lib.lib; done
	cp $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(BUILD)/lib/SEQ.lib
	yosys -q -p "read_slang $(RTL) $(TEST)/icg_model.sv --top irc_inverter; \
	  synth -top irc_inverter; dfflibmap -liberty $(BUILD)/lib/SEQ.lib; \
	  abc -D 889 $(LIBERTY); opt_clean; \
	  tee -o $(BUILD)/synth_stat.txt stat $(LIBERTY) -liberty $(BUILD)/lib/SEQ.lib" > $(BUILD)/synth.log
	grep -E 'cells$$|DFF|Chip area' $(BUILD)/synth_stat.txt

# Both runs must fail: a corrupted expected value and starts 100 cycles apart.
check-fails: $(BUILD)/sim/Virc_inverter_tb
	python3 $(TEST)/vectors.py --cases 20 --seed 7 --output $(BUILD)/vectors_bad.txt
	awk 'NR == 5 { $$8 = ($$8 == "0") ? "1" : "0" } { print }' $(BUILD)/vectors_bad.txt > $(BUILD)/vectors_corrupt.txt
	! $(BUILD)/sim/Virc_inverter_tb +vectors=$(BUILD)/vectors_corrupt.txt > $(BUILD)/corrupt.log 2>&1
	grep -q 'FAIL: 1 of 20' $(BUILD)/corrupt.log
	! $(BUILD)/sim/Virc_inverter_tb +vectors=$(BUILD)/vectors_bad.txt +start_gap=100 > $(BUILD)/early.log 2>&1
	grep -q 'start_spacing' $(BUILD)/early.log
	@echo "check-fails: both bad inputs were caught"

clean:
	rm -rf $(BUILD)
