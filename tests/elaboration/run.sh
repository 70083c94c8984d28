#!/usr/bin/env bash
# ============================================================================
# run.sh : multiplier counts checked at elaboration
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/elaboration
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

elaborate() {
  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module saker_irc \
    $(echo $files | sed "s#rtl/irc_pkg.sv#$1#") tb/models/*.sv tb/tb_cells.sv > "$2" 2>&1 || return 1
  # An $error at elaboration is reported as USERERROR.
  ! grep -q "%Error\|USERERROR" "$2"
}

# Counts as the package derives them
elaborate rtl/irc_pkg.sv "$out/good.log" || { cat "$out/good.log"; echo "ELABORATION FAIL: package as committed"; exit 1; }

# Deliberate test bug: each count one short of the ceiling of products over CPT
for unit in RESIDUAL COVARIANCE WEIGHTS; do
  sed "s/localparam int ${unit}_MULTIPLIERS *= .*/localparam int ${unit}_MULTIPLIERS = (${unit}_PRODUCTS + CPT - 1) \/ CPT - 1;/" \
    rtl/irc_pkg.sv > "$out/irc_pkg_$unit.sv"
  if elaborate "$out/irc_pkg_$unit.sv" "$out/$unit.log"; then
    echo "ELABORATION FAIL: ${unit}_MULTIPLIERS one short was accepted"
    exit 1
  fi
  grep -m1 "does not cover\|too few multipliers" "$out/$unit.log"
done
echo "ELABORATION PASS"
