#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and prints one closing line
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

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
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# Bank flow through global placement, with its own checks
step "bank: flow to global placement" make bank-ci-flow THREADS="${THREADS:-4}"
step "bank: floorplan and scan targets" make bank-check-floorplan
step "bank: signoff --early" signoff_step build/ci/bank_early.log \
  run signoff/dict_bank.toml --early build/dict_bank/ci_placed.odb --out build/ci/dict_bank_early

# Top synthesis, which also builds the bank abstract from placement. The top's flow
# and configuration name the routed views by default, so CI points both at this one.
step "top: synthesis" make top-synth THREADS="${THREADS:-4}" BANK_ABSTRACT=build/dict_bank/abstract
step "top: signoff --early" signoff_step build/ci/top_early.log \
  run signoff/id_dict.toml --early build/id_dict/synth.v --out build/ci/id_dict_early -D BANK_VIEWS=build/dict_bank/abstract

# Function checks at both levels, once the bank abstract exists
step "bank: lock, design, bench, coverage, mutants" signoff_step build/ci/bank_function.log \
  run signoff/dict_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/dict_bank -j 8
step "top: lock, design, bench, coverage, mutants" signoff_step build/ci/top_function.log \
  run signoff/id_dict.toml --only lock,design,bench,coverage,mutants --out build/ci/id_dict -j 8 \
  -D BANK_VIEWS=build/dict_bank/abstract

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
