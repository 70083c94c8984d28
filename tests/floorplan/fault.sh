#!/usr/bin/env bash
# ============================================================================
# fault.sh : floorplan check on a database with M7 covered by supply
# ============================================================================
# Usage: tests/floorplan/fault.sh [ODB] [VARIANT] [THREADS]; the plan of VARIANT is read.
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=${2:-base}
odb=${1:-build/flow/results/asap7/saker_irc/$variant/3_place.odb}
threads=${3:-4}
out=build/floorplan/fault
rm -rf "$out"
mkdir -p "$out"
[ -f "$odb" ] || { echo "FLOORPLAN FAULT FAIL: no database $odb"; exit 1; }

# Deliberate test bug: a VDD strap on M7 as wide as a fifth of the core
cat > "$out/strap.py" <<'PYTHON'
import sys
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
core = block.getCoreArea()
layer = block.getDataBase().getTech().findLayer("M7")
swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
odb.dbSBox_create(swire, layer, core.xMin(), core.yMin(), core.xMax(),
                  core.yMin() + core.dy() // 5, "STRIPE")
design.writeDb(sys.argv[2])
print("added an M7 strap over a fifth of the core")
PYTHON
openroad -no_splash -exit -threads "$threads" -python "$out/strap.py" "$odb" "$out/strap.odb" > "$out/strap.log" 2>&1
grep "added" "$out/strap.log"

if make --no-print-directory check-floorplan FLOW_VARIANT="$variant" NUM_CORES="$threads" CHECK_ODB="$(pwd)/$out/strap.odb" > "$out/check.log" 2>&1; then
  grep check_floorplan: "$out/check.log"
  echo "FLOORPLAN FAULT FAIL: the database with the strap passed"
  exit 1
fi
grep check_floorplan: "$out/check.log"
grep -q "supply straps take" "$out/check.log" || { echo "FLOORPLAN FAULT FAIL: no supply share reported"; exit 1; }
rm -f "$out/strap.odb"
echo "FLOORPLAN FAULT PASS"
