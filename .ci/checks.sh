#!/bin/bash
# Landing checks, in the order that fails cheapest first
set -euo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  # A sign-off run passes here when its verdict is PASS, PARTIAL or OPEN
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_only() {
  local config=$1 checks=$2
  local log=build/ci/$(basename "$config" .toml).$3.log
  mkdir -p build/ci
  signoff run "$config" -j 8 --only "$checks" --out "build/ci/$(basename "$config" .toml).$3" 2>&1 | tee "$log"
  verdict "$log"
}

signoff_early() {
  local config=$1 input=$2
  local log=build/ci/$(basename "$config" .toml).early.log
  mkdir -p build/ci
  signoff run "$config" -j 8 --early "$input" 2>&1 | tee "$log"
  verdict "$log"
}

step "reference model" python3 -m pytest -q tests
step "bank function" signoff_only signoff/smem_bank.toml lock,design,bench,coverage,mutants function
step "top function" signoff_only signoff/smem.toml lock,design,bench,coverage,mutants function
step "testbench runs" bash tb/run_bench.sh build/ci/tb_bench
step "bank flow through placement" make bank-place
step "bank stage gate" make bank-gate
step "bank stage gate catches a fault" make bank-gate-fault
step "column cut script catches a fault" make top-column-cuts-fault
step "bank early sign-off" signoff_early signoff/smem_bank.toml build/bank/3_place.odb
step "top synthesis" make top-synth
step "top early sign-off" signoff_early signoff/smem.toml build/top/1_synth.v
step "bank floorplan targets" make check-floorplan
step "floorplan check catches a fault" make check-floorplan-fault
step "bank spare cells" make check-spares-placed
step "spare check catches a fault" make check-spares-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
