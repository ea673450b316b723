#!/usr/bin/env bash
# Pass turnaround measurement
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/turnaround
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

# Build the workload bench with the probe on top
# The bench's own memory models carry the package that it uses for faults.
echo "turnaround: building"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module turnaround_probe -Mdir $out/obj -o probe \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  tb/memory_models.sv $files tb/reconstructor_tb.sv tests/turnaround/turnaround_probe.sv > $out/build.log 2>&1

# Run the power-virus workload, six passes an event
echo "turnaround: running the workload"
$out/obj/probe +test=workload +period_ns=9.433 "$@" | tee $out/run.log | grep -E "turnaround|TURNAROUND|BENCH"
grep -q "^TURNAROUND PASS" $out/run.log
