#!/usr/bin/env python3
"""Write the compact outline's pin table from release 1.4's.

Every pin keeps its edge, layer, width and order. South pins keep their
place. The pins of the west and east edges come in groups, and each group is
moved along its edge as a whole, by a whole number of steps that keep the M4
and M6 pins on their tracks, so that the groups fit into the edge's free span
between the macros' halos: the outer groups keep the given margin to the span's
ends, and the gaps between groups shrink in proportion. Of the shifts near
that, each group takes the nearest one that keeps its M6 pins clear of the M6
supply straps. East pins follow the east edge."""
import argparse
import math
import sys


def fail(text):
    print(f'pin table: FAIL, {text}')
    sys.exit(1)


def read_table(path):
    rows = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line or line.startswith('#'):
            continue
        words = line.split('\t')
        if len(words) != 6:
            fail(f'{path}:{number} is not a row of six columns')
        rows.append([words[0], words[1]] + [float(word) for word in words[2:]])
    if not rows:
        fail(f'no rows in {path}')
    return rows


def groups_of(pins, gap):
    pins = sorted(pins, key=lambda pin: pin[3])
    groups = [[pins[0]]]
    for pin in pins[1:]:
        if pin[3] - max(other[5] for other in groups[-1]) > gap:
            groups.append([])
        groups[-1].append(pin)
    return groups


def shifts_for(groups, low, high, margin, step):
    """one shift a group, in whole steps, fitting the groups between low and high"""
    starts = [min(pin[3] for pin in group) for group in groups]
    ends = [max(pin[5] for pin in group) for group in groups]
    first = math.ceil((low + margin - starts[0]) / step - 1e-9) * step
    if len(groups) == 1:
        shifts = [first]
    else:
        last = math.floor((high - margin - ends[-1]) / step + 1e-9) * step
        old_gaps = [starts[index + 1] - ends[index] for index in range(len(groups) - 1)]
        room = (starts[-1] + last) - (ends[0] + first) - sum(ends[index] - starts[index] for index in range(1, len(groups) - 1))
        scale = room / sum(old_gaps)
        if scale <= 0:
            fail(f'the groups span more than the free span {low:.3f} to {high:.3f}')
        shifts = [first]
        position = ends[0] + first
        for index in range(1, len(groups) - 1):
            position += old_gaps[index - 1] * scale
            shift = round((position - starts[index]) / step) * step
            shifts.append(shift)
            position = ends[index] + shift
        shifts.append(last)
    for index, group in enumerate(groups):
        floor = ends[index - 1] + shifts[index - 1] + margin if index else low + margin
        choices = [shifts[index] + step * steps for steps in range(-60, 61)]
        choices = [shift for shift in choices if starts[index] + shift >= floor - 1e-6 and ends[index] + shift <= high - margin + 1e-6
                   and all(strap_clear(pin[3] + shift, pin[5] + shift) for pin in group if pin[1] == 'M6')]
        if not choices:
            fail(f'no shift of group {index} keeps its M6 pins clear of the straps inside the free span')
        shifts[index] = round(min(choices, key=lambda shift: abs(shift - shifts[index])), 4)
    for index, shift in enumerate(shifts):
        if starts[index] + shift < low + margin - 1e-6 or ends[index] + shift > high - margin + 1e-6:
            fail(f'group {index} at {starts[index] + shift:.3f} to {ends[index] + shift:.3f} leaves the free span {low:.3f} to {high:.3f}')
        if index and starts[index] + shift <= ends[index - 1] + shifts[index - 1]:
            fail(f'groups {index - 1} and {index} overlap')
    return shifts


def strap_clear(low, high):
    """an M6 pin from low to high keeps the wide-metal spacing to every M6 strap"""
    first, pitch, width, spacing = arguments.m6_straps
    for center in (first, first + width + spacing):
        nearest = center + round(((low + high) / 2 - center) / pitch) * pitch
        if low < nearest + width / 2 + M6_WIDE_SPACING and high > nearest - width / 2 - M6_WIDE_SPACING:
            return False
    return True


# M6 pins keep 0.072 um from a wide strap
M6_WIDE_SPACING = 0.072

parser = argparse.ArgumentParser()
parser.add_argument('source', help="release 1.4's pin table")
parser.add_argument('table', help='the compact pin table to write')
parser.add_argument('--width', type=float, required=True, help='die width of the compact outline, um')
parser.add_argument('--west-span', type=float, nargs=2, required=True, metavar=('LOW', 'HIGH'))
parser.add_argument('--east-span', type=float, nargs=2, required=True, metavar=('LOW', 'HIGH'))
parser.add_argument('--margin', type=float, default=0.5, help='from a group to the end of its free span, um')
parser.add_argument('--step', type=float, default=0.192, help='a shift that keeps M4 and M6 pins on their tracks, um')
parser.add_argument('--m6-straps', type=float, nargs=4, required=True, metavar=('FIRST', 'PITCH', 'WIDTH', 'SPACING'),
                    help='centre of the first strap on M6, the pitch, strap width and spacing to the strap of the other net, um')
parser.add_argument('--gap', type=float, default=5.0, help='a wider gap between pins starts a new group, um')
arguments = parser.parse_args()

rows = read_table(arguments.source)
source_width = max(row[4] for row in rows)
west = [row for row in rows if row[2] == 0.0]
east = [row for row in rows if row[4] == source_width]
south = [row for row in rows if row[3] == 0.0 and row not in west and row not in east]
if len(west) + len(east) + len(south) != len(rows):
    fail('a pin of the source lies on no west, east or south edge')

placed = {}
for row in south:
    if row[4] > arguments.width:
        fail(f'south pin {row[0]} lies past the compact east edge')
    placed[row[0]] = row[1:]
for edge, pins, span in (('west', west, arguments.west_span), ('east', east, arguments.east_span)):
    groups = groups_of(pins, arguments.gap)
    shifts = shifts_for(groups, *span, arguments.margin, arguments.step)
    moved = []
    for group, shift in zip(groups, shifts):
        print(f'pin table: {edge} group of {len(group)} pins from {min(pin[3] for pin in group):.3f} um moved by {shift:+.3f} um')
        for name, layer, x0, y0, x1, y1 in group:
            if edge == 'east':
                x0, x1 = arguments.width - (source_width - x0), arguments.width
            moved.append([name, layer, x0, y0 + shift, x1, y1 + shift])
    for pin in moved:
        placed[pin[0]] = pin[1:]

with open(arguments.table, 'w') as handle:
    handle.write(f'# generated by scripts/pin_table_compact.py from {arguments.source}: die width {arguments.width:.3f} um, '
                 f'free spans west {arguments.west_span[0]:.3f} to {arguments.west_span[1]:.3f} um and east '
                 f'{arguments.east_span[0]:.3f} to {arguments.east_span[1]:.3f} um\n')
    handle.write('# pin\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n')
    for name in sorted(placed):
        layer, x0, y0, x1, y1 = placed[name]
        handle.write(f'{name}\t{layer}\t{x0:.4f}\t{y0:.4f}\t{x1:.4f}\t{y1:.4f}\n')
print(f'pin table: {len(placed)} signal pins written to {arguments.table}')
