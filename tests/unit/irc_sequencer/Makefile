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

.PHONY: all test check-fails lint clean

all: test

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

# The checker must reject a corrupted expectation.
check-fails: test
	! python3 sequencer_vectors.py check --directory $(BUILD)/vectors --seeds 1 --inject

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module irc_sequencer \
	  $(ROOT)/rtl/irc_pkg.sv $(ROOT)/rtl/irc_sequencer_counter.sv $(ROOT)/rtl/irc_sequencer.sv

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors
