#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=${XPROP_NETLIST:-}
if [ -n "$netlist" ]; then
  out=${XPROP_OUT:-build/xprop/netlist}
else
  out=${XPROP_OUT:-build/xprop}
fi
mkdir -p $out

# Take the RTL, or a netlist with its instance names made legal
if [ -n "$netlist" ]; then
  echo "xprop: netlist $netlist"
  [ -f "$netlist" ] || { echo "xprop: $netlist not found"; exit 1; }

  # Rename every instance that has the name of a net. Icarus keeps nets and
  # instances in one name space, and the clock tree names its branch buffers
  # after the nets they drive.
  python3 - "$netlist" $out/netlist.v <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))
renamed = []

def rename(match):
    if match.group(2) not in nets:
        return match.group(0)
    renamed.append(match.group(2))
    return f"{match.group(1)}{match.group(2)}_instance "

text = re.sub(r"^(\s*(?:sg13g2|RM_IHPSG13)_\w+\s+)(\S+)\s", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"xprop: {len(renamed)} instances renamed that share a net's name: {' '.join(renamed)}")
PYTHON
  design=$out/netlist.v
else
  design=${XPROP_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
fi

# Compile with the kit's cell and memory models
echo "xprop: compiling"
iverilog -g2012 -DFUNCTIONAL -o $out/xprop.vvp -s xprop_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $design tests/xprop/xprop_tb.v > $out/compile.log 2>&1 || { grep -v "sorry: ifnone" $out/compile.log; exit 1; }

# Simulate in four states
echo "xprop: simulating"
vvp -n $out/xprop.vvp | tee $out/run.log | grep "^xprop\|^XPROP"
grep -q "^XPROP PASS" $out/run.log
