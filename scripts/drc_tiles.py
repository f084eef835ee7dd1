#!/usr/bin/env python3
"""Map a detailed router's violation report onto tiles of the die.

Reads the report that detailed_route writes with -output_drc (one entry of
"violation type", "srcs" and "bbox ... on Layer" lines a violation) and prints
the count by layer in horizontal bands and the tiles with the most
violations, so that a run record can say where the violations lie.

Any line that is not part of an entry stops the script, as does an empty
report: a report that cannot be read is never a count of zero.

    python3 scripts/drc_tiles.py REPORT [--tile UM] [--bands Y0,Y1,...] [--top N]
"""

import argparse
import collections
import re
import sys

ENTRY = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs:")
BBOX = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")


def read(path):
    entries = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = ENTRY.match(line)
            if match:
                kind = match.group(1)
                continue
            if SRCS.match(line) and kind is not None:
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
                entries.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            sys.exit(f"drc_tiles: {path}:{number}: line not understood: {line!r}")
    if kind is not None:
        sys.exit(f"drc_tiles: {path}: last entry has no bbox line")
    if not entries:
        sys.exit(f"drc_tiles: {path}: no violation entries")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--bands", default="0,10,20,31,200", help="band edges in y, um")
    parser.add_argument("--top", type=int, default=15, help="tiles to list")
    args = parser.parse_args()

    entries = read(args.report)
    edges = [float(v) for v in args.bands.split(",")]
    layers = sorted({layer for _, layer, _, _ in entries},
                    key=lambda name: (len(name), name))

    def band(y):
        for low, high in zip(edges, edges[1:]):
            if low <= y < high:
                return f"y {low:g}-{high:g}"
        return "outside"

    names = [f"y {low:g}-{high:g}" for low, high in zip(edges, edges[1:])] + ["outside"]
    table = collections.Counter((band(y), layer) for _, layer, _, y in entries)
    print(f"{len(entries)} violations in {args.report}")
    print("band".ljust(14) + "".join(layer.rjust(7) for layer in layers) + "  total")
    for name in names:
        row = [table[(name, layer)] for layer in layers]
        if sum(row):
            print(name.ljust(14) + "".join(str(v).rjust(7) for v in row) + str(sum(row)).rjust(7))

    kinds = collections.Counter(kind for kind, _, _, _ in entries)
    print("types: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))

    tiles = collections.Counter((int(x // args.tile), int(y // args.tile)) for _, _, x, y in entries)
    print(f"tiles of {args.tile:g} um with the most violations:")
    for (tx, ty), count in tiles.most_common(args.top):
        print(f"  x {tx * args.tile:g}-{(tx + 1) * args.tile:g}, y {ty * args.tile:g}-{(ty + 1) * args.tile:g}: {count}")


if __name__ == "__main__":
    main()
