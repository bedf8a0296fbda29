#!/usr/bin/env python3
"""The ECO's swept cells as the [frozen] table's except list of its sign-off configuration.
With --check it only compares, and fails when the configuration's list differs."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--check', action='store_true')
parser.add_argument('swept', help="the ECO stage's swept.txt")
parser.add_argument('config', help='the sign-off configuration')
args = parser.parse_args()

with open(args.swept) as stream:
    names = sorted(line.strip().replace('\\', '') for line in stream if line.strip())
if not names:
    sys.exit(f'frozen_except: {args.swept} names no cell')

rows = []
for start in range(0, len(names), 8):
    rows.append('  ' + ', '.join(f'"{name}"' for name in names[start:start + 8]) + ',')
listing = 'except = [\n' + '\n'.join(rows) + '\n]'

with open(args.config) as stream:
    text = stream.read()
pattern = re.compile(r'^except = \[\n.*?^\]', re.M | re.S)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f'frozen_except: {args.config} holds {len(found)} except lists')

if args.check:
    if found[0] != listing:
        sys.exit(f'frozen_except: the except list of {args.config} differs from {args.swept}; write it again without --check')
    print(f'frozen_except: {len(names)} swept cells, as listed')
else:
    with open(args.config, 'w') as stream:
        stream.write(pattern.sub(lambda match: listing, text))
    print(f'frozen_except: {len(names)} swept cells written into {args.config}')
