#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xprop
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# Compile the RTL with the kit's memory and clock-gate models
echo "xprop: compiling"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -DFUNCTIONAL -o $out/xprop.vvp -s xprop_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  ${XPROP_FILES:-$files} tests/xprop/xprop_tb.v > $out/compile.log 2>&1 || { cat $out/compile.log; exit 1; }

# Simulate in four states
echo "xprop: simulating"
vvp -n $out/xprop.vvp | tee $out/run.log | grep "^xprop\|^XPROP"
grep -q "^XPROP PASS" $out/run.log
