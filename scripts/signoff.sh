#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
# The tops' sign-offs run when no build is left, and may take more jobs (TOP_JOBS)
top_jobs=${TOP_JOBS:-$jobs}
cores=${NUM_CORES:-6}
# The stripe may run at a thread count of its own (STRIPE_NUM_CORES)
stripe_cores=${STRIPE_NUM_CORES:-$cores}
steps=build/signoff_steps
commit=$(git rev-parse HEAD)

# Fingerprint the committed files that a kind of step reads
# Builds read neither the documents nor the records, the pending list, the
# tests or the bench, so a later commit of those leaves a finished build
# standing. Sign-off and the own checks read all but the documents.
# The stripe's build steps read none of the top's own files (its RTL,
# constraints, flow configuration and scripts, sign-off configurations), so a
# change to the top alone leaves a finished stripe standing.
# No build step reads the own checks and reports in scripts/ (every file there
# but this one), so a change to a check leaves both builds standing; this
# file, which runs the build steps, counts for both.
check_scripts=(':!scripts/*.tcl' ':!scripts/*.py' ':!scripts/checks.mk' ':!scripts/ci.sh' ':!scripts/scan_check.sh'
  ':!scripts/xcheck.sh' ':!scripts/fifo_depth_sweep.sh')
fingerprint() {
  case $1 in
    build) git ls-files -s -- . ':!doc' ':!README.md' ':!runs' ':!signoff/pending' ':!tests' ':!tb' ':!model' ':!.ci' \
      "${check_scripts[@]}" ;;
    stripe) git ls-files -s -- . ':!doc' ':!README.md' ':!runs' ':!signoff/pending' ':!tests' ':!tb' ':!model' ':!.ci' \
      "${check_scripts[@]}" \
      ':!rtl/top' ':!constraints/bridge' ':!flow/bridge' ':!flow/scripts/bridge_*' ':!flow/handoff.mk' ':!signoff/bridge*' ;;
    check) git ls-files -s -- . ':!doc' ':!README.md' ':!runs/*.rst' ':!runs/*.png' ':!runs/*.patch' ;;
  esac | sha256sum | cut -c1-16
}
build_print=$(fingerprint build)
stripe_print=$(fingerprint stripe)
check_print=$(fingerprint check)

# Start afresh unless asked to resume
# A resumed run skips every step that passed before with the same files, so
# a run that a stop cut short goes on from its last finished step. Steps that
# failed run again.
if [ "${SIGNOFF_RESUME:-0}" = 1 ]; then
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "signoff: the checkout has changes, so it cannot resume"
    exit 1
  fi
  echo "signoff: resuming on $commit"
else
  rm -rf "$steps"
fi
mkdir -p "$steps"
echo "signoff: $cores threads, $stripe_cores for the stripe; $jobs sign-off jobs, $top_jobs for each top"
echo "signoff: commit $commit, build files $build_print (stripe $stripe_print), checked files $check_print"

step() {
  echo
  echo "=== signoff: $* ($(date +%H:%M:%S))"
}

# Tell whether a step already passed with the files it reads
done_before() {
  [ -f "$steps/$1" ] && [ "$(cat "$steps/$1")" = "$2 pass" ]
}

# Run a check and keep its outcome by name
check() {
  local name=$1
  shift
  if done_before "$name" "$check_print"; then
    echo "signoff: $name passed before with the same files, skipped"
    return 0
  fi
  if "$@"; then
    echo "$check_print pass" > "$steps/$name"
  else
    echo "$check_print fail" > "$steps/$name"
  fi
}

# Run a build step, and stop its branch if it fails
# Every later step of the branch reads its result.
# The stripe's steps carry the stripe's fingerprint, the top's the whole one.
build() {
  local name=$1
  shift
  local print=$build_print
  case $name in
    stripe-*) print=$stripe_print ;;
  esac
  if done_before "$name" "$print"; then
    echo "signoff: $name built before from the same files, skipped"
    return 0
  fi
  if "$@"; then
    echo "$print pass" > "$steps/$name"
  else
    echo "$print fail" > "$steps/$name"
    echo "signoff: build step $name failed: $*"
    return 1
  fi
}

# Build the stripe to GDS and write its views from the routed database
step "stripe to GDS"
build stripe-final make --no-print-directory stripe-final NUM_CORES="$stripe_cores" || exit 1
build stripe-views make --no-print-directory stripe-views NUM_CORES="$stripe_cores" || exit 1

# Sign off the stripe and patch revision B while the top is built
# Both branches pin their thread counts, so neither changes the other's result.
stripe_branch() {
  step "sign-off of stripe"
  check stripe signoff run signoff/stripe.toml -j "$jobs" --out build/signoff/stripe

  step "revision B of the stripe"
  build stripe-revb-final make --no-print-directory stripe-revb-final NUM_CORES="$stripe_cores" || return 1
  build stripe-revb-views make --no-print-directory stripe-revb-views NUM_CORES="$stripe_cores" || return 1

  step "sign-off of stripe, revision B"
  check stripe_revb signoff run signoff/stripe_revb.toml -j "$jobs" --out build/signoff/stripe_revb
}
mkdir -p build/logs
# The branch runs at a lower priority, so that the top, which every later step
# waits for, keeps its cores; the thread counts, and so the results, stay.
(renice -n 10 -p "$BASHPID" > /dev/null; stripe_branch) > build/logs/signoff_stripe_branch.log 2>&1 &
stripe_pid=$!
echo "signoff: stripe sign-off and revision B run beside the top (build/logs/signoff_stripe_branch.log)"

# Build the top on the stripe's routed views
step "bridge to GDS"
top_built=1
build bridge-place make --no-print-directory bridge-place NUM_CORES="$cores" || top_built=0
if [ $top_built = 1 ]; then
  build bridge-final make --no-print-directory bridge-final NUM_CORES="$cores" || top_built=0
fi

step "waiting for the stripe branch"
wait $stripe_pid
cat build/logs/signoff_stripe_branch.log
[ $top_built = 1 ] || { echo "signoff: the top did not build"; exit 1; }

# Sign off the top and then run the own checks that read its extraction
top_branch() {
  step "sign-off of bridge"
  check bridge signoff run signoff/bridge.toml -j "$top_jobs" --out build/signoff/bridge

  step "own checks: outline, IR sum, flat timing, clock gates, pick loop, clock tree"
  check own-checks make --no-print-directory own-checks
}

# Merge revision B's stripe into the top's GDS and sign it off
revb_branch() {
  step "revision B of the top"
  if ! done_before stripe-revb-views "$stripe_print"; then
    echo "signoff: revision B's stripe did not build"
    echo "$check_print fail" > "$steps/bridge_revb"
    return 1
  fi
  build bridge-revb-final make --no-print-directory bridge-revb-final NUM_CORES="$cores" || return 1

  # The hand-off views read only the final files of both revisions
  step "hand-off views of both revisions, beside the sign-offs (build/logs/signoff_handoff.log)"
  check handoff make --no-print-directory handoff > build/logs/signoff_handoff.log 2>&1 &
  local handoff_pid=$!

  step "sign-off of bridge, revision B"
  check bridge_revb signoff run signoff/bridge_revb.toml -j "$top_jobs" --out build/signoff/bridge_revb

  step "flat timing of revision B's top"
  check flat-timing-revb make --no-print-directory flat-timing-revb

  wait $handoff_pid
  cat build/logs/signoff_handoff.log
}

# Run both beside the netlist checks
top_branch > build/logs/signoff_top_branch.log 2>&1 &
top_pid=$!
revb_branch > build/logs/signoff_revb_branch.log 2>&1 &
revb_pid=$!
echo "signoff: the top's sign-off and revision B's top run beside the netlist checks (build/logs/signoff_top_branch.log, build/logs/signoff_revb_branch.log)"

step "scan shift through every chain"
check scan-check make --no-print-directory scan-check

step "four-state reset simulation, RTL and netlists"
check xcheck make --no-print-directory xcheck
check xcheck-gates make --no-print-directory xcheck-gates

step "waiting for the top's sign-off and revision B's top"
wait $top_pid
cat build/logs/signoff_top_branch.log
wait $revb_pid
cat build/logs/signoff_revb_branch.log

# Count the outcomes
passed=()
failed=()
for name in stripe bridge stripe_revb bridge_revb scan-check xcheck xcheck-gates own-checks flat-timing-revb handoff; do
  if done_before "$name" "$check_print"; then
    passed+=("$name")
  else
    failed+=("$name")
  fi
done
echo
echo "signoff: commit $commit"
echo "signoff: ${#passed[@]} passed, ${#failed[@]} failed${failed:+: ${failed[*]}}"
if [ "${#failed[@]}" -ne 0 ]; then
  exit 1
fi
