#!/usr/bin/env python3
"""Map a gate-level change onto the free spare cells of a routed layout.

Reads the gate list (see eco/rehearsal/gates.txt), the layout's DEF and the
spare kinds of the flow settings, takes for each gate the nearest free spare of
its kind, and writes the connection patch for the metal-only ECO stage and a
table of the mapping.
"""
import argparse
import math
import re
import sys

PINS = {
    'inv': (['A'], 'Y'), 'buf': (['A'], 'Y'), 'nand2': (['A', 'B'], 'Y'), 'nor2': (['A', 'B'], 'Y'),
    'xor2': (['A', 'B'], 'Y'), 'xnor2': (['A', 'B'], 'Y'),
    'ao22': (['A1', 'A2', 'B1', 'B2'], 'Y'), 'oa22': (['A1', 'A2', 'B1', 'B2'], 'Y'),
    'dff': (['D'], 'QN'),
}
SPARE = re.compile(r'^spare_c(\d\d)_([a-z0-9]+)_(\d+)$')


def fail(text):
    print(f'eco map: FAIL, {text}')
    sys.exit(1)


def spare_kinds(settings):
    """spare kinds and masters, from the spare mix of the flow settings"""
    text = open(settings).read()
    match = re.search(r'set spare_mix \{(.*?)\n\}', text, re.S)
    if not match:
        fail(f'no spare_mix list in {settings}')
    kinds = {}
    for line in match.group(1).splitlines():
        words = line.split('#')[0].split()
        if len(words) >= 2:
            kinds[words[0]] = words[1]
    return kinds


def read_def(path):
    places = {}
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if section == 'components':
                match = re.match(r'\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                    masters[match.group(1)] = match.group(2)
            elif section == 'nets':
                stripped = line.strip()
                if stripped.startswith('- '):
                    current = stripped.split()[1]
                    nets[current] = []
                    connecting = True
                if current is None:
                    continue
                if stripped.startswith('+') or stripped.startswith('NEW') or ' + ' in stripped and not stripped.startswith('('):
                    pass
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line.split(' + ')[0]):
                    if inst != 'PIN':
                        nets[current].append((inst, pin))
                if ';' in line:
                    current = None
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gates')
    parser.add_argument('def_file')
    parser.add_argument('settings')
    parser.add_argument('patch')
    parser.add_argument('table')
    parser.add_argument('--clock-nets', default='clknet_*_hclk', help='clusters whose flip-flops take no new register')
    arguments = parser.parse_args()

    kinds = spare_kinds(arguments.settings)
    places, masters, nets = read_def(arguments.def_file)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ('Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN', 'GCLK'):
                driver[net] = inst

    # free spares: every input on a tie net of its cluster, the output unused
    excluded = re.compile(arguments.clock_nets.replace('*', '.*'))
    free = {}
    for inst in places:
        match = SPARE.match(inst)
        if not match or match.group(2) not in PINS:
            continue
        cluster, kind = match.group(1), match.group(2)
        # repair may resize a spare flip-flop, so only its family must agree
        family = re.sub(r'x\d+[a-z]*_', '_', masters[inst])
        if kind not in kinds or family != re.sub(r'x\d+[a-z]*_', '_', kinds[kind]):
            fail(f'{inst} is a {masters[inst]}, not the {kind} of the flow settings')
        inputs, output = PINS[kind]
        tied = all(re.fullmatch(rf'spare_c{cluster}_tie(hi|lo)_\d+_net', pin_net.get((inst, pin), '')) for pin in inputs)
        used = kind != 'dff' and len(nets.get(pin_net.get((inst, output), ''), [])) > 1
        if kind == 'dff' and excluded.fullmatch(pin_net.get((inst, 'CLK'), '')):
            continue
        if tied and not used:
            free[inst] = (kind, cluster)

    ties = {}
    for net in nets:
        match = re.fullmatch(r'spare_c(\d\d)_tie(hi|lo)_\d+_net', net)
        if match:
            ties.setdefault((match.group(1), match.group(2)), net)

    gates = []
    moves = []
    for number, line in enumerate(open(arguments.gates), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'move':
            moves.append((words[1], words[2]))
            continue
        if words[0] not in PINS:
            fail(f'{arguments.gates}:{number}: unknown kind {words[0]}')
        options = dict(word.split('=', 1) for word in words[2:])
        gates.append({'kind': words[0], 'name': words[1], 'options': options, 'line': number})

    outputs = {gate['name']: gate for gate in gates if gate['kind'] != 'dff'}
    registers = {gate['name']: gate for gate in gates if gate['kind'] == 'dff'}

    # @pin:INSTANCE/PIN is the net on that pin of the layout, for names that
    # stay from one synthesis to the next
    def pin_source(source):
        inst, _, pin = source[5:].rpartition('/')
        if (inst, pin) not in pin_net:
            fail(f'no net on pin {source[5:]} in the layout')
        return pin_net[(inst, pin)]

    for gate in gates:
        for key, value in gate['options'].items():
            if value.startswith('@pin:'):
                gate['options'][key] = pin_source(value)
    moves = [(pin, pin_source(net) if net.startswith('@pin:') else net) for pin, net in moves]

    def source_place(source):
        if source in ('@hi', '@lo'):
            return None
        if source.startswith('@q:'):
            gate = registers.get(source[3:])
            return places[gate['spare']] if gate and 'spare' in gate else None
        if source in outputs:
            gate = outputs[source]
            return places[gate['spare']] if 'spare' in gate else None
        if source not in nets:
            fail(f'no net {source} in the layout')
        inst = driver.get(source)
        return places.get(inst) if inst else None

    def wanted_place(gate):
        options = gate['options']
        sources = [value for key, value in options.items() if key in PINS[gate['kind']][0]]
        points = [point for point in map(source_place, sources) if point]
        if 'near' in options:
            if options['near'] not in places:
                fail(f'line {gate["line"]}: no instance {options["near"]}')
            target = places[options['near']]
            if 'toward' in options and points:
                share = float(options['toward'])
                start = points[0]
                return (start[0] + share * (target[0] - start[0]), start[1] + share * (target[1] - start[1]))
            return target
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # gates whose sources have a place are mapped first, in the order given
    left = list(gates)
    while left:
        progress = False
        for gate in list(left):
            point = wanted_place(gate)
            if point is None:
                continue
            candidates = [(abs(places[inst][0] - point[0]) + abs(places[inst][1] - point[1]), inst)
                          for inst, (kind, cluster) in free.items() if kind == gate['kind']]
            if not candidates:
                fail(f'no free {gate["kind"]} spare left for {gate["name"]}')
            distance, inst = min(candidates)
            gate['spare'] = inst
            gate['distance'] = distance / 1000.0
            gate['point'] = point
            del free[inst]
            left.remove(gate)
            progress = True
        if not progress:
            fail('no place can be found for ' + ', '.join(gate['name'] for gate in left))

    def resolve(source, gate):
        cluster = SPARE.match(gate['spare']).group(1)
        if source in ('@hi', '@lo'):
            key = (cluster, source[1:])
            if key not in ties:
                fail(f'cluster {cluster} has no tie{source[1:]} net')
            return ties[key]
        if source.startswith('@q:'):
            register = registers.get(source[3:])
            if not register:
                fail(f'no register {source[3:]}')
            return pin_net[(register['spare'], 'QN')]
        if source in outputs:
            return source
        return source

    lines = ['# generated by scripts/eco_map.py from ' + arguments.gates + ' and ' + arguments.def_file]
    for gate in gates:
        if gate['kind'] != 'dff':
            lines.append(f'net {gate["name"]}')
    for gate in gates:
        inputs, output = PINS[gate['kind']]
        for pin in inputs:
            if pin not in gate['options']:
                fail(f'line {gate["line"]}: {gate["name"]} leaves {pin} open')
            net = resolve(gate['options'][pin], gate)
            if pin_net.get((gate['spare'], pin)) != net:
                lines.append(f'connect {gate["spare"]}/{pin} {net}')
        if gate['kind'] != 'dff':
            lines.append(f'connect {gate["spare"]}/{output} {gate["name"]}')
    for pin, net in moves:
        lines.append(f'move {pin} {net}')
    with open(arguments.patch, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    rows = [('Register or net', 'Kind', 'Spare', 'Cluster', 'Distance (um)')]
    for gate in gates:
        cluster = SPARE.match(gate['spare']).group(1)
        rows.append((gate['name'], gate['kind'], gate['spare'], f'c{cluster}', f'{gate["distance"]:.1f}'))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    rule = '  '.join('=' * width for width in widths)
    with open(arguments.table, 'w') as handle:
        handle.write('.. generated by scripts/eco_map.py; distance from the centroid of the sources\n\n')
        handle.write(rule + '\n')
        for index, row in enumerate(rows):
            handle.write('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + '\n')
            if index == 0:
                handle.write(rule + '\n')
        handle.write(rule + '\n')
    print(f'eco map: {len(gates)} spares taken, farthest {max(gate["distance"] for gate in gates):.1f} um, {len(moves)} pins moved')


if __name__ == '__main__':
    main()
