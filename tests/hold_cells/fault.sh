#!/usr/bin/env bash
# ============================================================================
# fault.sh : hold cell count check against a limit below the count
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/saker_irc/eco_r3/6_final.odb}
out=build/hold_cells/fault
rm -rf "$out"
mkdir -p "$out"
[ -f "$odb" ] || { echo "HOLD CELLS FAULT FAIL: no database $odb"; exit 1; }

# Count without a limit
if ! openroad -no_splash -exit -python -threads 4 scripts/hold_cells.py "$odb" --report "$out/count.txt" > "$out/count.log" 2>&1; then
  cat "$out/count.log"
  echo "HOLD CELLS FAULT FAIL: the check did not run on $odb"
  exit 1
fi
total=$(awk '$1 == "total" { gsub(",", "", $NF); print $NF }' "$out/count.txt")
[ -n "$total" ] && [ "$total" -gt 0 ] || { echo "HOLD CELLS FAULT FAIL: no count in $out/count.txt"; exit 1; }

# A limit one below the count
limit=$((total - 1))
if openroad -no_splash -exit -python -threads 4 scripts/hold_cells.py "$odb" --max "$limit" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "HOLD CELLS FAULT FAIL: $total hold cells passed a limit of $limit"
  exit 1
fi
cat "$out/check.log"
grep -q "above the limit" "$out/check.log" || { echo "HOLD CELLS FAULT FAIL: no count reported"; exit 1; }
echo "HOLD CELLS FAULT PASS"
