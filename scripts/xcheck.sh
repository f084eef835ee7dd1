#!/usr/bin/env bash
# Four-state reset check of the top
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/xcheck.sh rtl [RTL_DIR] | gates TOP_NETLIST STRIPE_NETLIST" >&2
  exit 2
}
[ $# -ge 1 ] || usage
view=$1
shift

verif=${VERIF_DIR:-build/verif}
out=${XCHECK_OUT:-$verif/xcheck/$view}
limit=${XCHECK_TIMEOUT:-600}

fail() {
  echo "xcheck: $view: $*"
  echo "XCHECK FAIL: $view"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "no $tool"
done

# Collect the design files of the view
case $view in
  rtl)
    rtl=${1:-rtl}
    sources=()
    for folder in common stripe top; do
      found=("$rtl"/$folder/*.v)
      [ -s "${found[0]}" ] || fail "no RTL in $rtl/$folder"
      sources+=("${found[@]}")
    done
    options=()
    ;;
  gates)
    [ $# -eq 2 ] || usage
    models=$verif/cells/asap7_cells.v
    [ -s "$models" ] || fail "no cell models at $models (make cell-models)"
    for netlist in "$@"; do
      [ -s "$netlist" ] || fail "no netlist $netlist"
    done
    sources=(tb/cells/asap7_icg.v "$models" "$@")
    options=()
    ;;
  *)
    usage
    ;;
esac
echo "xcheck: $view, ${#sources[@]} design files"
rm -rf "$out"
mkdir -p "$out"

# Build the simulation, four-state
echo "xcheck: compiling"
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s bridge_xcheck_tb tb/xcheck/bridge_xcheck_tb.v \
    "${sources[@]}" models/*.v >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "compilation failed"
fi

# Reset from unknown and check the outputs
echo "xcheck: simulating"
timeout "$limit" vvp -n "$out/xcheck.vvp" "${options[@]}" 2>&1 | tee "$out/sim.log"
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status"
grep -q '^XCHECK PASS' "$out/sim.log" || fail "unknown outputs or failed reads, log $out/sim.log"

echo "XCHECK PASS: $view"
