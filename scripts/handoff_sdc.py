#!/usr/bin/env python3
"""Hand-off SDC files stand alone: plain SDC commands with numeric values, no sign-off procedure and no sourced file."""

import argparse
import re
import sys
from pathlib import Path

COMMANDS = {
    'current_design', 'create_clock', 'create_generated_clock', 'set_clock_uncertainty', 'set_propagated_clock',
    'set_clock_latency', 'set_clock_transition', 'set_clock_groups', 'set_input_delay', 'set_output_delay',
    'set_false_path', 'set_max_delay', 'set_min_delay', 'set_multicycle_path', 'set_case_analysis',
    'set_driving_cell', 'set_drive', 'set_input_transition', 'set_load', 'set_timing_derate', 'set_max_transition',
    'set_max_capacitance', 'set_max_fanout', 'set_disable_timing', 'set_sense', 'set_units', 'group_path',
    'set_ideal_network', 'set_clock_gating_check', 'set_data_check', 'set_operating_conditions',
}
OBJECTS = {
    'get_ports', 'get_pins', 'get_cells', 'get_nets', 'get_clocks', 'get_lib_cells', 'get_lib_pins', 'list',
    'all_inputs', 'all_outputs', 'all_clocks', 'all_registers',
}
CLOCKS = {'dms_top': {'clk', 'reg_clk'}, 'dms_partition': {'clk'}}
FORBIDDEN = re.compile(r'/opt/signoff|\bsource\b|mean_arrival|mean_clock_arrival|clock_arrival')


def commands(path):
    """Whole commands, with continued lines joined and comments left out."""
    command = ''
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not command and line.lstrip().startswith('#'):
            continue
        if line.endswith('\\'):
            command += line[:-1] + ' '
            continue
        command += line
        if command.strip():
            yield number, command.strip()
        command = ''
    if command.strip():
        yield number, command.strip()


def outside_braces(text):
    return re.sub(r'\{[^{}]*\}', '{}', text)


def check(path, level):
    problems = []
    clocks = set()
    count = 0
    for number, command in commands(path):
        count += 1
        where = f'{path.name}:{number}'
        if FORBIDDEN.search(command):
            problems.append(f'{where}: calls a sign-off procedure or sources a file: {command[:80]}')
        plain = outside_braces(command)
        if '$' in plain:
            problems.append(f'{where}: a variable stands for a value: {command[:80]}')
        name = command.split()[0]
        if name not in COMMANDS:
            problems.append(f'{where}: {name} is no SDC command')
        for inner in re.findall(r'\[\s*(\S+)', plain):
            if inner not in OBJECTS:
                problems.append(f'{where}: {inner} is no SDC object command')
        if name == 'create_clock':
            match = re.search(r'-name\s+(\S+)', command)
            period = re.search(r'-period\s+(\S+)', command)
            if not match or not period or not re.fullmatch(r'[0-9.]+', period.group(1)):
                problems.append(f'{where}: clock without a name or a numeric period')
            else:
                clocks.add(match.group(1))
    if count == 0:
        problems.append(f'{path.name}: no command')
    if clocks != CLOCKS[level]:
        problems.append(f'{path.name}: clocks {sorted(clocks)}, expected {sorted(CLOCKS[level])}')
    return count, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdc_files', nargs='+', type=Path, metavar='LEVEL_MODE.sdc')
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.sdc_files:
        level = next((level for level in CLOCKS if path.stem.startswith(level + '_')), None)
        if level is None:
            print(f'FAIL handoff_sdc: cannot tell the level of {path}')
            failed += 1
            continue
        try:
            count, problems = check(path, level)
        except OSError as error:
            print(f'FAIL handoff_sdc: {error}')
            failed += 1
            continue
        for problem in problems[:10]:
            print(f'FAIL handoff_sdc: {problem}')
        if problems:
            failed += 1
            print(f'FAIL handoff_sdc {path.name}: {len(problems)} problems in {count} commands')
        else:
            print(f'PASS handoff_sdc {path.name}: {count} commands, plain SDC')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
