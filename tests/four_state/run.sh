#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state simulation of the RTL in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# FOUR_STATE_DESIGN names another design description, such as that of the
# ECO's patched sources.
design=${FOUR_STATE_DESIGN:-design.json}
out=build/four_state
if [ "$design" != design.json ]; then
  out=build/four_state/$(basename "$(dirname "$design")")
fi
mkdir -p "$out"
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# Icarus cannot parse every construct of the RTL, so Yosys elaborates it into
# plain Verilog first. Flip-flops stay behavioural, so unknown values still
# propagate as four-state values.
yosys -q -l "$out/elaborate.log" -p "
  read_verilog -sv tb/tb_cells.sv
  read_verilog -sv -lib tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv
  read_slang --ignore-assertions $sources --top saker_irc
  hierarchy -top saker_irc
  proc
  opt_clean
  write_verilog -noattr $out/saker_irc_elaborated.v"

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  "$out/saker_irc_elaborated.v" tb/models/*.sv tests/four_state/four_state_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log"
