#!/usr/bin/env python3
"""Copy a timing view with one check value of one pin moved by a number of ps."""
import re
import sys

source, target, pin, timing_type, shift = sys.argv[1:6]
shift = float(shift)
lines = open(source).read().split('\n')
in_pin = in_timing = False
moved = 0
for number, line in enumerate(lines):
    text = line.strip()
    if text == f'pin("{pin}") {{':
        in_pin = True
    elif in_pin and text.startswith('pin('):
        in_pin = False
    elif in_pin and text == f'timing_type : {timing_type};':
        in_timing = True
    elif in_timing and text.startswith('values(') and not moved:
        match = re.search(r'"([-0-9.]+)"', text)
        lines[number] = line.replace(match.group(0), f'"{float(match.group(1)) + shift:.5f}"')
        moved = 1
if not moved:
    sys.exit(f'shift_arc: no {timing_type} value of pin {pin} in {source}')
open(target, 'w').write('\n'.join(lines))
