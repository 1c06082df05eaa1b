#!/usr/bin/env bash
# Nampula-DRU bench runs
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
# Build and log folder, moved with BENCH_DIR
work=${BENCH_DIR:-$root/build/tb}
threads=4

coverage=0
if [[ ${1:-} == --coverage ]]; then
  coverage=1
  shift
fi

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "run_bench: $tool not found"; exit 1; }
done
: "${PDK_ROOT:?run_bench: PDK_ROOT is not set}"

# Read the design description
mapfile -t design_files < <(python3 -c '
import json
design = json.load(open("design.json"))
for path in design["files"] + design["bench"]["files"]:
    print(path)
')
mapfile -t runs < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)
')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# Kit models: standard cells with their primitives, and the SRAM macro
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for path in "${design_files[@]}" "${models[@]}"; do
  [[ -f $path ]] || { echo "run_bench: missing $path"; exit 1; }
done

# Build
build=$work/obj
extra=()
if ((coverage)); then
  build=$work/obj_coverage
  extra=(--coverage-line --coverage-user)
fi
mkdir -p "$work"
echo "run_bench: building $top with ${#design_files[@]} files"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL --top-module "$top" -Mdir "$build" -j "$threads" "${extra[@]}" \
  "${models[@]}" "${design_files[@]}" >"$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "run_bench: build failed, see $work/build.log"
  exit 1
}

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
rm -f "$work"/coverage_*.dat
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if (($# > 0)); then
    wanted=0
    for part in "$@"; do [[ $name == *"$part"* ]] && wanted=1; done
    ((wanted)) || continue
  fi
  log=$work/$name.log
  start=$(date +%s.%N)
  read -r -a arguments <<<"$plusargs"
  if ((coverage)); then
    arguments+=("+verilator+coverage+file+$work/coverage_$name.dat")
  fi
  status=0
  "$build/V$top" "${arguments[@]}" "+period_ns=$period" >"$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if ((status == 0)) && [[ $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figure=$(grep '^FIGURE' "$log" | head -1 || true)
  printf 'run_bench: %-20s %s %6.2f s %s\n' "$name" "$verdict" "$seconds" "$figure"
  if [[ $verdict == FAIL ]]; then
    grep -m 5 'ERROR' "$log" | sed 's/^/    /' || true
  fi
done

seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
echo "run_bench: runs took $seconds s"
if ((coverage)); then
  verilator_coverage --write-info "$work/coverage.info" "$work"/coverage_*.dat >/dev/null
  verilator_coverage --annotate "$work/coverage_annotated" --annotate-min 1 "$work"/coverage_*.dat |
    tail -3
fi
echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))
