#!/usr/bin/env python3
"""Write a refused-patch case with each @spare:NAME replaced by the spare that
the ECO mapping table gave to NAME."""
import re
import sys

case, table, out = sys.argv[1:4]
spares = {}
for line in open(table):
    words = line.split()
    if len(words) == 5 and re.fullmatch(r'spare_c\d\d_[a-z0-9]+_\d+', words[2]):
        spares[words[0]] = words[2]
if not spares:
    sys.exit(f'eco refusal: FAIL, no mapping rows in {table}')


def spare(match):
    name = match.group(1)
    if name not in spares:
        sys.exit(f'eco refusal: FAIL, {case} names @spare:{name}, which {table} does not map')
    return spares[name]


text = re.sub(r'@spare:([A-Za-z0-9_]+)', spare, open(case).read())
open(out, 'w').write(text)
