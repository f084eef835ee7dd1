#!/usr/bin/env bash
# Landing checks
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
failed=0
passed=0

step() {
  echo
  echo "=== ci: $*"
}

# Count a check's outcome
check() {
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Check the sources, the bench, coverage and the mutants
step "bench, coverage and mutants of bridge"
check signoff run signoff/bridge.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/bridge

# Reset the top from unknown flip-flops
step "four-state reset simulation"
check make --no-print-directory xcheck

# Match the pick against the frozen RTL, and check revision B
step "lockstep run against the RTL of the freeze"
check make --no-print-directory lockstep

step "revision B's configurations match revision A's"
check make --no-print-directory revb-configs-check

step "revision B: bench runs and proofs"
check make --no-print-directory revb-check

# Prove the mutants that no bench can see, drive the stripe alone, and fill a write queue
step "equivalence proofs of the output FIFO entry, the codeword buffer and the ring node's address"
check make --no-print-directory equivalence

step "stripe bench of held bands and counter reads"
check make --no-print-directory stripe-bench

step "bench on a logarithm table with one wrong entry, which must fail"
check make --no-print-directory bench-fault

step "write queue filled to seven and eight entries"
check make --no-print-directory queue-depth

step "lock and design of stripe"
check signoff run signoff/stripe.toml --only lock,design -j "$jobs" --out build/ci/stripe

# Place the stripe and write its views for the top
step "stripe through placement"
make --no-print-directory stripe-place NUM_CORES="$jobs"
make --no-print-directory stripe-views NUM_CORES="$jobs"

step "stripe placement checks"
check make --no-print-directory check-placed

step "stripe threshold flavours"
check make --no-print-directory check-vt VT_LEVELS=stripe

step "early sign-off of stripe"
check signoff run signoff/stripe.toml --early build/stripe/placed.odb -j "$jobs"

# Synthesise the top
step "bridge synthesis"
make --no-print-directory bridge-synth NUM_CORES="$jobs"

step "early sign-off of bridge"
check signoff run signoff/bridge.toml --early build/bridge/synth.v -j "$jobs"

echo
echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
