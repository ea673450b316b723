#!/usr/bin/env bash
# Activity of the steady workload window
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/virus/activity
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench=${ACTIVITY_BENCH:-tb}
netlist=${ACTIVITY_NETLIST:?ACTIVITY_NETLIST names the netlist}
target=${ACTIVITY_FILE:?ACTIVITY_FILE names the SAIF file}
period_ns=9.433
mkdir -p $out "$(dirname "$target")"

fail() {
  echo "ACTIVITY FAIL: $1"
  exit 1
}

# Copy the netlist and the cell models for simulation
[ -f "$netlist" ] || fail "no netlist $netlist"
python3 tests/virus/netlist_copy.py "$netlist" $out/netlist.v || fail "netlist not copied"
python3 tests/virus/cell_models.py $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $out/cells.v || fail "cell models not copied"

# Build the bench on the netlist
# The bench's own memory models replace the kit's where it has them.
# Verilator 5.046 stops with an internal error in its localize step on this
# bench with a working netlist, so its optimizations are off (-O0), and the
# C++ is compiled without optimization to keep the build short. The unnamed
# cells (_12345_) are traced only with --trace-underscore.
echo "activity: building the bench on $netlist"
start=$SECONDS
memories="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
[ -f $bench/memory_models.sv ] && memories=$bench/memory_models.sv
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -DFUNCTIONAL --trace-saif --trace-underscore -O0 -CFLAGS -O0 \
  --top-module activity_probe --Mdir $out/obj -o activity_bench tests/virus/activity.vlt \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/cells.v $memories \
  $out/netlist.v $bench/reconstructor_tb.sv tests/virus/activity_probe.sv > $out/build.log 2>&1 \
  || { grep -m 10 "%Error" $out/build.log; fail "build failed, see $out/build.log"; }
echo "activity: built in $((SECONDS - start)) s"

# Run the whole workload for the verdict and the window
echo "activity: running the workload"
$out/obj/activity_bench +verilator+seed+1 +test=workload +period_ns=$period_ns > $out/full.log 2>&1 || true
grep -E "^FIGURE|^BENCH" $out/full.log || true
grep -q "^BENCH PASS" $out/full.log || fail "the workload bench did not pass on the netlist, see $out/full.log"
from_ns=$(sed -n 's/^FIGURE workload_steady_start_ns //p' $out/full.log)
to_ns=$(sed -n 's/^FIGURE workload_steady_end_ns //p' $out/full.log)
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the bench printed no steady window"

# Run again up to the window's end, tracing only inside it
echo "activity: tracing $from_ns to $to_ns ns"
rm -f $out/raw.saif
$out/obj/activity_bench +verilator+seed+1 +test=workload +period_ns=$period_ns \
  +activity_from_ns=$from_ns +activity_to_ns=$to_ns +activity_file=$out/raw.saif > $out/window.log 2>&1 || true
grep -q "^ACTIVITY END" $out/window.log || fail "the traced run did not reach the window's end, see $out/window.log"
[ -s $out/raw.saif ] || fail "no SAIF written"

# Limit the durations to the window
python3 tests/virus/window_saif.py $out/raw.saif "$target" --from-ns $from_ns --to-ns $to_ns --netlist "$netlist" \
  || fail "SAIF not rewritten"
rm -f $out/raw.saif
echo "activity: $(du -h "$target" | cut -f1) in $target"
