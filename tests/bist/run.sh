#!/usr/bin/env bash
# Memory BIST on the final netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BIST_OUT:-build/bist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
results=build/flow/results/ihp-sg13g2/reconstructor/${FLOW_VARIANT:-columns}
odb=${BIST_ODB:-$results/6_final.odb}
netlist=${BIST_NETLIST-$results/6_final.v}
spef=${BIST_SPEF:-build/signoff/reconstructor/parasitics/slow_1p08V_125C.spef}
timing=${BIST_TIMING:-sdf}
jobs=${BIST_JOBS:-2}
limit=${BIST_TIMEOUT:-5400}
start=$SECONDS

# Cases as name:macro:word:bit:value:expected flag
# The expected flag is the macro that the status word must name, or none.
cases=(${BIST_CASES:-clean:none:0:0:0:none grid_fault:grid_5:677:21:0:grid_5 small_fault:event_b_high:45:58:1:event_b_high})

# Status bits of the fail flags
flags=(grid_0 grid_1 grid_2 grid_3 grid_4 grid_5 grid_6 grid_7 cal_even cal_odd event_a_low event_a_high event_b_low event_b_high)

fail() {
  echo "BIST FAIL: $1"
  exit 1
}

for tool in openroad iverilog vvp python3 timeout stdbuf; do
  command -v $tool > /dev/null || fail "no $tool"
done
case $timing in
  sdf|zero) ;;
  *) fail "BIST_TIMING is $timing, not sdf or zero" ;;
esac
[ "$jobs" -ge 1 ] && [ "$jobs" -le 2 ] || fail "BIST_JOBS is $jobs, not 1 or 2"
mkdir -p $out
rm -f $out/run_*.log

# Expect a status word for each case
declare -A expected
for entry in "${cases[@]}"; do
  IFS=: read -r name macro word bit value flag <<< "$entry"
  [ -n "$flag" ] || fail "case $entry has no expected flag"
  word_value=$((1 << 14))
  if [ "$flag" != none ]; then
    found=
    for index in "${!flags[@]}"; do
      [ "${flags[$index]}" = "$flag" ] && found=$index
    done
    [ -n "$found" ] || fail "case $name expects an unknown macro $flag"
    word_value=$((word_value | (1 << found)))
  fi
  expected[$name]=$(printf '0x%09x' $word_value)
  echo "bist: case $name, fault ${macro} word $word bit $bit at $value, expects ${expected[$name]}"
done

# Write the netlist and the SDF from the final database
# An empty BIST_NETLIST takes the netlist from the database as well.
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
write_netlist=
if [ -z "$netlist" ]; then
  netlist=$out/final.v
  write_netlist=$netlist
fi
sdf=
if [ $timing = sdf ]; then
  sdf=$out/slow_1p08V_125C.sdf
  [ -f "$spef" ] || fail "no SPEF $spef"
fi
if [ -n "$write_netlist$sdf" ]; then
  [ -f "$odb" ] || fail "no database $odb"
  echo "bist: reading $odb"
  rm -f $sdf $write_netlist
  BIST_LIBS="$libs" BIST_ODB=$odb BIST_SPEF=$spef BIST_SDF="$sdf" BIST_WRITE_NETLIST="$write_netlist" \
    BIST_LEFT_OUT=$out/left_out.txt \
    openroad -exit -no_splash -no_init -threads $jobs tests/bist/write_views.tcl > $out/views.log 2>&1 \
    || { tail -20 $out/views.log; fail "views not written"; }
  grep '^bist:' $out/views.log
  if grep -q '^\[ERROR' $out/views.log; then
    grep '^\[ERROR' $out/views.log | head
    fail "errors in writing the views"
  fi
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "bist: netlist $netlist"

# Make the names plain for Icarus
if [ $timing = sdf ]; then
  [ -f "$sdf" ] || fail "no SDF $sdf"
  python3 tests/bist/icarus_views.py $netlist $out/plain.v $sdf $out/plain.sdf $out/macro_delays.txt $out/left_out.txt \
    || fail "netlist and SDF not converted"
else
  python3 tests/bist/icarus_views.py $netlist $out/plain.v || fail "netlist not converted"
fi

# Compile with the kit's cell and memory models
memories="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
echo "bist: compiling for $timing timing"
if [ $timing = sdf ]; then
  # Give the macro models their read delays
  memories=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  while read -r macro rise fall; do
    {
      echo '`timescale 1ns / 1ps'
      sed "/\*> (A_DOUT/s/= (1.0, 1.0);/= ($rise, $fall);/" $kit/sg13g2_sram/verilog/$macro.v
    } > $out/$macro.v
    [ "$(grep -c "= ($rise, $fall);" $out/$macro.v)" -eq 2 ] || fail "read paths not found in the $macro model"
    memories+=" $out/$macro.v"
  done < $out/macro_delays.txt
  iverilog -g2012 -gspecify -ginterconnect -Tmax -o $out/bist.vvp -s bist_tb \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $memories $out/plain.v tests/bist/bist_tb.v > $out/compile.log 2>&1 || { grep -v 'sorry\|Timing checks' $out/compile.log | head -20; fail "compile error"; }
else
  # Give the flop models a clock-to-output delay
  # Zero-delay flops behind a clock tree race their own clock in Icarus.
  {
    echo '`timescale 1ns / 1ps'
    sed 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  } > $out/sg13g2_stdcell_delayed.v
  grep -q 'buf #0.1 (Q, int_fwire_IQ)' $out/sg13g2_stdcell_delayed.v || fail "flop models not found in the kit"
  iverilog -g2012 -DFUNCTIONAL -o $out/bist.vvp -s bist_tb \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/sg13g2_stdcell_delayed.v \
    $memories $out/plain.v tests/bist/bist_tb.v > $out/compile.log 2>&1 || { grep -v 'sorry' $out/compile.log | head -20; fail "compile error"; }
fi

# Share the cases out over the simulations
# Each simulation reads the SDF once and runs its cases one after another.
declare -a arguments counts
for index in "${!cases[@]}"; do
  IFS=: read -r name macro word bit value flag <<< "${cases[$index]}"
  run=$((index % jobs))
  number=${counts[$run]:-0}
  arguments[$run]+=" +name$number=$name +fault$number=$macro +address$number=$word +bit$number=$bit +value$number=$value +expect$number=$flag"
  counts[$run]=$((number + 1))
done

# Simulate
echo "bist: simulating ${#cases[@]} cases in ${#counts[@]} runs"
pids=()
for run in "${!counts[@]}"; do
  plusargs="+cases=${counts[$run]}${arguments[$run]}"
  [ -n "$sdf" ] && plusargs+=" +sdf=$out/plain.sdf"
  ( timeout -k 30 $limit stdbuf -oL vvp -n $out/bist.vvp $plusargs > $out/run_$run.log 2>&1
    echo "exit $?" >> $out/run_$run.log ) &
  pids+=($!)
done

# Report progress until every run has ended
declare -a shown
while :; do
  alive=0
  for pid in "${pids[@]}"; do
    kill -0 $pid 2> /dev/null && alive=1
  done
  for run in "${!counts[@]}"; do
    [ -f $out/run_$run.log ] || continue
    lines=$(wc -l < $out/run_$run.log)
    sed -n "$((${shown[$run]:-0} + 1)),${lines}p" $out/run_$run.log | grep '^bist\|^BIST\|SDF ERROR' | sed "s/^/[run $run] /" || true
    shown[$run]=$lines
  done
  [ $alive -eq 1 ] || break
  sleep 10
done
wait "${pids[@]}" || true

# Check every case against its expected word
failed=0
for run in "${!counts[@]}"; do
  grep -q '^exit 0$' $out/run_$run.log || { echo "bist: run $run ended with $(tail -1 $out/run_$run.log)"; failed=1; }
  grep -q '^BIST PASS\|^BIST FAIL' $out/run_$run.log || { echo "bist: run $run gave no result"; failed=1; }
  warnings=$(grep -c 'SDF WARNING' $out/run_$run.log || true)
  [ "$warnings" -eq 0 ] || echo "bist: run $run has $warnings SDF warnings, $(grep 'SDF WARNING' $out/run_$run.log | grep -vc 'TIMINGCHECK not supported' || true) of them not about timing checks"
  if grep -q 'SDF ERROR' $out/run_$run.log; then
    echo "bist: run $run has $(grep -c 'SDF ERROR' $out/run_$run.log) SDF errors"
    failed=1
  fi
done
for entry in "${cases[@]}"; do
  IFS=: read -r name macro word bit value flag <<< "$entry"
  line=$(grep -h "^bist: case $name final status" $out/run_*.log || true)
  observed=$(sed -n 's/.*final status \(0x[0-9a-fA-F]*\),.*/\1/p' <<< "$line")
  if [ -z "$observed" ]; then
    echo "bist: case $name gave no final status"
    failed=1
  elif [ "$observed" != "${expected[$name]}" ]; then
    echo "bist: case $name status $observed, expected ${expected[$name]}"
    failed=1
  elif ! grep -q "^bist: case $name pass" $out/run_*.log; then
    echo "bist: case $name not passed by the testbench"
    failed=1
  else
    echo "bist: case $name status $observed as expected"
  fi
done
echo "bist: $((SECONDS - start)) s"
[ $failed -eq 0 ] || fail "a case or run failed"
echo "BIST PASS: ${#cases[@]} cases on $netlist, $timing timing"
