#!/usr/bin/env bash
# Hand-off clock arcs out of corner order
set -euo pipefail
cd "$(dirname "$0")/../.."

source=${FAULT_HANDOFF:-build/handoff/reva}
out=${FAULT_OUT:-build/faults/handoff}

# Copy one revision's views
echo "handoff_corner_order: copying $source to $out/reva"
rm -rf "$out"
mkdir -p "$out/reva"
cp -r "$source/stripe" "$source/bridge" "$out/reva/"

# Raise the top's TT ring_clk max arc above the SS one, unless it is already
# Run 34's views had 432.4 ps at TT against 381.4 ps at SS, so they stay as
# they are. Other views get the same 51 ps above SS.
tclsh <<TCL
source flow/scripts/handoff_arcs.tcl
set slow [dict get [liberty_clock_arcs $out/reva/bridge/bridge_slow.lib] bridge ring_clk max rise]
set path $out/reva/bridge/bridge_typical.lib
set typical [dict get [liberty_clock_arcs \$path] bridge ring_clk max rise]
puts "handoff_corner_order: ring_clk max arc (rise) \$typical ps at TT, \$slow ps at SS"
if {\$typical <= \$slow} {
  set file [open \$path]
  set text [read \$file]
  close \$file
  set raised [format %.5f [expr {\$slow + 51.0}]]
  set pattern {(pin\("ring_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*(")}
  if {![regsub \$pattern \$text "\\\\1\$raised\\\\2" text]} {
    error "no ring_clk max arc in \$path"
  }
  set file [open \$path w]
  puts -nonewline \$file \$text
  close \$file
  puts "handoff_corner_order: ring_clk max arc (rise) at TT raised to \$raised ps"
}
TCL

# The check must refuse it
echo "handoff_corner_order: checking $out/reva"
if make --no-print-directory handoff-check HANDOFF_DIR="$out" HANDOFF_REVISIONS=reva; then
  echo "handoff_corner_order: PASS (the arcs out of corner order were not seen)"
  exit 0
fi
echo "handoff_corner_order: FAIL, as expected"
exit 1
