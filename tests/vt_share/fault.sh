#!/usr/bin/env bash
# ============================================================================
# fault.sh : SLVT share check on a database with swapped cells
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/saker_irc/base/3_place.odb}
out=build/vt_share/fault
rm -rf "$out"
mkdir -p "$out"
[ -f "$odb" ] || { echo "VT SHARE FAULT FAIL: no database $odb"; exit 1; }

# Deliberate test bug: two of every five LVT cells move to their SLVT twin
cat > "$out/swap.py" <<'PYTHON'
import sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
database = design.getBlock().getDataBase()
swapped = 0
for position, inst in enumerate(design.getBlock().getInsts()):
    name = inst.getMaster().getName()
    twin = database.findMaster(name[:-1] + "SL") if name.endswith("_L") else None
    if twin and inst.getMaster().getType() == "CORE" and position % 5 < 2:
        inst.swapMaster(twin)
        swapped += 1
design.writeDb(sys.argv[2])
print(f"swapped {swapped} cells to SLVT")
PYTHON
openroad -no_splash -exit -threads 4 -python "$out/swap.py" "$odb" "$out/slvt.odb" > "$out/swap.log" 2>&1
grep swapped "$out/swap.log"

if openroad -no_splash -exit -threads 4 -python scripts/vt_share.py "$out/slvt.odb" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "VT SHARE FAULT FAIL: the swapped database passed"
  exit 1
fi
cat "$out/check.log"
grep -q "above the limit" "$out/check.log" || { echo "VT SHARE FAULT FAIL: no share reported"; exit 1; }
rm -f "$out/slvt.odb"
echo "VT SHARE FAULT PASS"
