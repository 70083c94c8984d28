# ============================================================================
# Makefile : irc_apply unit test
# ============================================================================

UNIT    := irc_apply
CPT     ?= 2
SEED    ?= 1
ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/$(UNIT)/cpt$(CPT)
SOURCES := $(BUILD)/irc_pkg.sv $(ROOT)/rtl/irc_clock_gate.sv $(ROOT)/rtl/$(UNIT).sv \
           ../irc_covariance/ICGx1_ASAP7_75t_R.sv tb_$(UNIT).sv

.PHONY: test fault lint clean

test: $(BUILD)/obj/sim $(BUILD)/vectors.txt
	$(BUILD)/obj/sim +vectors=$(BUILD)/vectors.txt

# The bench must reject vectors with one flipped bit.
fault: $(BUILD)/obj/sim $(BUILD)/fault.txt
	if $(BUILD)/obj/sim +vectors=$(BUILD)/fault.txt > $(BUILD)/fault.log 2>&1; then \
	  echo "fault not detected"; exit 1; fi
	grep -q "expected" $(BUILD)/fault.log
	@echo "fault detected"

lint: $(BUILD)/irc_pkg.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(UNIT) $(BUILD)/irc_pkg.sv $(ROOT)/rtl/irc_clock_gate.sv \
	  $(ROOT)/rtl/$(UNIT).sv ../irc_covariance/ICGx1_ASAP7_75t_R.sv

# Package copy with the requested CPT
$(BUILD)/irc_pkg.sv: $(ROOT)/rtl/irc_pkg.sv
	mkdir -p $(BUILD)
	sed 's/localparam int CPT\( *\)= 2;/localparam int CPT\1= $(CPT);/' $< > $@
	grep -q 'localparam int CPT *= $(CPT);' $@

$(BUILD)/obj/sim: $(SOURCES)
	verilator --binary --timing -Wall -Wno-UNUSEDPARAM --build-jobs 2 --top-module tb_$(UNIT) \
	  --Mdir $(BUILD)/obj -o sim $(SOURCES)

$(BUILD)/vectors.txt: gen_$(UNIT).py $(ROOT)/model/irc_arith.py
	mkdir -p $(BUILD)
	python3 gen_$(UNIT).py $@ --cpt $(CPT) --seed $(SEED)

$(BUILD)/fault.txt: gen_$(UNIT).py $(ROOT)/model/irc_arith.py
	mkdir -p $(BUILD)
	python3 gen_$(UNIT).py $@ --cpt $(CPT) --seed $(SEED) --fault

clean:
	rm -rf $(ROOT)/build/$(UNIT)/cpt*
