#!/usr/bin/env bash
# Deliberate bad input for the four-state reset check
# Copies the RTL and removes the reset of the write queue's valid bits.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=${1:-build/faults/xcheck_rtl}
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl/common rtl/stripe rtl/top "$copy"/

# Drop the reset branch ahead of the insert
target=$copy/stripe/write_queue.v
sed -i -z 's/        if (reset)\n          valid\[slot\] <= 1'"'"'b0;\n        else if (insert_slot\[slot\])/        if (insert_slot[slot])/' "$target"
if cmp -s rtl/stripe/write_queue.v "$target"; then
  echo "xcheck_valid_reset: the valid reset was not found in $target"
  exit 1
fi
diff rtl/stripe/write_queue.v "$target" || true
echo "xcheck_valid_reset: wrote $copy"
