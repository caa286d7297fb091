#!/usr/bin/env python3
"""Hold the static drop of a sign-off power and drop run to bounds per supply
net, in percent of the supply."""
import argparse
import json
import re
import sys


def fail(text):
    print(f'dense drop: FAIL, {text}')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('report', help="the run's report.json")
parser.add_argument('--bound', action='append', required=True, metavar='NET=PERCENT')
arguments = parser.parse_args()

try:
    report = json.load(open(arguments.report))
    checks = report['checks']
except (OSError, ValueError, KeyError) as error:
    fail(f'cannot read {arguments.report}: {error}')
for name in ('power', 'ir'):
    if checks.get(name, {}).get('status') != 'pass':
        fail(f'the {name} check of {arguments.report} did not pass')

drops = {}
for item in checks['ir'].get('items', []):
    found = re.match(r'drop/(\w+)$', item.get('name', ''))
    value = re.match(r'([0-9.]+) %', item.get('text', ''))
    if not found or not value:
        fail(f'unread item {item} in {arguments.report}')
    drops[found.group(1)] = float(value.group(1))

misses = []
lines = []
for bound in arguments.bound:
    net, _, limit = bound.partition('=')
    if net not in drops:
        fail(f'no drop of {net} in {arguments.report}')
    lines.append(f'{net} {drops[net]:.2f}% (at most {float(limit):.2f}%)')
    if drops[net] > float(limit):
        misses.append(f'{net} {drops[net]:.2f}% over {float(limit):.2f}%')
if misses:
    fail(', '.join(misses) + f' ({arguments.report})')
print(f'dense drop: PASS, {", ".join(lines)} ({arguments.report})')
