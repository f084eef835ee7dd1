#!/usr/bin/env bash
# Deliberate bad input for the bench's errors run
# Copies the RTL and gives 0x45 the logarithm 220 in place of 221.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=${1:-build/faults/gf_log_rtl}
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl/common rtl/stripe rtl/top "$copy"/

target=$copy/top/gf_log.v
sed -i "s/^      8'h45: logarithm = 8'd221;$/      8'h45: logarithm = 8'd220;/" "$target"
if cmp -s rtl/top/gf_log.v "$target"; then
  echo "gf_log_entry: the entry of 0x45 was not found in $target"
  exit 1
fi
diff rtl/top/gf_log.v "$target" || true
echo "gf_log_entry: wrote $copy"
