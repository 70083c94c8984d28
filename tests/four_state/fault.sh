#!/usr/bin/env bash
# ============================================================================
# fault.sh : four-state check against an output without reset
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

# Deliberate test bug: the reset of the output delay line is removed in a copy
# of the project, and the four-state run must then fail.
# The fault goes into the frozen RTL also when the check itself ran on the
# ECO's patched sources.
# Each design has its own copy, so that both layouts can be checked at once.
design=${FOUR_STATE_DESIGN:-design.json}
copy=build/four_state_fault/frozen
if [ "$design" != design.json ]; then
  copy=build/four_state_fault/$(basename "$(dirname "$design")")
fi
unset FOUR_STATE_DESIGN
rm -rf "$copy"
mkdir -p "$copy"
cp -r design.json rtl tb tests "$copy/"
sed -i "s/^      present_line_q <= '0;$/      present_line_q <= present_line_q;/" "$copy/rtl/irc_sequencer.sv"
grep -q "present_line_q <= present_line_q;" "$copy/rtl/irc_sequencer.sv" || { echo "fault not planted"; exit 1; }
if (cd "$copy" && tests/four_state/run.sh > run.log 2>&1); then
  echo "FOUR-STATE FAULT MISSED"
  exit 1
fi
grep "unknown core output" "$copy/run.log" | head -2
echo "FOUR-STATE FAULT CAUGHT"
