#!/usr/bin/env bash
# Testbench build and runs
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period_ns=9.433
budget_seconds=40

runs=(
  "+test=workload"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=config"
  "+test=malformed +seed=1"
  "+test=geometry"
  "+test=gridload"
  "+test=tap_bist +seed=1"
  "+test=tap_bist +seed=2"
  "+test=resets +seed=1"
  "+test=resets +seed=2"
  "+test=resets +seed=3"
  "+test=realign_edges"
  "+test=realign_traffic"
  "+test=realign_reset"
  "+test=gridwrite_passes"
  "+test=calwrite_passes"
  "+test=bist_full_rate"
  "+test=bist_first_beat"
  "+test=bist_grid_first_beat"
  "+test=bist_held_writes"
  "+test=reset_ports"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build with Verilator
mkdir -p "$build"
echo "building the testbench in $build"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -DFUNCTIONAL -j 2 \
    --top-module reconstructor_tb --Mdir "$build/obj" -o reconstructor_tb \
    tb/memory_models.sv rtl/*.v \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    tb/reconstructor_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Run every entry and judge it as the sign-off tool does
passed=0
failed=0
total_seconds=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  echo "run $name"
  "$build/obj/reconstructor_tb" +verilator+seed+1 $run +period_ns=$period_ns 2>&1 | tee "$log" | sed -n 's/^/  /p'
  code=${PIPESTATUS[0]}
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  seconds=${seconds:-0}
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    echo "run $name: pass in $seconds s"
    passed=$((passed + 1))
  else
    echo "run $name: FAIL in $seconds s ($last)"
    failed=$((failed + 1))
  fi
done

# Report the total against the sign-off budget
echo "all runs took $total_seconds s of CPU, the budget is $budget_seconds s"
if [ "$(echo "$total_seconds > $budget_seconds" | bc)" -eq 1 ]; then
  echo "over budget"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
