#!/usr/bin/env bash
# Deliberate bad inputs for the revision B checks
# Copies the revision B RTL and changes one line, as named by the first argument.
set -euo pipefail
cd "$(dirname "$0")/../.."

name=${1:?usage: tests/faults/revb_mutants.sh NAME [COPY] [REVB_RTL]}
copy=${2:-build/faults/revb_$name}
source=${3:-build/revb/rtl}
grep -q wait_count "$source/stripe/write_queue.v" || { echo "revb_mutants: $source is not revision B"; exit 1; }

case $name in
  count_band_hold)
    # Count band hold cycles as refusals
    file=stripe/write_queue.v
    expression='s/else if (refused_now \&\& !wait_count\[4\])/else if ((refused_now || band_hold_now) \&\& !wait_count[4])/'
    ;;
  level_seven)
    # Compare the FIFO level with seven words
    file=stripe/output_fifo.v
    expression="s/level_high <= level >= 5'd8;/level_high <= level >= 5'd7;/"
    ;;
  band_hold_bypass)
    # Let a takeover pass the band hold
    file=stripe/write_queue.v
    expression='s/(entry_skip\[index\] || (band_ok\[index\] \&\& bank_free\[index\]))/(entry_skip[index] || ((band_ok[index] || take_bank) \&\& bank_free[index]))/'
    ;;
  same_cycle)
    # Give the bank to the write in the takeover cycle, while the read still holds it
    file=stripe/write_queue.v
    expression='s/bank_free\[index\] = !(|(entry_bank\[12\*index +: 12\] \& bank_busy));/bank_free[index] = !(|(entry_bank[12*index +: 12] \& bank_busy)) || take_bank;/'
    ;;
  no_clear)
    # Never clear the count when the oldest write retires
    file=stripe/write_queue.v
    expression="s/else if (!refused_now \&\& !band_hold_now)/else if (1'b0)/"
    ;;
  *)
    echo "revb_mutants: unknown mutant $name"
    exit 1
    ;;
esac

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$source"/common "$source"/stripe "$source"/top "$copy"/
sed -i "$expression" "$copy/$file"
if cmp -s "$source/$file" "$copy/$file"; then
  echo "revb_mutants: the line of $name was not found in $copy/$file"
  exit 1
fi
diff "$source/$file" "$copy/$file" || true
echo "revb_mutants: wrote $name to $copy"
