# ============================================================================
# Makefile : saker_irc top-level smoke test
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/irc_sequencer/saker_irc
SEEDS     ?= 2
PACKAGES  := $(shell grep -l '^package' $(ROOT)/rtl/*.sv)
SOURCES   := $(PACKAGES) \
             $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/*.sv)) \
             $(wildcard $(ROOT)/tb/models/fakeram*.sv) \
             $(ROOT)/tb/models/fakeregfile_64x64.sv \
             $(ROOT)/tb/tb_cells.sv \
             saker_irc_smoke_tb.sv
SIMULATOR := $(BUILD)/obj/saker_irc_smoke_tb

.PHONY: all test check-fails clean

all: test

$(SIMULATOR): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --assert -Wno-UNUSEDPARAM --timescale 1ns/1ps \
	  --top-module saker_irc_smoke_tb -Mdir $(BUILD)/obj -o saker_irc_smoke_tb $(SOURCES) > $(BUILD)/build.log

test: $(SIMULATOR)
	python3 smoke_vectors.py generate --directory $(BUILD)/vectors --seeds $(SEEDS)
	for seed in $$(seq 0 $$(($(SEEDS) - 1))); do \
	  $(SIMULATOR) +stimulus=$(BUILD)/vectors/stimulus_$$seed.txt +commands=$(BUILD)/vectors/commands_$$seed.txt \
	    +log=$(BUILD)/vectors/log_$$seed.txt > $(BUILD)/vectors/run_$$seed.txt 2>&1 || exit 1; \
	done
	python3 smoke_vectors.py check --directory $(BUILD)/vectors --seeds $(SEEDS)

# The check must reject a corrupted expectation.
check-fails: test
	! python3 smoke_vectors.py check --directory $(BUILD)/vectors --seeds 1 --inject

clean:
	rm -rf $(BUILD)
