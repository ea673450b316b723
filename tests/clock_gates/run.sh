#!/usr/bin/env bash
# Clock gate check on every bench run
set -euo pipefail
rtl_copy=${1:-${CLOCK_GATES_RTL:-}}
[ -z "$rtl_copy" ] || rtl_copy=$(realpath -m "$rtl_copy")
cd "$(dirname "$0")/../.."

out=build/clock_gates
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
config=signoff/reconstructor.toml
rm -rf $out/instances.* $out/modules.txt $out/runs.txt $out/run.*
mkdir -p $out

stop() {
  echo "clock gates: $1"
  echo "CLOCK GATES FAIL: $1"
  exit 1
}

# Take the design's file list, or a copy given as the argument
# A copy of one file (rtl/clock_gate.v, say) replaces the listed file of the
# same name, and any other file is read as a file list, one path a line,
# relative to the repository.
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ -n "$rtl_copy" ]; then
  [ -f "$rtl_copy" ] || stop "no file $rtl_copy"
  case $rtl_copy in
    *.v|*.sv)
      replaced=0
      listed=""
      for file in $files; do
        if [ "$(basename $file)" = "$(basename $rtl_copy)" ]; then
          file=$rtl_copy
          replaced=1
        fi
        listed="$listed $file"
      done
      [ $replaced -eq 1 ] || stop "$rtl_copy replaces no file of the design's list"
      files=$listed
      ;;
    *)
      files=$(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$' "$rtl_copy" | tr '\n' ' ')
      ;;
  esac
  echo "clock gates: RTL with $rtl_copy"
fi

# List the clock_gate instances that the RTL holds
echo "clock gates: listing clock_gate instances in the RTL"
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
libs=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
  libs="$libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
yosys -q -l $out/instances.log -p "read_liberty -lib $libs; read_slang --keep-hierarchy --top $top $files; tee -q -o $out/modules.txt ls" \
  > /dev/null 2>&1 || stop "yosys could not elaborate the RTL, see $out/instances.log"
sed -n "s/^ *clock_gate\\\$$top\\.//p" $out/modules.txt > $out/instances.txt
gates=$(wc -l < $out/instances.txt)
[ "$gates" -gt 0 ] || stop "no clock_gate instance in the RTL"
echo "clock gates: $gates instances of clock_gate"

# Read the runs of the bench and of every extra bench of the same top
python3 - $config > $out/runs.txt <<'PYTHON' || stop "cannot read the bench runs"
import json
import sys
import tomllib

design = json.load(open("design.json"))
config = tomllib.load(open(sys.argv[1], "rb"))
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
for bench in config.get("extra_bench", []):
    if bench["top"] != design["bench"]["top"] or bench["files"] != design["bench"]["files"]:
        sys.exit(f"extra bench {bench['top']} is not the bench that the probe wraps")
    for plusargs in bench["plusargs"]:
        print(plusargs)
PYTHON
mapfile -t runs < $out/runs.txt
[ ${#runs[@]} -gt 0 ] || stop "no bench run listed"

# Build the bench with the probe on top
# The bench's own memory models carry the package that it uses for faults,
# and bench_program.mk sets the compile level of its test program.
echo "clock gates: building the bench with the probe"
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
timescale=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['timescale'])")
models=$(python3 -c "import tomllib; print(' '.join(sorted({m['model'] for m in tomllib.load(open('$config', 'rb'))['macro']})))")
build_start=$(date +%s)
verilator --binary --timing --timescale $timescale -j 4 -MAKEFLAGS "-f $PWD/tests/clock_gates/bench_program.mk" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique -DFUNCTIONAL --top-module clock_gate_probe -Mdir $out/obj -o probe \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $models $files $bench_files tests/clock_gates/clock_gate_probe.sv > $out/build.log 2>&1 \
  || { grep -m 10 "%Error" $out/build.log || true; stop "build failed, see $out/build.log"; }
echo "clock gates: built in $(( $(date +%s) - build_start )) s"

# Run one entry and judge it as the bench runner does
period_ns=$(python3 -c "import json; print([c for c in json.load(open('design.json'))['clocks'] if c['port'] == 'clk'][0]['period_ns'])")
run_bench() {
  local name log start code last verdict summary milliseconds
  name=$(echo "$1" | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  start=$(date +%s%N)
  code=0
  timeout 600 $out/obj/probe +verilator+seed+1 $1 +period_ns=$period_ns > $log 2>&1 || code=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^clock gate' -e '^[[:space:]]*$' $log | tail -n 1 || true)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" $log; then
    verdict=pass
  else
    verdict=FAIL
  fi
  echo $verdict > $out/run.$name.verdict
  summary=$(sed -n 's/^clock gates: //p' $log | tail -n 1)
  printf 'clock gates: run %s: %s in %d.%01d s, %s\n' "$name" $verdict $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) \
    "${summary:-no probe report}"
}

# Run every entry, four at a time
echo "clock gates: ${#runs[@]} runs, 4 at a time"
runs_start=$(date +%s)
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  run_bench "$run" &
done
wait
echo "clock gates: runs took $(( $(date +%s) - runs_start )) s"

# Tally every gate over the runs
logs=""
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  logs="$logs $out/run.$name.log"
  [ "$(cat $out/run.$name.verdict 2>/dev/null)" = pass ] || failed=$((failed + 1))
done
python3 tests/clock_gates/tally.py $out/instances.txt $failed $logs
