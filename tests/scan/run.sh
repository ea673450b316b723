#!/usr/bin/env bash
# Scan shift through every chain
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
placed=${SCAN_DB:-build/flow/results/ihp-sg13g2/reconstructor/${FLOW_VARIANT:-columns}/3_place.odb}
mkdir -p $out
start=$SECONDS

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

# Write the placed netlist
# A netlist given as the first argument replaces the one from the database.
if [ $# -ge 1 ]; then
  netlist=$1
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "scan: using netlist $netlist"
else
  [ -f "$placed" ] || fail "no placed database $placed"
  netlist=$out/placed.v
  echo "scan: writing the netlist of $placed"
  SCAN_DB=$placed SCAN_NETLIST=$netlist openroad -exit -no_splash -no_init tests/scan/write_netlist.tcl \
    > $out/netlist.log 2>&1 || { cat $out/netlist.log; fail "netlist not written"; }
fi

# Trace the chains
echo "scan: tracing the chains"
rm -f $out/lengths.txt
python3 tests/scan/trace_chains.py $netlist $out/lengths.txt | tee $out/trace.log || exit 1
read -r -a lengths < $out/lengths.txt
[ ${#lengths[@]} -eq 8 ] || fail "traced ${#lengths[@]} chain lengths"

# Give the flop models a clock-to-output delay
# About 1,600 chain links run from one clock net to another across a clock
# gate, and with zero delay each of them is a race that only Icarus's event
# order decides. The copy is made at run time, so the kit stays untouched.
{
  echo '`timescale 1ns / 1ps'
  sed 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
} > $out/sg13g2_stdcell_delayed.v
grep -q 'buf #0.1 (Q, int_fwire_IQ)' $out/sg13g2_stdcell_delayed.v || fail "flop models not found in the kit"

# Compile the netlist with the kit's cell and memory models
echo "scan: compiling"
iverilog -g2012 -DFUNCTIONAL -o $out/scan.vvp -s scan_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/sg13g2_stdcell_delayed.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $netlist tests/scan/scan_tb.v > $out/compile.log 2>&1 || { cat $out/compile.log; fail "compile error"; }

# Shift both patterns through all eight chains
echo "scan: simulating"
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
vvp -n $out/scan.vvp "${plusargs[@]}" | tee $out/run.log | grep "^scan\|^SCAN" || true
echo "scan: $((SECONDS - start)) s"
grep -q "^SCAN PASS" $out/run.log || { grep -q "^SCAN FAIL" $out/run.log || fail "simulation ended without a result"; exit 1; }
