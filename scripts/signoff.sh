#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
cores=${NUM_CORES:-6}
failed=()
passed=0

step() {
  echo
  echo "=== signoff: $* ($(date +%H:%M:%S))"
}

# Count a check's outcome by name
check() {
  local name=$1
  shift
  if "$@"; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
}

# Stop at a build step that fails, since every later step reads its result
build() {
  if ! "$@"; then
    echo "signoff: build step failed: $*"
    exit 1
  fi
}

# Build the stripe to GDS and write its views from the routed database
step "stripe to GDS"
build make --no-print-directory stripe-final NUM_CORES="$cores"
build make --no-print-directory stripe-views NUM_CORES="$cores"

# Build the top on the stripe's routed views
step "bridge to GDS"
build make --no-print-directory bridge-place NUM_CORES="$cores"
build make --no-print-directory bridge-final NUM_CORES="$cores"

# Run the sign-off of each level, the partition first
step "sign-off of stripe"
check stripe signoff run signoff/stripe.toml -j "$jobs" --out build/signoff/stripe

step "sign-off of bridge"
check bridge signoff run signoff/bridge.toml -j "$jobs" --out build/signoff/bridge

# Patch revision B into the routed stripe and merge it into the top's GDS
step "revision B"
build make --no-print-directory stripe-revb-final NUM_CORES="$cores"
build make --no-print-directory stripe-revb-views NUM_CORES="$cores"
build make --no-print-directory bridge-revb-final NUM_CORES="$cores"

step "sign-off of stripe, revision B"
check stripe_revb signoff run signoff/stripe_revb.toml -j "$jobs" --out build/signoff/stripe_revb

step "sign-off of bridge, revision B"
check bridge_revb signoff run signoff/bridge_revb.toml -j "$jobs" --out build/signoff/bridge_revb

# Run the project's own checks of the finished levels
step "scan shift through every chain"
check scan-check make --no-print-directory scan-check

step "four-state reset simulation, RTL and netlists"
check xcheck make --no-print-directory xcheck
check xcheck-gates make --no-print-directory xcheck-gates

step "own checks: outline, IR sum, flat timing, clock gates, pick loop, clock tree"
check own-checks make --no-print-directory own-checks

step "hand-off views of both revisions"
check handoff make --no-print-directory handoff

echo
echo "signoff: $passed passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
if [ "${#failed[@]}" -ne 0 ]; then
  exit 1
fi
