#!/usr/bin/env bash
# ============================================================================
# fault.sh : inverter block write above position 9
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

# The last block read of the program (I23, position 9) is moved to position
# 10 in a copy of the RTL. The inverter drops that write, and the block
# position check of the unit bench must stop the run. The first argument, if
# given, is the folder for the copy.
copy=${1:-build/irc_inverter_fault}
rm -rf "$copy"
mkdir -p "$copy"
copy=$(cd "$copy" && pwd)
cp -r rtl "$copy/"
sed -i "/\/\/ block I23$/s/4'd9};/4'd10};/" "$copy/rtl/irc_inverter_program.sv"
grep -q "4'd10};  // block I23$" "$copy/rtl/irc_inverter_program.sv" || { echo "fault not planted"; exit 1; }

# Simulation of the copy
if make -C tests/unit/irc_inverter test ROOT="$copy" BUILD="$copy/build" CASES=20 > "$copy/run.log" 2>&1; then
  echo "INVERTER BLOCK FAULT MISSED"
  exit 1
fi
if ! grep -m 1 "block write at position 10" "$copy/run.log"; then
  tail -n 20 "$copy/run.log"
  echo "INVERTER BLOCK FAULT MISSED"
  exit 1
fi
echo "INVERTER BLOCK FAULT CAUGHT"
