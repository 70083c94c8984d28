#!/usr/bin/env bash
# ============================================================================
# fault.sh : slice check on a database with a register moved away
# ============================================================================
# Usage: tests/slices/fault.sh [ODB] [OUT_DIR] [THREADS]
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/saker_irc/base/3_place.odb}
out=${2:-build/slices/fault}
threads=${3:-4}
rm -rf "$out"
mkdir -p "$out"
[ -f "$odb" ] || { echo "SLICES FAULT FAIL: no database $odb"; exit 1; }

# Deliberate test bug: one accumulator bit of the covariance slice moves to
# the north-east corner of the core, far from its column
cat > "$out/move.py" <<'PYTHON'
import os
import sys
sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import slices
design, block = slices.load(sys.argv[1])
spec = next(spec for spec in slices.SLICES if spec.name == "covariance")
inst = slices.registers(block, spec)[5][11]
core = block.getCoreArea()
inst.setPlacementStatus("PLACED")
inst.setLocation(core.xMax() - 20 * inst.getMaster().getWidth(), core.yMax() - 4 * inst.getMaster().getHeight())
design.writeDb(sys.argv[2])
with open(sys.argv[3], "w") as moved:
    moved.write(slices.plain_name(inst) + "\n")
print(f"moved {slices.plain_name(inst)}")
PYTHON
openroad -no_splash -exit -threads "$threads" -python "$out/move.py" "$odb" "$out/moved.odb" "$out/moved.txt" > "$out/move.log" 2>&1
grep "^moved" "$out/move.log"

if openroad -no_splash -exit -threads "$threads" -python scripts/check_slices.py "$out/moved.odb" "$out/slices.txt" > "$out/check.log" 2>&1; then
  grep check_slices: "$out/check.log"
  echo "SLICES FAULT FAIL: the database with the moved register passed"
  exit 1
fi
grep check_slices: "$out/check.log"
rm -f "$out/moved.odb"

# The report must name exactly the moved register as displaced
[ -f "$out/slices.txt" ] || { echo "SLICES FAULT FAIL: no report written"; exit 1; }
moved=$(cat "$out/moved.txt")
grep -qF "covariance: $moved at" "$out/slices.txt" || { echo "SLICES FAULT FAIL: $moved not reported"; exit 1; }
grep -q "^displaced        1$" "$out/slices.txt" || { echo "SLICES FAULT FAIL: not exactly one register displaced"; exit 1; }
echo "SLICES FAULT PASS: $moved caught"
