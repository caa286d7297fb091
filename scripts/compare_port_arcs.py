#!/usr/bin/env python3
"""Compare the port arcs of a block timing view with the block's flat timing."""
import argparse
import re
import sys

CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold', 'rising_edge': 'clock_to_output'}
# arcs that a top reads but that no flat path of one clock stands for
SKIPPED = {'combinational', 'min_clock_tree_path', 'max_clock_tree_path'}
VALUES = {'rise_constraint': 'rise', 'fall_constraint': 'fall', 'cell_rise': 'rise', 'cell_fall': 'fall'}


def numbers(text):
    return [float(value) for value in text.replace('"', '').replace('\\', '').split(',') if value.strip()]


def read_liberty(path):
    """Arcs as {(port, clock, check, transition): (index, values)}, pin capacitances, skipped arcs and names."""
    arcs = {}
    capacitance = {}
    names = {'library': [], 'cell': []}
    skipped = []
    stack = []
    pin = timing = group = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                if kind in names:
                    names[kind].append(name)
                elif kind == 'pin':
                    pin = name
                    capacitance[pin] = None
                elif kind == 'timing':
                    timing = {'values': {}}
                elif kind in VALUES or kind.endswith('_transition'):
                    group = {'kind': kind, 'index': None, 'values': None}
                continue
            if text == '}':
                kind = stack.pop() if stack else None
                if kind == 'pin':
                    pin = None
                elif kind == 'timing' and pin is not None:
                    timing_type = timing.get('timing_type')
                    related = timing.get('related_pin')
                    if timing_type in CHECKS:
                        for transition, table in timing['values'].items():
                            arcs[(pin, related, CHECKS[timing_type], transition)] = table
                    elif timing_type in SKIPPED:
                        skipped.append((pin, related, timing_type))
                    else:
                        raise ValueError(f'{path}: pin {pin}, timing type {timing_type} not understood')
                    timing = None
                elif group is not None and kind == group['kind']:
                    if group['kind'] in VALUES:
                        timing['values'][VALUES[group['kind']]] = (group['index'], group['values'])
                    group = None
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', text)
            if attribute:
                key, value = attribute.groups()
                if timing is not None and key in ('timing_type', 'related_pin'):
                    timing[key] = value
                elif pin is not None and timing is None and key == 'capacitance':
                    capacitance[pin] = float(value)
                continue
            table = re.match(r'^(index_1|values)\s*\((.*)\)\s*;$', text)
            if table and group is not None:
                group['index' if table.group(1) == 'index_1' else 'values'] = numbers(table.group(2))
    if stack:
        raise ValueError(f'{path}: groups left open: {" ".join(stack)}')
    return arcs, capacitance, skipped, names


def evaluate(table, load):
    """A scalar check, or a delay table along the load at the given load, extrapolated linearly at either end."""
    index, values = table
    if index is None:
        if len(values) != 1:
            raise ValueError('a table without an index must hold one value')
        return values[0]
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def read_flat(path):
    flat = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) not in (5, 6):
                raise ValueError(f'{path}:{number}: line not understood')
            port, clock, check, transition, value = fields[:5]
            key = (port, clock, check, transition)
            if key in flat:
                raise ValueError(f'{path}:{number}: {" ".join(key)} given twice')
            flat[key] = float(value)
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', required=True)
    parser.add_argument('--cell', required=True, help="the views' cell name")
    parser.add_argument('--tolerance', type=float, required=True, help='ps')
    parser.add_argument('liberty')
    parser.add_argument('flat')
    arguments = parser.parse_args()
    label = f'port arcs: {{}}, {arguments.corner}'
    try:
        arcs, capacitance, skipped, names = read_liberty(arguments.liberty)
        flat = read_flat(arguments.flat)
    except (OSError, ValueError) as error:
        print(f'{label.format("FAIL")}, {error}')
        return 1
    # one cell of the views' name, in a library named after it and a corner
    library = ', '.join(names['library'])
    if names['cell'] != [arguments.cell] or not re.fullmatch(re.escape(arguments.cell) + r'_(SS|TT|FF)', library):
        print(f'{label.format("FAIL")}, {arguments.liberty.split("/")[-1]} holds cell {", ".join(names["cell"]) or "none"} '
              f'of library {library or "none"}, where the views name {arguments.cell}')
        return 1
    if not arcs or not flat:
        print(f'{label.format("FAIL")}, no arcs in {arguments.liberty if not arcs else arguments.flat}')
        return 1

    apart = []
    worst = (0.0, None)
    for key in sorted(set(arcs) | set(flat)):
        port, clock, check, transition = key
        if key not in flat:
            apart.append(f'{port} {check} {transition} to {clock} in the view only')
            continue
        if key not in arcs:
            apart.append(f'{port} {check} {transition} to {clock} in the flat timing only')
            continue
        load = capacitance.get(port) or 0.0
        view = evaluate(arcs[key], load)
        difference = view - flat[key]
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > arguments.tolerance:
            apart.append(f'{port} {check} {transition} to {clock} {view:.2f} ps in the view, '
                         f'{flat[key]:.2f} ps flat ({difference:+.2f})')

    counts = {}
    for port, clock, check, transition in arcs:
        counts[check] = counts.get(check, 0) + 1
    summary = ', '.join(f'{counts.get(check, 0)} {check.replace("_", " ")}' for check in ('setup', 'hold', 'clock_to_output'))
    where = f' on {worst[1][0]} {worst[1][2]} {worst[1][3]}' if worst[1] else ''
    line = (f'{label.format("FAIL" if apart else "PASS")}, {summary} values of {arguments.liberty.split("/")[-1]}, '
            f'worst {worst[0]:+.3f} ps{where}, tolerance {arguments.tolerance:.1f} ps, '
            f'{len(skipped)} arcs not compared ({", ".join(sorted({kind for _, _, kind in skipped}))})')
    if apart:
        line += f', {len(apart)} apart'
    print(line)
    for entry in apart[:20]:
        print(f'    {entry}')
    if len(apart) > 20:
        print(f'    and {len(apart) - 20} more')
    return 1 if apart else 0


if __name__ == '__main__':
    sys.exit(main())
