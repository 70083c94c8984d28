#!/usr/bin/env bash
# ============================================================================
# cpt_trial.sh : flat cell count of the RTL at one CPT
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

cpt=${1:-2}
out=build/cpt_trial/cpt$cpt
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i "s/localparam int CPT            = [0-9];/localparam int CPT            = $cpt;/" "$out/rtl/irc_pkg.sv"

# Liberty of the slow corner, LVT logic and sequential cells
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  zcat "$lib/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
done
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$out/rtl/#g")

cat > "$out/trial.ys" <<SCRIPT
read_liberty -lib -ignore_miss_func $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib -ignore_miss_func $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog -sv -lib $FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.sv $FLOW_HOME/platforms/asap7/verilog/fakeram7_64x256.sv
read_verilog -sv -lib tb/models/fakeregfile_64x64.sv
read_slang --ignore-assertions $files --top saker_irc
hierarchy -top saker_irc
synth -top saker_irc -flatten
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *DFFHQx4*
abc -D 889 -liberty $out/SIMPLE_LVT_SS_nldm_211120.lib -liberty $out/AO_LVT_SS_nldm_211120.lib -liberty $out/OA_LVT_SS_nldm_211120.lib -liberty $out/INVBUF_LVT_SS_nldm_220122.lib -dont_use *x1p*
opt_clean
tee -o $out/stat.txt stat
SCRIPT
TMPDIR=/tmp yosys -q -l "$out/trial.log" "$out/trial.ys" > /dev/null
grep -E "^ +[0-9]+ +cells$" "$out/stat.txt" | tail -1
