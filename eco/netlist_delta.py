#!/usr/bin/env python3
# Cell and flip-flop delta of two netlists

import collections
import os
import re
import sys

INSTANCE = re.compile(r'^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($')
FLOP = re.compile(r'^(DFF|SDF|ASYNC_DFF)')
GATE = re.compile(r'^ICG')
MACRO = re.compile(r'^fakeram')


def count(path):
    if not os.path.isfile(path):
        sys.exit(f'netlist_delta: FAIL, no netlist {path}')
    cells = collections.Counter()
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith('module '):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match:
                cells[match.group(1)] += 1
    if modules != 1:
        sys.exit(f'netlist_delta: FAIL, {path} holds {modules} modules, expected one flat module')
    if not cells:
        sys.exit(f'netlist_delta: FAIL, no cell instances read from {path}')
    totals = dict(cells=sum(cells.values()),
                  flops=sum(n for name, n in cells.items() if FLOP.match(name)),
                  clock_gates=sum(n for name, n in cells.items() if GATE.match(name)),
                  macros=sum(n for name, n in cells.items() if MACRO.match(name)))
    totals['logic'] = totals['cells'] - totals['flops'] - totals['clock_gates'] - totals['macros']
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: netlist_delta.py BEFORE.v AFTER.v')
    before, after = (count(path) for path in sys.argv[1:])
    print(f'netlist_delta: before {sys.argv[1]}')
    print(f'netlist_delta: after  {sys.argv[2]}')
    print(f'{"":12} {"before":>8} {"after":>8} {"delta":>8}')
    for key in ('cells', 'flops', 'clock_gates', 'macros', 'logic'):
        print(f'{key:12} {before[key]:8d} {after[key]:8d} {after[key] - before[key]:+8d}')


if __name__ == '__main__':
    main()
