# ============================================================================
# Makefile : irc_sequencer unit test
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/irc_sequencer
SEEDS     ?= 8
SOURCES   := $(ROOT)/rtl/irc_pkg.sv \
             $(ROOT)/rtl/irc_sequencer_counter.sv \
             $(ROOT)/rtl/irc_sequencer.sv \
             $(ROOT)/rtl/irc_tone_buffer.sv \
             $(ROOT)/rtl/irc_chest_buffer.sv \
             $(ROOT)/rtl/irc_weight_buffer.sv \
             $(ROOT)/tb/models/fakeram7_256x32.sv \
             $(ROOT)/tb/models/fakeram7_64x256.sv \
             $(ROOT)/tb/models/fakeregfile_64x64.sv \
             irc_sequencer_tb.sv
SIMULATOR := $(BUILD)/obj/irc_sequencer_tb

.PHONY: all test exhaust cpt3 four-state check-fails check-assertions lint clean

all: test exhaust cpt3 four-state check-assertions check-fails

$(SIMULATOR): $(SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal --assert -Wno-UNUSEDPARAM \
	  --top-module irc_sequencer_tb -Mdir $(BUILD)/obj -o irc_sequencer_tb $(SOURCES) > $(BUILD)/build.log

test: $(SIMULATOR)
	python3 sequencer_vectors.py generate --directory $(BUILD)/vectors --seeds $(SEEDS)
	for seed in $$(seq 0 $$(($(SEEDS) - 1))); do \
	  $(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_$$seed.txt +log=$(BUILD)/vectors/log_$$seed.txt \
	    > $(BUILD)/vectors/run_$$seed.txt 2>&1 || exit 1; \
	done
	python3 sequencer_vectors.py check --directory $(BUILD)/vectors --seeds $(SEEDS)

# Weights that never release their estimate entry use up the free list.
exhaust: $(SIMULATOR)
	python3 sequencer_vectors.py generate --exhaust --directory $(BUILD)/vectors
	$(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_exhaust.txt +log=$(BUILD)/vectors/log_exhaust.txt \
	  +no_release=1 > $(BUILD)/vectors/run_exhaust.txt 2>&1
	python3 sequencer_vectors.py check --exhaust --directory $(BUILD)/vectors

# The same run on a build at three cycles per tone, from a copy of the
# package with CPT changed.
CPT3_PACKAGE := $(BUILD)/cpt3/irc_pkg.sv

$(CPT3_PACKAGE): $(ROOT)/rtl/irc_pkg.sv
	mkdir -p $(BUILD)/cpt3
	sed 's/localparam int CPT            = 2;/localparam int CPT            = 3;/' $< > $@
	grep -q 'CPT            = 3;' $@

cpt3: $(CPT3_PACKAGE) $(SOURCES)
	verilator --binary --timing -j 2 -Wno-fatal --assert -Wno-UNUSEDPARAM \
	  --top-module irc_sequencer_tb -Mdir $(BUILD)/cpt3/obj -o irc_sequencer_tb \
	  $(CPT3_PACKAGE) $(filter-out $(ROOT)/rtl/irc_pkg.sv,$(SOURCES)) > $(BUILD)/cpt3/build.log
	python3 sequencer_vectors.py generate --cpt 3 --directory $(BUILD)/cpt3/vectors --seeds $(SEEDS)
	for seed in $$(seq 0 $$(($(SEEDS) - 1))); do \
	  $(BUILD)/cpt3/obj/irc_sequencer_tb +stimulus=$(BUILD)/cpt3/vectors/stimulus_$$seed.txt \
	    +log=$(BUILD)/cpt3/vectors/log_$$seed.txt > $(BUILD)/cpt3/vectors/run_$$seed.txt 2>&1 || exit 1; \
	done
	python3 sequencer_vectors.py check --cpt 3 --directory $(BUILD)/cpt3/vectors --seeds $(SEEDS)

# Icarus keeps unknown values, so this run also shows that no control
# output is unknown after reset.
four-state: $(SOURCES)
	mkdir -p $(BUILD)/vectors
	iverilog -g2012 -o $(BUILD)/irc_sequencer_tb.vvp $(SOURCES)
	python3 sequencer_vectors.py generate --directory $(BUILD)/vectors --seeds $(SEEDS)
	for seed in $$(seq 0 $$(($(SEEDS) - 1))); do \
	  vvp -n $(BUILD)/irc_sequencer_tb.vvp +stimulus=$(BUILD)/vectors/stimulus_$$seed.txt \
	    +log=$(BUILD)/vectors/four_state_$$seed.txt > $(BUILD)/vectors/four_state_run_$$seed.txt 2>&1 || exit 1; \
	done
	python3 sequencer_vectors.py check --directory $(BUILD)/vectors --seeds $(SEEDS) --log four_state

# The checker must reject a corrupted expectation.
check-fails: test
	! python3 sequencer_vectors.py check --directory $(BUILD)/vectors --seeds 1 --inject

# A late inverter and late weights must trip the hazard assertions.
check-assertions: $(SIMULATOR)
	python3 sequencer_vectors.py generate --directory $(BUILD)/vectors --seeds 1
	! $(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_0.txt +log=$(BUILD)/vectors/late_inverter.txt \
	  +inverter_extra=10 > $(BUILD)/vectors/late_inverter_run.txt 2>&1
	grep -q "inverter_idle_at_start" $(BUILD)/vectors/late_inverter_run.txt
	! $(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_0.txt +log=$(BUILD)/vectors/late_weights.txt \
	  +weights_delay=100 > $(BUILD)/vectors/late_weights_run.txt 2>&1
	grep -q "weight_read_after_write" $(BUILD)/vectors/late_weights_run.txt
	@echo "irc_sequencer assertions: both hazards detected"

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_sequencer \
	  $(ROOT)/rtl/irc_pkg.sv $(ROOT)/rtl/irc_sequencer_counter.sv $(ROOT)/rtl/irc_sequencer.sv

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors
