#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh
# Checks of every landing, with a pass count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $CI_DIR/$name.log:"
    tail -25 "$CI_DIR/$name.log" | sed 's/^/   /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, and non-zero on FAIL or ERROR.
signoff_step() {
  local out="$1"
  shift
  signoff run signoff/carrier_sync.toml --out "$out" "$@"
}

# function: design, testbench, coverage (from RTL freeze on) and mutants
step function signoff_step "$CI_DIR/function" --only lock,design,bench,coverage,mutants -j 8

# layout through global placement, with its own checks
step flow make ci-flow THREADS=8

# the last netlist of that flow against the RTL
step equivalence make equivalence THREADS=8

# constraints and taps on the placed design
step early make early

# the floorplan check must fail on a bad layout
step floorplan-fault make check-floorplan-fault

echo
echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
