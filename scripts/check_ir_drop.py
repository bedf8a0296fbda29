#!/usr/bin/env python3
"""Static IR drop of both levels added up, from the reports of their whole sign-off runs."""

import argparse
import json
import sys

LIMIT_PCT = 2.0


def level_drop(path):
    with open(path) as source:
        report = json.load(source)
    name = report.get('name', path)
    if report.get('early') or 'ir' in report.get('not_run', []):
        raise ValueError(f'{name}: {path} is not from a whole run (the ir check did not run)')
    check = report.get('checks', {}).get('ir')
    if not check or check.get('status') not in ('pass', 'fail'):
        status = check.get('status') if check else 'missing'
        raise ValueError(f'{name}: the ir check is {status}')
    figure = report.get('figures', {}).get('ir_drop_pct')
    if figure is None:
        figure = check.get('figures', {}).get('ir_drop_pct', {}).get('value')
    if not isinstance(figure, (int, float)):
        raise ValueError(f'{name}: no figure ir_drop_pct')
    return name, float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reports', nargs='+', help='report.json of each level')
    arguments = parser.parse_args()

    drops = []
    try:
        for path in arguments.reports:
            drops.append(level_drop(path))
    except (OSError, ValueError) as error:
        print(f'FAIL ir_drop: {error}')
        return 1

    total = sum(drop for _, drop in drops)
    parts = ' + '.join(f'{name} {drop:.3f}%' for name, drop in drops)
    verdict = 'PASS' if total <= LIMIT_PCT else 'FAIL'
    print(f'{verdict} ir_drop: {parts} = {total:.3f}%, limit {LIMIT_PCT:.0f}%')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
