#!/usr/bin/env bash
# Lockstep run against the frozen RTL
set -uo pipefail
cd "$(dirname "$0")/../.."

current=${LOCKSTEP_RTL:-rtl}
commit=${LOCKSTEP_COMMIT:-5010196}
out=${LOCKSTEP_DIR:-build/lockstep}
jobs=${LOCKSTEP_JOBS:-2}
limit=${LOCKSTEP_TIMEOUT:-120}

fail() {
  echo "lockstep: $*"
  echo "LOCKSTEP FAIL"
  exit 1
}

for tool in git tar verilator python3 make; do
  command -v $tool >/dev/null || fail "no $tool"
done
for folder in common stripe top; do
  ls "$current"/$folder/*.v >/dev/null 2>&1 || fail "no RTL in $current/$folder"
done
start=$(date +%s)

# Extract the frozen RTL
rm -rf "$out"
mkdir -p "$out/frozen"
git archive "$commit" rtl | tar -x -C "$out/frozen" || fail "cannot extract rtl of $commit"
frozen=("$out"/frozen/rtl/*/*.v)
[ -s "${frozen[0]}" ] || fail "no RTL in commit $commit"

# Give every frozen module the prefix ref_, at its declaration and at each instance
modules=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${frozen[@]}" | sort -u)
[ -n "$modules" ] || fail "no module found in the frozen RTL"
names=$(echo $modules | tr ' ' '|')
instance="^[[:space:]]*($names)[[:space:]]+(#|[A-Za-z_])"
before=$(cat "${frozen[@]}" | grep -E -c "$instance")
for module in $modules; do
  echo "s/^module $module\\b/module ref_$module/"
  echo "s/^\\([[:space:]]*\\)$module\\([[:space:]]\\+\\(#\\|[A-Za-z_]\\)\\)/\\1ref_$module\\2/"
done > "$out/rename.sed"
sed -i -f "$out/rename.sed" "${frozen[@]}"

# Check that no frozen instance still names a module of the current RTL
left=$(cat "${frozen[@]}" | grep -E -c "$instance")
after=$(cat "${frozen[@]}" | grep -E -c "^[[:space:]]*ref_($names)[[:space:]]+(#|[A-Za-z_])")
[ "$left" -eq 0 ] || fail "$left frozen instances were not renamed"
[ "$after" -eq "$before" ] || fail "renamed $after of $before frozen instances"
echo "lockstep: $commit has $(echo $modules | wc -w) modules and $before instances, renamed to ref_*"

# Read the scan_out width of both copies
scan_msb() {
  sed -n 's/^[[:space:]]*output[[:space:]]\+wire[[:space:]]*\[\([0-9]\+\):0\][[:space:]]*scan_out\b.*/\1/p' "$1"
}
current_msb=$(scan_msb "$current"/top/bridge.v)
frozen_msb=$(scan_msb "$out"/frozen/rtl/top/bridge.v)
[[ "$current_msb" =~ ^[0-9]+$ ]] || fail "cannot read the scan_out width of $current/top/bridge.v"
[[ "$frozen_msb" =~ ^[0-9]+$ ]] || fail "cannot read the scan_out width of bridge in $commit"
shared_msb=$(( current_msb < frozen_msb ? current_msb : frozen_msb ))
echo "lockstep: scan_out[$current_msb:0] against [$frozen_msb:0] of $commit, comparing [$shared_msb:0]"

# Build the bench with both copies. Both start from zeros, so that registers
# without reset agree before their first load and every signal is compared in
# every cycle, valid or not.
sources=(models/*.v "$current"/common/*.v "$current"/stripe/*.v "$current"/top/*.v
         "${frozen[@]}" tb/bridge_tb.sv tb/lockstep/lockstep_check.sv)
echo "lockstep: building $current against $commit"
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial 0 --x-assign 0 --top-module bridge_tb \
  +define+LOCKSTEP_SCAN_BITS=$((current_msb + 1)) +define+LOCKSTEP_REFERENCE_SCAN_BITS=$((frozen_msb + 1)) \
  --Mdir "$out/obj" -o lockstep -CFLAGS -O1 \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }
[ -x "$out/obj/lockstep" ] || fail "no simulation binary"

# Run every bench run of the design
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
  || fail "cannot read the bench runs from design.json"
count=0
failed=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  timeout "$limit" "$out/obj/lockstep" $plusargs +period_ns=0.941176 > "$log" 2>&1
  status=$?
  count=$((count + 1))
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^LOCKSTEP PASS' "$log" \
     && ! grep -q 'LOCKSTEP FAIL\|BENCH FAIL' "$log"; then
    echo "lockstep: $name: $(grep '^LOCKSTEP PASS' "$log" | sed 's/^LOCKSTEP PASS //')"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 'LOCKSTEP FAIL\|BENCH FAIL' "$log")
    [ -n "$reason" ] || reason="exit status $status, no pass line"
    echo "lockstep: $name: $reason"
  fi
done <<< "$runs"

[ $count -gt 0 ] || fail "no bench run"
echo "lockstep: $count runs, $failed failed, $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] || fail "$failed of $count runs differ or fail"
echo "LOCKSTEP PASS"
