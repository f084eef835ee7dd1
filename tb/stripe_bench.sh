#!/usr/bin/env bash
# Stripe directed bench
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/verif/stripe_bench}
rtl=${STRIPE_BENCH_RTL:-rtl}
runs=${STRIPE_BENCH_RUNS:-"held ring"}

fail() {
  echo "stripe-bench: $*"
  echo "STRIPE BENCH FAIL"
  exit 1
}

command -v verilator >/dev/null || fail "no verilator"
rm -rf "$out"
mkdir -p "$out"

# Build the bench around the stripe alone
echo "stripe-bench: building on $rtl"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -j 2 --top-module stripe_tb --Mdir "$out/obj" -o stripe_tb \
  models/fakeram_256x64.v "$rtl"/common/*.v "$rtl"/stripe/*.v tb/stripe_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# Run each case and judge its last line
status=0
for run in $runs; do
  timeout 60 "$out/obj/stripe_tb" +test=$run +period_ns=0.941176 >"$out/$run.log" 2>&1
  if grep -q '^BENCH FAIL' "$out/$run.log" || ! grep -q '^BENCH PASS' "$out/$run.log"; then
    grep -m 1 '^BENCH FAIL' "$out/$run.log" || tail -3 "$out/$run.log"
    echo "stripe-bench: $run FAIL"
    status=1
  else
    echo "stripe-bench: $run PASS ($(grep -c 'us  ' "$out/$run.log") steps)"
  fi
done
[ $status -eq 0 ] || fail "a run failed, logs in $out"
echo "STRIPE BENCH PASS"
