#!/usr/bin/env python3
"""The top's timing model against its routed netlist, port by port, from the two timer runs."""

import argparse
import csv
import sys

COLUMNS = ['port', 'direction', 'clock', 'arc', 'ps']


def read_arcs(path):
    with open(path, newline='') as stream:
        reader = csv.DictReader(stream, delimiter='\t')
        if reader.fieldnames != COLUMNS:
            raise ValueError(f'{path}: columns {reader.fieldnames}, expected {COLUMNS}')
        arcs = {}
        for row in reader:
            value = None if row['ps'] == 'none' else float(row['ps'])
            arcs[(row['port'], row['clock'], row['arc'])] = value
    if not arcs:
        raise ValueError(f'{path}: no arcs')
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--routed', required=True, help='port timing of the routed netlist')
    parser.add_argument('--model', required=True, help='port timing of the model')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference that passes, in ps')
    parser.add_argument('-o', '--output', required=True, help='table of both and their difference')
    arguments = parser.parse_args()

    try:
        routed = read_arcs(arguments.routed)
        model = read_arcs(arguments.model)
    except (OSError, ValueError) as error:
        print(f'FAIL handoff_model {arguments.corner}: {error}')
        return 1
    if set(routed) != set(model):
        print(f'FAIL handoff_model {arguments.corner}: the two runs measured different ports')
        return 1

    problems = []
    model_only = []
    largest = (0.0, None)
    rows = []
    for key in routed:
        port, clock, arc = key
        first, second = routed[key], model[key]
        if first is None and second is None:
            difference = ''
        elif first is None:
            # The model writer leaves out exceptions with -through and -to,
            # so a path that the constraints cut can stay in the model
            model_only.append(f'{port} {arc}')
            difference = 'model only'
        elif second is None:
            problems.append(f'{port} {arc}: the model has no arc, the routed netlist {first:.2f} ps')
            difference = 'routed only'
        else:
            delta = second - first
            difference = f'{delta:+.2f}'
            if abs(delta) > abs(largest[0]):
                largest = (delta, f'{port} {arc}')
            if abs(delta) > arguments.tolerance:
                problems.append(f'{port} {arc}: model {second:.2f} ps, routed {first:.2f} ps')
        rows.append([port, clock, arc, '-' if first is None else f'{first:.2f}',
                     '-' if second is None else f'{second:.2f}', difference])

    with open(arguments.output, 'w') as stream:
        stream.write('port\tclock\tarc\trouted_ps\tmodel_ps\tdifference_ps\n')
        for row in rows:
            stream.write('\t'.join(row) + '\n')

    summary = (f'{len(rows)} arcs at {len({row[0] for row in rows})} ports, largest difference '
               f'{largest[0]:+.2f} ps ({largest[1]}), only in the model: {", ".join(model_only) or "none"}')
    for problem in problems[:5]:
        print(f'FAIL handoff_model {arguments.corner}: {problem}')
    if len(problems) > 5:
        print(f'FAIL handoff_model {arguments.corner}: {len(problems) - 5} more differences, see {arguments.output}')
    verdict = 'FAIL' if problems else 'PASS'
    print(f'{verdict} handoff_model {arguments.corner}: {summary}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
