# ============================================================================
# Makefile : irc_regs unit test, lint and synthesis
# ============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/irc_regs
HERE    := $(ROOT)/tests/unit/irc_regs

RTL     := $(ROOT)/rtl/irc_clock_gate.sv \
           $(ROOT)/rtl/irc_regs_handshake.sv \
           $(ROOT)/rtl/irc_regs.sv
MODELS  := $(HERE)/ICGx1_ASAP7_75t_R.sv $(HERE)/irc_sync_model.sv
TB      := $(HERE)/handshake_monitor.sv $(HERE)/tb_irc_regs.sv

SEEDS   ?= 1 2 3 4
VFLAGS  := --binary --timing -j 2 --timescale 1ps/1ps --top-module tb_irc_regs \
           -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

SIM     := $(BUILD)/sim/Vtb_irc_regs
VALUES  := $(BUILD)/reset_values.hex

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

.PHONY: check test lint synth short-reset four-state mutants all

.DEFAULT_GOAL := check

check: lint test short-reset four-state

all: check mutants synth

test: $(SIM) $(VALUES)
	@for seed in $(SEEDS); do \
	  echo "== seed $$seed"; \
	  $(SIM) +verilator+seed+$$seed +verilator+rand+reset+2 +reset_values=$(VALUES) \
	    > $(BUILD)/seed_$$seed.log 2>&1; status=$$?; \
	  tail -n 20 $(BUILD)/seed_$$seed.log; \
	  if [ $$status -ne 0 ]; then echo "seed $$seed FAILED"; exit 1; fi; \
	done
	@echo "== no metastability model, seed 5"
	@$(SIM) +verilator+seed+5 +verilator+rand+reset+2 +reset_values=$(VALUES) +meta_window=0 \
	  > $(BUILD)/seed_5.log 2>&1 || { tail -n 30 $(BUILD)/seed_5.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/seed_5.log

$(VALUES): $(HERE)/gen_reset_values.py $(ROOT)/model/saker_model.py
	@mkdir -p $(BUILD)
	python3 $(HERE)/gen_reset_values.py $@

$(SIM): $(ROOT)/rtl/irc_sync.sv $(RTL) $(MODELS) $(TB)
	@mkdir -p $(BUILD)/sim
	verilator $(VFLAGS) -Mdir $(BUILD)/sim -o Vtb_irc_regs $(MODELS) $(RTL) $(TB) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -n 40 $(BUILD)/sim/build.log; exit 1; }

# Resets shorter than the minimum must break a crossing or the reset itself,
# which shows that the reset checks can fail.
short-reset: $(SIM) $(VALUES)
	@for option in +core_low_cycles=6 +fabric_low_cycles=2; do \
	  if $(SIM) +verilator+seed+1 +reset_values=$(VALUES) $$option \
	       > $(BUILD)/short_reset.log 2>&1; then \
	    echo "$$option passed, expected a failure"; exit 1; \
	  fi; \
	  echo "$$option fails as expected:"; grep -m 2 ERROR $(BUILD)/short_reset.log; \
	done

# Each mutant of the RTL must fail the test.
mutants: $(VALUES)
	python3 $(HERE)/run_mutants.py --build $(BUILD)/mutants --values $(VALUES)

# Four-state run in Icarus with the kit's cell models. The copy without the
# read data reset must fail it.
CELLS   := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

four-state: $(ROOT)/rtl/irc_sync.sv $(RTL) $(HERE)/four_state_tb.sv
	@mkdir -p $(BUILD)/four_state
	iverilog -g2012 -s four_state_tb -o $(BUILD)/four_state/pass.vvp $(ROOT)/rtl/irc_sync.sv $(RTL) $(CELLS) $(HERE)/four_state_tb.sv
	vvp -n $(BUILD)/four_state/pass.vvp | tee $(BUILD)/four_state/pass.log
	grep -q "^FOUR-STATE PASS" $(BUILD)/four_state/pass.log
	sed "s/      hrdata_q <= '0;/      hrdata_q <= hrdata_q;/" $(ROOT)/rtl/irc_regs.sv > $(BUILD)/four_state/irc_regs.sv
	! cmp -s $(ROOT)/rtl/irc_regs.sv $(BUILD)/four_state/irc_regs.sv
	iverilog -g2012 -s four_state_tb -o $(BUILD)/four_state/fail.vvp $(ROOT)/rtl/irc_sync.sv $(ROOT)/rtl/irc_clock_gate.sv \
	  $(ROOT)/rtl/irc_regs_handshake.sv $(BUILD)/four_state/irc_regs.sv $(CELLS) $(HERE)/four_state_tb.sv
	vvp -n $(BUILD)/four_state/fail.vvp > $(BUILD)/four_state/fail.log
	grep -q "^FOUR-STATE FAIL" $(BUILD)/four_state/fail.log
	@echo "four-state check passes, and fails without the read data reset"

# ----------------------------------------------------------------------------
# Lint and synthesis
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall --top-module irc_regs $(ROOT)/rtl/irc_sync.sv $(RTL) $(HERE)/ICGx1_ASAP7_75t_R.sv

synth:
	@mkdir -p $(BUILD)
	cd $(HERE) && yosys -q -l $(BUILD)/synth.log -s synth.ys
	@echo "generic:"; grep -E "^ +[0-9]+ cells" $(BUILD)/synth_generic.txt
	@echo "ASAP7:";   grep -E "^ +[0-9]+ +(cells|DFF|ICG)" $(BUILD)/synth_asap7.txt
