#!/usr/bin/env bash
# Pass turnaround measurement
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/turnaround
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# Build the workload bench with the probe on top
echo "turnaround: building"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module turnaround_probe -Mdir $out/obj -o probe \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $files tb/reconstructor_tb.sv tests/turnaround/turnaround_probe.sv > $out/build.log 2>&1

# Run the power-virus workload, six passes an event
echo "turnaround: running the workload"
$out/obj/probe +test=workload +period_ns=9.433 "$@" | tee $out/run.log | grep -E "turnaround|TURNAROUND|BENCH"
grep -q "^TURNAROUND PASS" $out/run.log
