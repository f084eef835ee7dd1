#!/usr/bin/env bash
# Bench runs on a copy of the RTL, for the bench's deliberate bad inputs
# Usage: BENCH_RTL=folder [BENCH_RUNS="errors ..."] bash tb/bench_rtl.sh OUT
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${BENCH_RTL:-rtl}
out=${1:-build/verif/bench_rtl}
jobs=${BENCH_JOBS:-2}
limit=${BENCH_TIMEOUT:-120}

fail() {
  echo "bench-rtl: $*"
  echo "BENCH RTL FAIL"
  exit 1
}

for tool in verilator python3; do
  command -v $tool >/dev/null || fail "no $tool"
done
for folder in common stripe top; do
  ls "$rtl"/$folder/*.v >/dev/null 2>&1 || fail "no RTL in $rtl/$folder"
done
rm -rf "$out"
mkdir -p "$out"

sources=(models/*.v "$rtl"/common/*.v "$rtl"/stripe/*.v "$rtl"/top/*.v tb/bridge_tb.sv)
echo "bench-rtl: building the bench on $rtl"
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module bridge_tb \
  --Mdir "$out/obj" -o bench -CFLAGS -O1 \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "no simulation binary"

# The runs named, or every run of the design
runs=${BENCH_RUNS:-$(python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')}
[ -n "$runs" ] || fail "no bench runs"
failed=0
for name in $runs; do
  log="$out/$name.log"
  timeout "$limit" "$out/obj/bench" +verilator+seed+1 +test=$name +period_ns=0.941176 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "bench-rtl: $name: pass"
  else
    echo "bench-rtl: $name: FAIL (exit $status): $(grep -m1 'BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ] || fail "$failed runs failed on $rtl"
echo "BENCH RTL PASS"
