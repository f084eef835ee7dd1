#!/usr/bin/env bash
# Deliberate bad inputs for the band hold's read mark
# Copies an RTL tree (rtl/ by default, or revision B's copy) and changes one line, as named
# by the first argument.
set -euo pipefail
cd "$(dirname "$0")/../.."

name=${1:?usage: tests/faults/band_mark.sh NAME [COPY] [RTL]}
copy=${2:-build/faults/band_mark_$name}
source=${3:-rtl}

case $name in
  any_row)
    # Take a write two bands ahead at any row
    file=stripe/write_queue.v
    expression='s/(band_distance == 2'"'"'d2 \&\& below_mark\[index\])/(band_distance == 2'"'"'d2)/'
    ;;
  mark_ahead)
    # Move the mark to the next row after every read, one row early inside a row
    file=stripe/replay_sequencer.v
    expression='s/read_mark <= row_carry ? source_row_next : source_row;/read_mark <= source_row_next;/'
    ;;
  *)
    echo "band_mark: unknown fault $name"
    exit 1
    ;;
esac

# Copy the tree and change the line
rm -rf "$copy"
mkdir -p "$copy"
for folder in common stripe top; do
  [ -d "$source/$folder" ] && cp -r "$source/$folder" "$copy"/
done
sed -i "$expression" "$copy/$file"
if cmp -s "$source/$file" "$copy/$file"; then
  echo "band_mark: the line of $name was not found in $copy/$file"
  exit 1
fi
diff "$source/$file" "$copy/$file" || true
echo "band_mark: wrote $name to $copy"
