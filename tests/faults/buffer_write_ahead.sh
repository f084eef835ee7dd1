#!/usr/bin/env bash
# Deliberate bad input for the codeword buffer proof
# Copies the RTL and lets a block overwrite the slot being read ahead of the read.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=${1:-build/faults/buffer_rtl}
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl/common rtl/stripe rtl/top "$copy"/

# Drop the read position from the overwrite check
target=$copy/top/rs_decoder.v
sed -i 's/unread = pending\[write_slot\] \&\& (!reading_slot || (index >= read_index));/unread = pending[write_slot] \&\& !reading_slot;/' "$target"
if cmp -s rtl/top/rs_decoder.v "$target"; then
  echo "buffer_write_ahead: the overwrite check was not found in $target"
  exit 1
fi
diff rtl/top/rs_decoder.v "$target" || true
echo "buffer_write_ahead: wrote $copy"
