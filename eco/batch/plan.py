#!/usr/bin/env python3
"""Cone plan of a metal-only ECO: spare cells for the gates of cone.txt, nearest first."""

import argparse
import csv
import difflib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import netlist  # noqa: E402

PREFIX = 'eco_batch_'
OUTPUT_PINS = {'Y', 'QN', 'Q'}


def fail(message):
    sys.exit(f'plan: {message}')


def read_cone(path):
    gates, moves = [], []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ('gate', 'flop'):
            if len(words) < 4:
                fail(f'{path}:{number}: a {words[0]} needs a name, a kind and inputs')
            pins = dict(word.split('=', 1) for word in words[3:])
            gates.append({'type': words[0], 'name': words[1], 'kind': words[2], 'pins': pins, 'line': number})
        elif words[0] == 'move':
            if len(words) != 4 or not words[3].startswith('was='):
                fail(f'{path}:{number}: a move is "move INSTANCE/PIN NET was=NET"')
            moves.append({'pin': words[1], 'to': words[2], 'was': words[3][4:], 'line': number})
        else:
            fail(f'{path}:{number}: unknown line "{words[0]}"')
    return gates, moves


def read_places(path):
    places = {}
    inside = False
    pattern = re.compile(r'\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)')
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        fail(f'no placed components in {path}')
    return places


HELD_LAYERS = {'M6', 'M7', 'M8', 'M9', 'Pad'}
HELD_VIAS = re.compile(r'^(VIA56|VIA67|VIA78|VIA89|VIA9Pad)')


def held_wiring(path, names):
    """Nets among names whose released wires touch a layer that the ECO must keep."""
    found = set()
    inside = False
    current = None
    for line in open(path):
        if line.startswith('NETS'):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match:
            current = match.group(1) if match.group(1) in names else None
        if current:
            layers = set(re.findall(r'(?:ROUTED|NEW) (\S+)', line))
            vias = [word for word in line.split() if HELD_VIAS.match(word)]
            if layers & HELD_LAYERS or vias:
                found.add(current)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help="release's final netlist")
    parser.add_argument('--def', dest='def_file', required=True, help="release's final DEF, for the places")
    parser.add_argument('--spares', required=True, help="release's spare inventory")
    parser.add_argument('--cone', required=True)
    parser.add_argument('--plan', required=True, help='the plan as a page of tables')
    parser.add_argument('--edits', help='the edits for the ECO stage')
    parser.add_argument('--used', help='the used spares, one name a line')
    parser.add_argument('--check', action='store_true', help='fail if the plan page differs from --plan')
    args = parser.parse_args()

    module = netlist.read([args.netlist])['dms_top']
    instances = {instance.name: instance for instance in module.instances}
    net_pins = {}
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            if nets and nets[0] is not None:
                net_pins.setdefault(nets[0], []).append((instance.name, pin))
    places = read_places(args.def_file)
    spares = [row for row in csv.DictReader(line for line in open(args.spares) if not line.startswith('#'))]
    gates, moves = read_cone(args.cone)
    names = {gate['name'] for gate in gates}

    def release_net(reference):
        instance_name, _, pin = reference.rpartition('/')
        if instance_name not in instances:
            fail(f'no cell {instance_name} in the release')
        nets = instances[instance_name].pins.get(pin)
        if not nets or nets[0] is None:
            fail(f'{reference} is on no net in the release')
        return nets[0]

    # Every input and moved pin resolved against the release
    for gate in gates:
        gate['nets'] = {}
        for pin, source in gate['pins'].items():
            if pin == 'clock':
                continue
            if source in names:
                gate['nets'][pin] = PREFIX + source
            elif '/' in source:
                gate['nets'][pin] = release_net(source)
            else:
                fail(f'cone.txt:{gate["line"]}: {source} is neither a gate nor INSTANCE/PIN')
    for move in moves:
        if move['to'] not in names:
            fail(f'cone.txt:{move["line"]}: {move["to"]} is no gate of the plan')
        now = release_net(move['pin'])
        if now != move['was']:
            fail(f'cone.txt:{move["line"]}: {move["pin"]} is on {now}, not on {move["was"]}')

    # Where each gate's connections lie: drivers of its inputs, loads of its output
    def pin_place(reference):
        instance_name = reference.rpartition('/')[0]
        return places[instance_name]

    # Nearest first: each gate takes the free spare of its kind nearest to the centre of its
    # connections. Gates placed later move the centres of earlier ones, so the choice is made
    # again with every gate's last place until it no longer changes.
    def connection_places(gate, chosen, previous):
        def gate_place(name):
            row = chosen.get(name) or previous.get(name)
            return (float(row['x']), float(row['y'])) if row else None

        found = []
        for pin, source in gate['pins'].items():
            if pin == 'clock':
                continue
            if source in names:
                found.append(gate_place(source))
            else:
                net = release_net(source)
                drivers = [name for name, pin_name in net_pins.get(net, []) if pin_name in OUTPUT_PINS]
                found.extend(places[name] for name in drivers)
        for other in gates:
            if other is not gate and gate['name'] in other['pins'].values():
                found.append(gate_place(other['name']))
        for move in moves:
            if move['to'] == gate['name']:
                found.append(pin_place(move['pin']))
        return [place for place in found if place is not None]

    previous = {}
    for attempt in range(10):
        chosen = {}
        free = {row['name']: row for row in spares if row['kind'] in ('gate', 'flip-flop')}
        for gate in gates:
            candidates = [row for row in free.values() if row['master'].startswith(gate['kind'] + '_')
                          and (gate['type'] != 'flop' or row['clock'] == gate['pins'].get('clock'))]
            if not candidates:
                fail(f'no spare {gate["kind"]} left for {gate["name"]}: the spare plan runs short here')
            found = connection_places(gate, chosen, previous)
            if not found:
                fail(f'{gate["name"]} has no placed connection')
            centre = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
            best = min(candidates, key=lambda row: (abs(float(row['x']) - centre[0]) + abs(float(row['y']) - centre[1]), row['name']))
            gate['centre'] = centre
            gate['distance'] = abs(float(best['x']) - centre[0]) + abs(float(best['y']) - centre[1])
            chosen[gate['name']] = best
            del free[best['name']]
        if {name: row['name'] for name, row in chosen.items()} == {name: row['name'] for name, row in previous.items()}:
            break
        previous = chosen
    else:
        fail('the choice of spares does not settle')

    # Pins of the spares: inputs off their tie nets, outputs onto new nets
    edits = []
    tie_nets = set()
    for gate in gates:
        spare = chosen[gate['name']]
        output = 'QN' if gate['type'] == 'flop' else 'Y'
        edits.append(('create', PREFIX + gate['name'], '', ''))
        edits.append(('connect', spare['name'], output, PREFIX + gate['name']))
        for pin, net in sorted(gate['nets'].items()):
            was = instances[spare['name']].pins.get(pin)
            if not was:
                fail(f'{spare["name"]} has no pin {pin} on a tie net')
            tie_nets.add(was[0])
            edits.append(('connect', spare['name'], pin, net))
    for move in moves:
        instance_name, _, pin = move['pin'].rpartition('/')
        edits.append(('connect', instance_name, pin, PREFIX + move['to']))

    tapped = sorted({net for gate in gates for net in gate['nets'].values() if not net.startswith(PREFIX)})
    left = sorted({move['was'] for move in moves})
    new_nets = sorted(PREFIX + gate['name'] for gate in gates)
    # A tie net keeps its other spares' pins, so its wires change too
    rerouted = sorted(set(tapped) | set(left) | tie_nets | set(new_nets))

    # A rerouted net is routed anew on the ECO's layers alone, so none may have wires above them
    held = held_wiring(args.def_file, set(rerouted))
    if held:
        fail(f'{len(held)} planned nets have wires on held layers in the release: {sorted(held)[:5]}')

    # The page
    lines = ['.. Generated by eco/batch/plan.py from eco/batch/cone.txt and release 2.0\'s final netlist, DEF and spare inventory.',
             '', 'Cone plan', '=========', '',
             f'{len(gates)} spare cells, {len(moves)} moved pins, {len(tapped)} tapped nets, {len(new_nets)} new nets.',
             f'Nets whose wires change: {len(rerouted)} ({len(new_nets)} new, {len(set(tapped) | set(left))} of the release\'s signal nets, '
             f'{len(tie_nets)} tie nets).', '',
             'Spares', '------', '', '.. list-table::', '   :header-rows: 1', '',
             '   * - net', '     - spare', '     - cluster', '     - place (um)', '     - distance (um)', '     - inputs']
    for gate in gates:
        spare = chosen[gate['name']]
        inputs = ', '.join(f'{pin} {net}' for pin, net in sorted(gate['nets'].items()))
        if gate['type'] == 'flop':
            inputs += f', CLK {spare["clock_net"]} (kept)'
        lines += [f'   * - {PREFIX}{gate["name"]}', f'     - {spare["name"]}', f'     - {spare["cluster"]}',
                  f'     - {float(spare["x"]):.3f}, {float(spare["y"]):.3f}', f'     - {gate["distance"]:.1f}', f'     - {inputs}']
    lines += ['', 'Moved pins', '----------', '', '.. list-table::', '   :header-rows: 1', '',
              '   * - pin', '     - from', '     - to']
    for move in moves:
        lines += [f'   * - {move["pin"]}', f'     - {move["was"]}', f'     - {PREFIX}{move["to"]}']
    lines += ['', 'Tapped nets', '-----------', '', 'These release nets gain a spare input as a load: ' + ', '.join(tapped) + '.',
              '', 'Nets that lose pins: ' + ', '.join(left) + ', and the tie nets ' + ', '.join(sorted(tie_nets)) + '.',
              '', 'Nets whose wires change', '-----------------------', '', ', '.join(rerouted) + '.', '']
    text = '\n'.join(lines)

    if args.check:
        committed = open(args.plan).read() if os.path.exists(args.plan) else ''
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True), args.plan, 'generated'))
            fail(f'{args.plan} differs from the plan of this build')
    else:
        with open(args.plan, 'w') as stream:
            stream.write(text)
    if args.edits:
        with open(args.edits, 'w') as stream:
            for edit in sorted(edits, key=lambda edit: edit[0] != 'create'):
                stream.write(' '.join(word for word in edit if word) + '\n')
            stream.write(f'reroute {" ".join(rerouted)}\n')
    if args.used:
        with open(args.used, 'w') as stream:
            stream.writelines(f'{chosen[gate["name"]]["name"]}\n' for gate in gates)
    print(f'plan: {len(gates)} spares, {len(moves)} moved pins, {len(rerouted)} nets rerouted')


if __name__ == '__main__':
    main()
