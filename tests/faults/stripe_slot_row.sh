#!/usr/bin/env bash
# Deliberate bad input for the stripe directed bench
# Copies the RTL and lets queue slot 7 take the row of every word that reaches the queue.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=${1:-build/faults/stripe_rtl}
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl/common rtl/stripe "$copy"/

# Load slot 7's row in every cycle, as sign-off's mutant 100 does
target=$copy/stripe/write_queue.v
sed -i '/^          entry_tag\[4\*slot +: 4\] <= arrived\[3:0\];$/{n;s/^        end$/        end\n        if (slot == 7)\n          entry_row[8*slot +: 8] <= in_row;/}' "$target"
if cmp -s rtl/stripe/write_queue.v "$target"; then
  echo "stripe_slot_row: the row load was not found in $target"
  exit 1
fi
diff rtl/stripe/write_queue.v "$target" || true
echo "stripe_slot_row: wrote $copy"
