#!/usr/bin/env bash
# Deliberate bad input for the lockstep check
# Copies the RTL and lets the write queue fill its highest free slot first.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=${1:-build/faults/lockstep_rtl}
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl/common rtl/stripe rtl/top "$copy"/

# Reverse the free-slot search
target=$copy/stripe/write_queue.v
sed -i 's/for (index = ENTRIES - 1; index >= 0; index = index - 1) begin/for (index = 0; index < ENTRIES; index = index + 1) begin/' "$target"
if cmp -s rtl/stripe/write_queue.v "$target"; then
  echo "lockstep_slot_order: the free-slot search was not found in $target"
  exit 1
fi
diff rtl/stripe/write_queue.v "$target" || true
echo "lockstep_slot_order: wrote $copy"
