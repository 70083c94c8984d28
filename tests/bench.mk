# ============================================================================
# bench.mk : bench cases and the top-level testbench runs
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_TOP     := saker_irc_tb
BENCH_PERIOD  ?= 0.889
BENCH_ARGS    ?=
BENCH_RUNS    := workload gaps lengths interferer sinr protocol config saturation \
                 core_reset fabric_reset reset_sweep registers
BENCH_SOURCES := tb/saker_irc_tb.sv
BENCH_CELLS   ?= tb/tb_cells.sv
BENCH_MACROS  ?= $(wildcard tb/models/*.sv)
# The RTL list comes from design.json with its patterns expanded. Packages go
# first, because Verilator needs every package before its first use.
BENCH_RTL     ?= $(shell python3 -c "import glob, json; \
                   files = [f for p in json.load(open('design.json'))['files'] for f in sorted(glob.glob(p))]; \
                   packages = [f for f in files if any(l.startswith('package ') for l in open(f))]; \
                   print(' '.join(packages + [f for f in files if f not in packages]))")
CASE_KINDS    := tone chest expect control
CASE_FILES    := $(foreach run,$(BENCH_RUNS),$(foreach kind,$(CASE_KINDS),tests/cases/$(run).$(kind).hex))

.PHONY: cases bench bench-build

# ----------------------------------------------------------------------------
# Cases from the reference model
# ----------------------------------------------------------------------------

cases:
	python3 tests/gen_cases.py

$(CASE_FILES) &: tests/gen_cases.py model/saker_model.py model/irc_arith.py
	python3 tests/gen_cases.py

# ----------------------------------------------------------------------------
# Bench build and runs
# ----------------------------------------------------------------------------

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Every run is judged by its last line, as sign-off does, and a missing
# BENCH PASS counts as a failure. The lines that Verilator adds at $finish
# (starting with "- ") are not the bench's.
bench: $(BENCH_DIR)/V$(BENCH_TOP) $(CASE_FILES)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/V$(BENCH_TOP) +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    passed=$$((passed + 1)); printf "%-14s PASS %7d ms\n" $$run $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf "%-14s FAIL %7d ms  (%s)\n" $$run $$milliseconds $(BENCH_DIR)/$$run.log; \
	    grep -m 5 "MISMATCH" $(BENCH_DIR)/$$run.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
