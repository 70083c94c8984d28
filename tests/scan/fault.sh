#!/usr/bin/env bash
# ============================================================================
# fault.sh : scan shift check on a netlist with broken chains
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/saker_irc/base/3_place.odb}
out=build/scan/fault
rm -rf "$out"
mkdir -p "$out"
[ -f "$odb" ] || { echo "SCAN FAULT FAIL: no database $odb"; exit 1; }

echo "read_db $odb
write_verilog $out/saker_irc.v" > "$out/write.tcl"
openroad -no_splash -exit -threads 4 "$out/write.tcl" > "$out/write.log" 2>&1

# Deliberate test bug: two flops trade scan inputs and a third has its scan
# input tied low
python3 - "$out" <<'PYTHON'
import re, sys
out = sys.argv[1]
text = open(f"{out}/saker_irc.v").read()
flops = list(re.finditer(r"^ SDFH\w+ \\(\S+)\s+\(.*?\.SI\(([^)]*)\)", text, re.S | re.M))
first, second, tied = flops[1000], flops[6000], flops[9000]
edits = [(first, second.group(2)), (second, first.group(2)), (tied, "1'b0")]
for match, net in sorted(edits, key=lambda edit: -edit[0].start(2)):
    text = text[:match.start(2)] + net + text[match.end(2):]
open(f"{out}/saker_irc_fault.v", "w").write(text)
open(f"{out}/mutated.txt", "w").write("".join(match.group(1) + "\n" for match, _ in edits))
PYTHON

if openroad -no_splash -exit -threads 4 -python scripts/scan_shift.py "$odb" \
     --netlist "$out/saker_irc_fault.v" --out "$out" > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "SCAN FAULT FAIL: the broken netlist passed"
  exit 1
fi
cat "$out/check.log"

# Exactly the chains that hold a mutated flop must fail
python3 - "$out" <<'PYTHON'
import sys
out = sys.argv[1]
mutated = set(open(f"{out}/mutated.txt").read().split())
chain_of = {name: int(index) for index, _, name in (line.split() for line in open(f"{out}/chains.txt"))}
expected = {chain_of[name] for name in mutated}
failed = {int(line.split()[0]) for line in open(f"{out}/report.txt") if line.split()[4] == "FAIL"}
if not expected or failed != expected:
    sys.exit(f"SCAN FAULT FAIL: chains {sorted(failed)} failed, {sorted(expected)} expected")
print(f"SCAN FAULT PASS: chains {sorted(failed)} caught")
PYTHON
