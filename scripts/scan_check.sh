#!/usr/bin/env bash
# Scan shift check of one level
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_check.sh LEVEL CHAINS NETLIST..." >&2
  exit 2
fi
level=$1
chains=$2
shift 2
netlists=("$@")

verif=${VERIF_DIR:-build/verif}
out=${SCAN_OUT:-$verif/scan/$level}
models=$verif/cells/asap7_cells.v
limit=${SCAN_TIMEOUT:-900}

fail() {
  echo "scan_check: $level: $*"
  echo "SCAN CHECK FAIL: $level"
  exit 1
}

echo "scan_check: $level, $chains chains, netlists ${netlists[*]}"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
[ -s "$models" ] || fail "no cell models at $models (make cell-models)"
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"

# Trace the chains in the netlist
echo "scan_check: tracing the chains"
TRACE_TOP=$level TRACE_NETLISTS="${netlists[*]}" TRACE_CHAINS=$chains TRACE_FILE=$out/chains.txt \
  timeout "$limit" openroad -no_splash -exit -threads 1 scripts/scan_trace.tcl >"$out/trace.log" 2>&1
trace_status=$?
grep '^scan_trace:' "$out/trace.log"
if [ $trace_status -ne 0 ]; then
  echo "scan_check: trace ended with status $trace_status, log $out/trace.log"
fi

# Build the simulation
echo "scan_check: compiling"
if ! iverilog -g2012 -o "$out/scan.vvp" -s ${level}_scan_tb -P ${level}_scan_tb.CHAINS=$chains \
    tb/scan/${level}_scan_tb.v tb/scan/scan_shift.v tb/cells/asap7_icg.v "$models" models/*.v \
    "${netlists[@]}" >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "compilation failed"
fi

# Shift through every chain
echo "scan_check: simulating"
timeout "$limit" vvp -n "$out/scan.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/sim.log"
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status"
grep -q '^SCAN PASS' "$out/sim.log" || fail "shift failed, log $out/sim.log"
[ $trace_status -eq 0 ] || fail "trace failed, log $out/trace.log"

echo "SCAN CHECK PASS: $level, $chains chains"
