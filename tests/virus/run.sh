#!/usr/bin/env bash
# Power-virus check of the workload
set -euo pipefail
cd "$(dirname "$0")/../.."

root=$PWD
out=build/virus
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
case_name=${VIRUS_CASE:-workload}
bench=${VIRUS_BENCH:-tb}
mkdir -p $out

fail() {
  echo "VIRUS FAIL: $1"
  exit 1
}

# Build the bench with the probe on top
# The bench's own memory models replace the kit's where it has them.
echo "virus: building"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
memories="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
[ -f $bench/memory_models.sv ] && memories=$bench/memory_models.sv
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module virus_probe -Mdir $out/obj -o probe \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $memories $files $bench/reconstructor_tb.sv tests/virus/virus_probe.sv > $out/build.log 2>&1 \
  || { grep -m 10 "%Error" $out/build.log; fail "build failed, see $out/build.log"; }

# Run the workload bench, or another case in its place
# The bench reads tests/cases/workload.* from its working folder, so a case
# other than the workload runs in a scratch folder that links it under that name.
folder=$root
logs=$root/$out
if [ "$case_name" != workload ]; then
  folder=$root/$out/case_$case_name
  logs=$folder
  rm -rf $folder
  mkdir -p $folder/tests/cases
  for kind in beats counts results; do
    [ -f tests/cases/$case_name.$kind.hex ] || fail "no case tests/cases/$case_name.$kind.hex"
    ln -s $root/tests/cases/$case_name.$kind.hex $folder/tests/cases/workload.$kind.hex
  done
  echo "virus: running case $case_name as the workload"
else
  echo "virus: running the workload"
fi
rm -f $logs/trace.txt
(cd $folder && $root/$out/obj/probe +verilator+seed+1 +test=workload +period_ns=9.433 +virus_trace=$logs/trace.txt) \
  > $logs/run.log 2>&1 || true
grep -E "^FIGURE|^BENCH" $logs/run.log || true

# Judge the steady window
python3 tests/virus/virus_check.py --log $logs/run.log --trace $logs/trace.txt --period-ns 9.433
