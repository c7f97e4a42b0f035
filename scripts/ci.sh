#!/usr/bin/env bash
# Continuous integration: function checks at both levels, the tile through global placement, early sign-off of every level
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-12}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Tools
missing=()
for tool in python3 verilator iverilog yosys openroad sta klayout signoff make; do
  command -v "$tool" > /dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "missing tools: ${missing[*]}"
  echo "0 passed, 1 failed"
  exit 1
fi
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || { echo "FLOW_HOME does not hold the asap7 platform"; echo "0 passed, 1 failed"; exit 1; }

# Reference model and function unit
step model-test make model-test
step test-fu make test-fu
step check-reset make check-reset

# Sign-off function checks at both levels, coverage included from RTL freeze on
step pcu-function signoff run signoff/pcu.toml --only lock,design,bench,mutants,coverage --out "$out/pcu-function" -j "$jobs"
step pcu_tile-function signoff run signoff/pcu_tile.toml --only lock,design,bench,mutants,coverage --out "$out/pcu_tile-function" -j "$jobs"

# Tile flow through global placement, with its constraint, macro, supply and floorplan checks
step tile-ci make tile-ci
step pcu_tile-early signoff run signoff/pcu_tile.toml --early build/pcu_tile/results/asap7/pcu_tile/base/3_3_place_gp.odb \
  --out "$out/pcu_tile-early" -j "$jobs"

# Top level from its synthesised netlist, with the placed tile's views
step tile-abstract make tile-abstract
step top-synth make top-synth
step pcu-early signoff run signoff/pcu.toml --early build/pcu/results/asap7/pcu/base/1_2_yosys.v --out "$out/pcu-early" -j "$jobs"

echo
[ $failed -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
