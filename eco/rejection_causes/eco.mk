# ============================================================================
# eco.mk : the patched sources of release 1.4
# ============================================================================
# Included by the Makefile, which names the folders (ECO_NAME, ECO_DIR,
# ECO_TREE). The frozen sources are release 1.2's. The patches of this
# folder, applied to a copy under build/, give release 1.4: the rejection
# causes of release 1.3 and the estimate-entry mend (design specification,
# sections 9 and 10). The flow synthesizes the copy's RTL.

ECO_STAMPS := $(FLOW_BUILD)/stamps/$(ECO_NAME)

.PHONY: eco-tree eco-bench

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO_INPUTS = $(wildcard $(ECO_DIR)/*.patch) $(ROOT)/scripts/eco_tree.py $(ROOT)/design.json \
             $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.sv $(ROOT)/model/*.py \
                        $(ROOT)/tests/gen_cases.py $(ROOT)/tests/bench.mk)

$(ECO_STAMPS)/tree.sum: FORCE
	@mkdir -p $(@D)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(ECO_INPUTS)) > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_TREE)/design.json ]; then rm $@.new; else mv $@.new $@; echo "stamp: eco tree inputs changed"; fi

$(ECO_TREE)/design.json: $(ECO_STAMPS)/tree.sum
	python3 $(ROOT)/scripts/eco_tree.py $(ECO_DIR) $(ECO_TREE)

eco-tree: $(ECO_TREE)/design.json

# Every run of the patched testbench, from the project's root
eco-bench: $(ECO_TREE)/design.json
	$(MAKE) --no-print-directory -f $(ROOT)/tests/bench.mk bench BENCH_DIR=build/eco/bench \
	  BENCH_SOURCES="$(ECO_TREE)/tb/saker_irc_tb.sv" BENCH_MACROS="$(wildcard $(ROOT)/tb/models/*.sv)" \
	  BENCH_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_TREE)/design.json'))['files']))")" \
	  CASE_FILES= BENCH_ARGS="+cases=$(patsubst $(ROOT)/%,%,$(ECO_TREE))/tests/cases/"

# The update in the closing cycle of an RB-slot changes no cause
# (planted mutant 11), proved on the patched sequencer
.PHONY: eco-proof
eco-proof: $(ECO_TREE)/design.json
	python3 $(ROOT)/tests/eco/update_proof.py
	python3 $(ROOT)/tests/eco/update_proof.py --fault
