#!/usr/bin/env bash
# Reset X check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/reset_xcheck.sh [--rtl DIR]" >&2
  exit 1
}

fail() {
  echo "ERROR: $*"
  echo "RESET XCHECK FAIL"
  exit 1
}

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) [ $# -ge 2 ] || usage; rtl=$2; shift 2 ;;
    *) usage ;;
  esac
done

out=$root/build/reset_xcheck
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "${models[@]}" tests/reset_xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
sources=("$rtl"/*.sv)
[ -f "$rtl/nampula_dru.sv" ] || fail "no nampula_dru.sv in $rtl"
mkdir -p "$out"
rm -f "$out/reset_xcheck.vvp"

# Compile the RTL with the kit's models. Icarus cannot run concurrent
# assertions, so it skips them here.
echo "Compiling ${#sources[@]} files from $rtl with Icarus"
timeout 120 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reset_xcheck_tb \
  -o "$out/reset_xcheck.vvp" "${models[@]}" "${sources[@]}" tests/reset_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 \
  || { grep -v -e 'ifnone with an edge' -e 'constant selects in always_' "$out/compile.log" | head -20
       fail "Icarus could not compile the RTL"; }

# Stop where the cell models' delayed pins stay undriven, as in Icarus 12.
# The gated clocks then never tick, and this check would still pass.
if grep -m 3 'will not be driven' "$out/compile.log"; then
  fail "$(command -v iverilog) leaves the kit models' delayed signals undriven"
fi

# Run the reset and the idle cycles
echo "Simulating"
status=0
timeout 120 vvp -n "$out/reset_xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -v -e '\$finish called' -e '^VCD' "$out/sim.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q '^reset xcheck bench: no X or Z' "$out/sim.log" || fail "no pass line in $out/sim.log"

echo "RESET XCHECK PASS"
