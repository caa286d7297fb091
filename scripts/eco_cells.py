#!/usr/bin/env python3
"""Compare the synthesized cells and registers of the release and its patched copy."""
import sys


def figures(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ('cells', 'registers', 'area'):
            values[words[0]] = float(words[1])
    if len(values) != 3:
        print(f'eco cells: FAIL, {path} gives no cells, registers and area')
        sys.exit(1)
    return values


def registers(path):
    return {line.split('\t')[0] for line in open(path) if not line.startswith('#')}


release, patched = figures(sys.argv[1]), figures(sys.argv[2])
for name in ('cells', 'registers', 'area'):
    print(f'{name}: release {release[name]:g}, patched {patched[name]:g}, '
          f'difference {patched[name] - release[name]:+g}')
added = sorted(registers(sys.argv[4]) - registers(sys.argv[3]))
removed = sorted(registers(sys.argv[3]) - registers(sys.argv[4]))
print(f'registers added: {len(added)} ({", ".join(added)})')
print(f'registers removed: {len(removed)}' + (f' ({", ".join(removed)})' if removed else ''))
