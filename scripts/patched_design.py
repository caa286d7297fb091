#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own files.

Paths in design.json count from the repository root, so the copy's RTL, bench,
cases and model are named with the copy's folder in front, and every bench run
is told where its cases are. The specification stays the repository's.
"""
import json
import sys

folder = sys.argv[1].rstrip('/')
path = f'{folder}/design.json'
design = json.load(open(path))
design['files'] = [f'{folder}/{name}' for name in design['files']]
design['inc'] = [f'{folder}/{name}' for name in design['inc']]
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = [f'{folder}/{name}' for name in bench[key]]
design['model'] = f'{folder}/{design["model"]}'

# the bench reads its cases from tests/cases unless told otherwise
bench['plusargs'] = [f'{arguments} +cases={folder}/tests/cases' for arguments in bench['plusargs']]
with open(path, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
