#!/usr/bin/env bash
# Landing checks
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
failed=0

step() {
  echo
  echo "=== ci: $*"
}

# Check the sources, the bench and the mutants
step "bench and mutants of bridge"
signoff run signoff/bridge.toml --only lock,design,bench,mutants -j "$jobs" --out build/ci/bridge || failed=1

step "lock and design of stripe"
signoff run signoff/stripe.toml --only lock,design -j "$jobs" --out build/ci/stripe || failed=1

# Place the stripe and write its views for the top
step "stripe through placement"
make --no-print-directory stripe-place NUM_CORES="$jobs"
make --no-print-directory stripe-views NUM_CORES="$jobs"

step "stripe placement checks"
make --no-print-directory check-placed || failed=1

step "early sign-off of stripe"
signoff run signoff/stripe.toml --early build/stripe/placed.odb -j "$jobs" || failed=1

# Synthesise the top
step "bridge synthesis"
make --no-print-directory bridge-synth NUM_CORES="$jobs"

step "early sign-off of bridge"
signoff run signoff/bridge.toml --early build/bridge/synth.v -j "$jobs" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "ci: FAILED"
  exit 1
fi
echo "ci: all checks passed"
