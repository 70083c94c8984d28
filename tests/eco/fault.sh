#!/usr/bin/env bash
# ============================================================================
# fault.sh : the ECO tree fails on a patch that does not apply
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/eco/fault
rm -rf "$out"
mkdir -p "$out/patches"
cp eco/rejection_causes/*.patch "$out/patches/"

# One context line of the first hunk no longer matches the frozen source.
first=$(ls "$out"/patches/*.patch | head -n 1)
line=$(grep -n -m 1 '^ ' "$first" | cut -d: -f1)
sed -i "${line}s/\$/ deliberate test bug/" "$first"

if python3 scripts/eco_tree.py "$out/patches" "$out/tree" > "$out/log.txt" 2>&1; then
  echo "eco-tree-fault: FAIL, a damaged patch was applied"
  exit 1
fi
grep -q "does not apply cleanly" "$out/log.txt" || { cat "$out/log.txt"; echo "eco-tree-fault: FAIL, no patch error reported"; exit 1; }
echo "eco-tree-fault: PASS, the damaged patch was refused"
