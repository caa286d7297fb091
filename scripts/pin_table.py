#!/usr/bin/env python3
"""Write the signal pins of a layout's DEF as a table (name, layer and the
pin's rectangle in um, supply pins left out), or with --check hold them to a
committed table."""
import argparse
import re
import sys

# the macros block these layers, so a pin on them must keep clear of a macro
# and its halo
BLOCKED_LAYERS = ('M1', 'M2', 'M3', 'M4')
SWAPPED_ORIENTS = ('E', 'W', 'FE', 'FW')


def fail(text):
    print(f'pins: FAIL, {text}')
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')


def read_def(path):
    text = read_text(path)
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    section = re.search(r'\nPINS (\d+) ;\n(.*?)\nEND PINS', text, re.S)
    if not units or not section:
        fail(f'no units or no PINS section in {path}')
    if not re.search(r'\nEND DESIGN\s*$', text):
        fail(f'{path} does not end with END DESIGN')
    units = int(units.group(1))
    entries = section.group(2).split(';\n')
    if len(entries) != int(section.group(1)):
        fail(f'{len(entries)} entries in the PINS section of {path}, which declares {section.group(1)}')
    rows = {}
    boxes = {}
    for entry in entries:
        name = re.search(r'-\s+(\S+)\s+\+\s+NET', entry)
        if not name:
            fail(f'unparsed pin in {path}: {entry.strip()[:80]}')
        if '+ SPECIAL' in entry:
            continue
        shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if len(shapes) != 1 or not place or place.group(3) != 'N':
            fail(f'pin {name.group(1)} of {path} is not one shape placed N')
        layer, x0, y0, x1, y1 = shapes[0][0], *map(int, shapes[0][1:])
        x, y = int(place.group(1)), int(place.group(2))
        pin = name.group(1).replace('\\', '')
        boxes[pin] = (layer, x + x0, y + y0, x + x1, y + y1)
        rows[pin] = (layer,) + tuple('%.4f' % (value / units) for value in boxes[pin][1:])
    return text, units, rows, boxes


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for master, body in re.findall(r'^MACRO (\S+)[ \t]*\n(.*?)^END \1\b', text, re.S | re.M):
            if not re.search(r'^\s*CLASS BLOCK\b', body, re.M):
                continue
            size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', body, re.M)
            if not size:
                fail(f'block {master} of {path} has no SIZE')
            sizes[master] = (float(size.group(1)), float(size.group(2)))
            found += 1
        if not found:
            fail(f'no block macro in {path}')
    return sizes


def read_macros(text, path, units, sizes):
    """the box of every instance of a block, in DEF units"""
    section = re.search(r'\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        fail(f'no COMPONENTS section in {path}')
    entries = section.group(2).split(';\n')
    if len(entries) != int(section.group(1)):
        fail(f'{len(entries)} entries in the COMPONENTS section of {path}, which declares {section.group(1)}')
    macros = {}
    for entry in entries:
        words = re.match(r'\s*-\s+(\S+)\s+(\S+)', entry)
        if not words:
            fail(f'unparsed component in {path}: {entry.strip()[:80]}')
        name, master = words.group(1).replace('\\', ''), words.group(2)
        if master not in sizes:
            continue
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b', entry)
        if not place:
            fail(f'macro {name} ({master}) of {path} is not placed')
        width, height = (round(size * units) for size in sizes[master])
        if place.group(3) in SWAPPED_ORIENTS:
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        macros[name] = (master, x, y, x + width, y + height)
    unused = sorted(set(sizes) - {macro[0] for macro in macros.values()})
    if unused:
        fail(f'no instance of {", ".join(unused)} in {path}')
    return macros


def pins_beside_macros(text, path, units, boxes, sizes, halo_um):
    die = re.search(r'\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text)
    if not die:
        fail(f'no rectangular DIEAREA in {path}')
    west, east = int(die.group(1)), int(die.group(3))
    macros = read_macros(text, path, units, sizes)
    halo = round(halo_um * units)
    edges = {'west': [name for name, box in macros.items() if box[1] - halo <= west],
             'east': [name for name, box in macros.items() if box[3] + halo >= east]}
    lines = []
    checked = 0
    for pin, (layer, x0, y0, x1, y1) in sorted(boxes.items()):
        edge = 'west' if x0 == west else 'east' if x1 == east else None
        if layer not in BLOCKED_LAYERS or not edge:
            continue
        checked += 1
        for name in edges[edge]:
            low, high = macros[name][2] - halo, macros[name][4] + halo
            if y0 < high and y1 > low:
                lines.append(f'{pin} on {layer} at y {y0 / units:.3f} to {y1 / units:.3f} of the {edge} edge lies beside '
                             f'{name}, which with its {halo_um:.3f} um halo spans y {low / units:.3f} to {high / units:.3f}')
    reaching = len(set(edges['west'] + edges['east']))
    return lines, checked, reaching


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        if not line or line.startswith('#'):
            continue
        words = line.split('\t')
        if len(words) != 6:
            fail(f'{path}:{number} is not a row of six columns')
        rows[words[0]] = tuple(words[1:])
    return rows


parser = argparse.ArgumentParser()
parser.add_argument('definition')
parser.add_argument('table')
parser.add_argument('--source', help='what the layout is, for the table head')
parser.add_argument('--check', action='store_true', help='hold the layout to the table')
parser.add_argument('--macro-halo', type=float, metavar='UM',
                    help='with --check, also fail on a west or east pin on M1 to M4 beside a macro widened by this halo')
parser.add_argument('--macro-lef', nargs='+', default=[], metavar='LEF', help='the LEF files of the macros')
arguments = parser.parse_args()
if arguments.macro_halo is not None and (not arguments.check or not arguments.macro_lef or arguments.macro_halo < 0):
    parser.error('--macro-halo needs --check, a halo of at least 0 and the macros in --macro-lef')

sizes = read_block_sizes(arguments.macro_lef) if arguments.macro_halo is not None else {}
text, units, layout, boxes = read_def(arguments.definition)
if not arguments.check:
    with open(arguments.table, 'w') as handle:
        handle.write(f'# generated by scripts/pin_table.py from {arguments.source or arguments.definition}\n')
        handle.write('# pin\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n')
        for name, row in layout.items():
            handle.write('\t'.join((name,) + row) + '\n')
    print(f'pin table: {len(layout)} signal pins written to {arguments.table}')
    sys.exit(0)

table = read_table(arguments.table)
if not table:
    fail(f'no rows in {arguments.table}')
misses = [f'{name} missing from the layout' for name in table if name not in layout]
misses += [f'{name} not in the table' for name in layout if name not in table]
misses += [f'{name} {" ".join(layout[name])} where the table has {" ".join(table[name])}'
           for name in table if name in layout and layout[name] != table[name]]
if misses:
    print(f'pins: FAIL, {len(misses)} pins of {arguments.definition} differ from {arguments.table}')
    for miss in misses[:10]:
        print(f'    {miss}')

beside = []
if arguments.macro_halo is not None:
    beside, checked, reaching = pins_beside_macros(text, arguments.definition, units, boxes, sizes, arguments.macro_halo)
    for line in beside:
        print(f'pins: FAIL, {line}')
if misses or beside:
    sys.exit(1)

print(f'pins: PASS, the {len(table)} signal pins of {arguments.definition} equal {arguments.table} in layer, place and size')
if arguments.macro_halo is not None:
    print(f'pins: PASS, none of the {checked} west and east pins on M1 to M4 lies beside the {reaching} macros '
          f'that reach those edges with a {arguments.macro_halo:.3f} um halo')
