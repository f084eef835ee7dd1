#!/usr/bin/env bash
# Output FIFO depth sweep
set -euo pipefail

cd "$(dirname "$0")/.."
work=${SWEEP_DIR:-build/fifo_depth_sweep}
jobs=${JOBS:-4}
depths=(8 16 24)
read -r -a tests <<< "${SWEEP_TESTS:-workload}"

# List the RTL and bench sources that design.json names
mapfile -t sources < <(python3 -c '
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern)):
        print(name)')
mapfile -t bench < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ ${#sources[@]} -eq 0 ]; then
  echo "SWEEP FAIL: design.json names no RTL files"
  exit 1
fi

failed=0
summary=()
stalls=()
for depth in "${depths[@]}"; do
  copy="$work/depth$depth"
  echo "depth $depth: copying ${#sources[@]} RTL files to $copy"
  rm -rf "$copy"
  mkdir -p "$copy"
  for source in "${sources[@]}"; do
    mkdir -p "$copy/$(dirname "$source")"
    cp "$source" "$copy/$source"
  done

  # Set the default in the copy of the stripe
  module=rtl/stripe/stripe.v
  sed -i -E "s/(parameter OUT_FIFO_DEPTH = )[0-9]+/\1$depth/" "$copy/$module"
  if ! grep -q "parameter OUT_FIFO_DEPTH = $depth\$" "$copy/$module"; then
    echo "SWEEP FAIL: no OUT_FIFO_DEPTH default found in $module"
    exit 1
  fi

  echo "depth $depth: building the bench"
  includes=()
  for folder in $(printf '%s\n' "${sources[@]}" | xargs -n1 dirname | sort -u); do
    includes+=("-I$copy/$folder")
  done
  if ! verilator --binary --timing -Wno-fatal --top-module bridge_tb -j "$jobs" \
      "${includes[@]}" "${bench[@]}" "${sources[@]/#/$copy/}" models/*.v \
      --Mdir "$copy/obj" -o sim > "$copy/build.log" 2>&1; then
    echo "depth $depth: build failed, see $copy/build.log"
    stalls+=("$depth build-failed")
    failed=1
    continue
  fi

  # Run the workload and any other runs asked for
  stall=-
  for test in "${tests[@]}"; do
    echo "depth $depth: running $test"
    log="$copy/$test.log"
    "$copy/obj/sim" +test="$test" +period_ns=0.941176 > "$log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$test" = workload ]; then
      stall=$(sed -n 's/^FIGURE link_stall_cycles \([0-9]*\)$/\1/p' "$log")
      reported=$(sed -n 's/.*workload: FIFO_DEPTH \([0-9]*\)$/\1/p' "$log")
      echo "depth $depth: ${verdict:-no verdict}, FIFO_DEPTH ${reported:-unread}, link_stall_cycles ${stall:-missing}"
      if [ "$reported" != "$depth" ] || [ "$stall" != "0" ]; then
        failed=1
      fi
      stall=${stall:-missing}
    else
      echo "depth $depth: $test: ${verdict:-no verdict}"
    fi
    if [ "$verdict" != "BENCH PASS" ]; then
      failed=1
      summary+=("$depth $test fail")
    else
      summary+=("$depth $test pass")
    fi
  done
  stalls+=("$depth $stall")
done

echo
echo "OUT_FIFO_DEPTH  link_stall_cycles"
for row in "${stalls[@]}"; do
  printf '%14s  %s\n' $row
done
echo
printf '%14s  %-10s  %s\n' OUT_FIFO_DEPTH run verdict
for row in "${summary[@]}"; do
  printf '%14s  %-10s  %s\n' $row
done
if [ "$failed" -ne 0 ]; then
  echo "SWEEP FAIL"
  exit 1
fi
echo "SWEEP PASS"
