#!/usr/bin/env bash
# Continuous integration
set -euo pipefail
cd "$(dirname "$0")/.."

# Run with an empty HOME, so that no personal setting takes part
HOME="$(mktemp -d)"
export HOME
NUM_CORES="${NUM_CORES:-8}"
RESULTS=build/flow/results/ihp-sg13g2/nampula_dru/base
START=$SECONDS

step() {
  echo
  echo "== $* ($((SECONDS - START)) s)"
}

# Install the packages the scripts use, where they are missing. The EDA tools
# (signoff, yosys, openroad, verilator) come preinstalled on the runner.
step "tools"
missing=()
for package in make:make python3:python3 sed:sed gawk:awk; do
  command -v "${package#*:}" >/dev/null || missing+=("${package%%:*}")
done
if ((${#missing[@]})); then
  apt-get update && apt-get install -y "${missing[@]}"
fi
for tool in signoff yosys openroad verilator; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool is not installed on this runner"; exit 1; }
done
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
: "${PDK_ROOT:?PDK_ROOT must point at the IHP PDK}"

step "reference model checks"
python3 -m unittest discover -s model

step "sign-off: lock, design, bench, coverage and mutants"
signoff run signoff/nampula_dru.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES"

# Release 1.2's depth ECO is a patch on a copy, with its own cases
step "ECO copy: patched RTL, model checks and cases"
make eco-copy

step "ECO sign-off: design, bench, coverage and mutants in the copy"
make eco-function NUM_CORES="$NUM_CORES"

# Release 1.3, the 150 MHz grade, carries release 1.2's function and its own
# patch, in a copy of its own
step "grade copy: patched RTL, model checks and cases"
make grade-copy

step "grade sign-off: design, bench, coverage and mutants in the copy"
make grade-function GRADE_CORES="$NUM_CORES"

step "flow through placement, with its checks"
make place NUM_CORES="$NUM_CORES"

step "sign-off: constraints before routing"
signoff run signoff/nampula_dru.toml --early "$RESULTS/3_place.odb"

step "floorplan and scan targets"
make check-floorplan

step "lane recurrence slack"
make recurrence

step "four-state reset check"
make reset-xcheck

step "scan shift through every chain"
make scan-flush

step "checks fail on bad inputs"
scripts/test_checks.sh

step "ECO checks fail on bad inputs"
make eco-test-checks NUM_CORES="$NUM_CORES"

step "grade flow through placement, with its checks"
make grade-synth grade-floorplan grade-place GRADE_CORES="$NUM_CORES"

step "grade sign-off: constraints before routing"
make grade-early

step "grade floorplan and scan targets"
make grade-check-floorplan

step "grade scan shift through every chain"
make grade-scan-flush

step "grade placement checks fail on bad inputs"
make grade-place-test-checks GRADE_CORES="$NUM_CORES"

step "done"
