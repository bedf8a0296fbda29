#!/usr/bin/env python3
"""Weight broadcast and result chain latencies, from the log of the latency testbench."""

import argparse
import re
import sys

# The testbench itself asserts that every partition loads a beat at the same
# edge, so its BENCH PASS line is needed as well as the figures.
LIMITS = {'broadcast_cycles': 6, 'chain_cycles': 7}
FAILURE = re.compile(r'BENCH FAIL|%Error|%Fatal|Assertion failed|\$error', re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log', help='output of the latency testbench')
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as log:
            lines = [line.rstrip('\n') for line in log]
    except OSError as error:
        print(f'FAIL latencies: {error}')
        return 1

    figures = {}
    for line in lines:
        match = re.match(r'^FIGURE (\w+) (-?\d+)$', line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    failures = [line for line in lines if FAILURE.search(line)]
    passed = any(line.strip() == 'BENCH PASS' for line in lines)

    failed = 0
    if failures or not passed:
        first = failures[0].strip() if failures else 'no BENCH PASS line'
        print(f'FAIL latency_bench: {first}')
        failed += 1
    for name, limit in LIMITS.items():
        if name not in figures:
            print(f'FAIL {name}: the log has no FIGURE {name}')
            failed += 1
            continue
        verdict = 'PASS' if 0 < figures[name] <= limit else 'FAIL'
        failed += verdict == 'FAIL'
        same = ', the same in all eight partitions' if name == 'broadcast_cycles' and passed else ''
        print(f'{verdict} {name}: {figures[name]} cycles, limit {limit}{same}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
