#!/usr/bin/env bash
# Scan chain flush
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/scan_flush.sh [--netlist FILE] [--taken FILE] [--out DIR] [DATABASE]" >&2
  exit 1
}

fail() {
  echo "ERROR: $*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

netlist=""
taken=${SCAN_TAKEN:-}
out=$root/build/scan
database=build/flow/results/ihp-sg13g2/nampula_dru/base/3_place.odb
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --taken) [ $# -ge 2 ] || usage; taken=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    -*) usage ;;
    *) database=$1; shift ;;
  esac
done

liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check the tools and inputs
for tool in openroad yosys verilator iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$database" "$liberty" "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing $netlist"
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
if [ -n "$taken" ]; then
  [ -f "$taken" ] || fail "missing taken list $taken"
  echo "Taking the spare flops named in $taken onto the chains"
fi
mkdir -p "$out"
rm -rf "$out/obj" "$out/chains.txt" "$out/scan_flush.vvp"

# Write the netlist and trace the chains in the database
echo "Reading $database"
if [ -z "$netlist" ]; then
  netlist=$out/nampula_dru.v
  written=$netlist
else
  echo "Simulating the given netlist $netlist"
  written=$out/database.v
fi
SCAN_DB=$database SCAN_NETLIST=$written SCAN_CHAINS=$out/chains.txt SCAN_TAKEN=$taken \
  timeout 300 openroad -no_init -no_splash -exit -threads 1 scripts/scan_chains.tcl \
  > "$out/chains.log" 2>&1 || { cat "$out/chains.log"; fail "chain trace in the database failed"; }
grep -E '^(Scan flops|Taken spare flops|Spare flops|Chain)' "$out/chains.log"
[ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "expected 8 chains in $out/chains.txt"

# Model the cells from the typical Liberty
echo "Writing cell models from $(basename "$liberty")"
timeout 120 yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > /dev/null || fail "yosys could not model the cells"

models=("$out/cells.v" tests/scan_clock_gates.v
        "$sram_models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Shift once in four states with Icarus, next to the Verilator build, so that
# an unknown bit on scan_out shows. Every flop starts unknown there.
echo "Starting the four-state flush in Icarus"
(
  timeout 120 iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$out/scan_flush.vvp" \
    "${models[@]}" "$netlist" tests/scan_flush_tb.sv > "$out/icarus.log" 2>&1 &&
  timeout 600 vvp -n "$out/scan_flush.vvp" +chains="$out/chains.txt" >> "$out/icarus.log" 2>&1
) &
icarus=$!

# Stop the Icarus run with its timeout wrappers if this script stops early
stop_icarus() {
  pkill -TERM -P "$icarus" 2> /dev/null || true
  kill "$icarus" 2> /dev/null || true
}
trap stop_icarus EXIT

# Build the bench with Verilator on two threads, leaving one for Icarus
echo "Building with Verilator"
start=$SECONDS
timeout 900 verilator --binary --timing -j 2 --build-jobs 2 \
  -Wno-PINMISSING --x-initial unique --x-assign unique +define+FUNCTIONAL \
  --timescale 1ns/1ps --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush_sim \
  "${models[@]}" "$netlist" tests/scan_flush_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "Verilator build failed"; }
echo "Built in $((SECONDS - start)) s"

# Shift twice, from two random start states, so that no bit out depends on
# what the flops held
for seed in 1 2; do
  echo "Flushing with start state seed $seed"
  log=$out/flush_seed$seed.log
  status=0
  timeout 300 "$out/obj/scan_flush_sim" +chains="$out/chains.txt" \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || status=$?
  grep -E '^(Shifting|  [0-9]+ of|chain|FAIL|ERROR|scan flush bench)' "$log" || true
  [ "$status" -eq 0 ] || fail "simulation with seed $seed exited with $status"
  grep -q '^scan flush bench: all 8 chains flushed' "$log" || fail "no pass line in $log"
done

# Collect the four-state flush
echo "Waiting for the four-state flush in Icarus"
status=0
wait "$icarus" || status=$?
trap - EXIT
grep -E '^(Shifting|  [0-9]+ of|chain|FAIL|ERROR|scan flush bench)' "$out/icarus.log" || true
[ "$status" -eq 0 ] || { tail -5 "$out/icarus.log"; fail "Icarus flush exited with $status"; }
grep -q '^scan flush bench: all 8 chains flushed' "$out/icarus.log" \
  || fail "no pass line in $out/icarus.log"

echo "SCAN FLUSH PASS"
