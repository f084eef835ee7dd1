#!/usr/bin/env bash
# Bench runs on the revision B RTL
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${REVB_RTL:-build/revb/rtl}
out=${REVB_BENCH_DIR:-build/revb/bench}
jobs=${REVB_JOBS:-2}
limit=${REVB_TIMEOUT:-120}

fail() {
  echo "revb-bench: $*"
  echo "REVB BENCH FAIL"
  exit 1
}

for tool in verilator python3 make; do
  command -v $tool >/dev/null || fail "no $tool"
done
for folder in common stripe top; do
  ls "$rtl"/$folder/*.v >/dev/null 2>&1 || fail "no RTL in $rtl/$folder (make revb-rtl)"
done
grep -q 'wait_count' "$rtl"/stripe/write_queue.v || fail "$rtl is not revision B"
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"

# Build the bench with the wait monitor bound into every write queue
sources=(models/*.v "$rtl"/common/*.v "$rtl"/stripe/*.v "$rtl"/top/*.v
         tb/bridge_tb.sv tb/revb/revb_monitor.sv)
echo "revb-bench: building the bench on $rtl"
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module bridge_tb \
  --Mdir "$out/obj" -o bench -CFLAGS -O1 \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }
[ -x "$out/obj/bench" ] || fail "no simulation binary"

# Run every bench run of the design
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
  || fail "cannot read the bench runs from design.json"
count=0
failed=0
longest=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  timeout "$limit" "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns=0.941176 > "$log" 2>&1
  status=$?
  count=$((count + 1))
  monitors=$(grep -c '^REVB .*longest wait' "$log")
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && [ "$monitors" -eq 4 ] \
     && ! grep -q 'REVB FAIL\|BENCH FAIL' "$log"; then
    wait=$(sed -n 's/^REVB .*longest wait \([0-9]*\),.*/\1/p' "$log" | sort -n | tail -1)
    refusals=$(sed -n 's/^REVB .*, \([0-9]*\) refusals,.*/\1/p' "$log" | paste -sd+ | bc)
    takeovers=$(sed -n 's/^REVB .*, \([0-9]*\) takeovers,.*/\1/p' "$log" | paste -sd+ | bc)
    high=$(sed -n 's/^REVB .*, \([0-9]*\) cycles with 8 or more.*/\1/p' "$log" | paste -sd+ | bc)
    [ "$wait" -gt "$longest" ] && longest=$wait
    echo "revb-bench: $name: pass, longest wait $wait, $refusals refusals, $takeovers takeovers, $high stripe cycles at 8 or more FIFO words"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 'REVB FAIL\|BENCH FAIL' "$log")
    [ -n "$reason" ] || reason="exit status $status, $monitors of 4 monitors reported, no pass line"
    echo "revb-bench: $name: $reason"
  fi
done <<< "$runs"

[ $count -gt 0 ] || fail "no bench run"

# Build and run the directed stripe bench, whose two-word requests lie outside
# the interface and read one bank in every cycle
echo "revb-bench: building the directed stripe bench"
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module stripe_revb_tb \
  --Mdir "$out/directed" -o directed -CFLAGS -O1 \
  models/fakeram_256x64.v "$rtl"/common/*.v "$rtl"/stripe/*.v tb/revb/stripe_revb_tb.sv \
  > "$out/directed_build.log" 2>&1 || { tail -20 "$out/directed_build.log"; fail "directed build failed"; }
log="$out/run.directed.log"
timeout "$limit" "$out/directed/directed" +verilator+seed+1 > "$log" 2>&1
status=$?
count=$((count + 1))
if [ $status -eq 0 ] && grep -q '^REVB DIRECTED PASS' "$log" && ! grep -q 'REVB DIRECTED FAIL' "$log"; then
  grep 'refusals' "$log" | sed 's/^ *[0-9.]* us  /revb-bench: directed: /'
  echo "revb-bench: directed: pass, $(sed -n 's/.*  \([0-9]*\) pixel words checked/\1/p' "$log") pixel words checked"
else
  failed=$((failed + 1))
  reason=$(grep -m1 'REVB DIRECTED FAIL' "$log")
  echo "revb-bench: directed: ${reason:-exit status $status, no pass line}"
fi

echo "revb-bench: $count runs, $failed failed, longest wait $longest in the bench runs, $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] || fail "$failed of $count runs failed"
echo "REVB BENCH PASS"
