#!/usr/bin/env python3
"""Metal-only ECO: give each gate of the patched cones a free spare cell of its master, near the
gate's fan-in and fan-out, and write the rewiring as an OpenROAD Tcl script."""
import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_PREFIX = 'spare_'
# A new register of the patch takes a spare scan flop, whose scan pins stay tied, outside the chains.
REGISTER = 'SDFHx2_ASAP7_75t_R'
CONSTANT_HIGH = 'INVx2_ASAP7_75t_SL'
CONSTANT_LOW = 'BUFx4f_ASAP7_75t_SL'
ISOLATOR = 'BUFx4f_ASAP7_75t_SL'
OUTPUT_PINS = ('Y', 'QN', 'H', 'L')
TIE_SUFFIX = '_low'


def unescape(name):
    return name.replace('\\', '')


# cone script of the functional patch
def read_cones(path):
    gates = {}
    connections = defaultdict(dict)
    new_nets = []
    reconnects = []
    retired = []
    alternatives = {}
    clocked = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = re.findall(r'\{([^{}]*)\}', line)
        kind = line.split()[0]
        if kind == 'eco_cell':
            gates[words[0]] = words[1]
        elif kind == 'eco_net':
            new_nets.append(words[0])
        elif kind == 'eco_connect':
            connections[words[0]][words[1]] = words[2]
        elif kind == 'eco_reconnect':
            reconnects.append(tuple(words))
        elif kind == 'eco_alternatives':
            alternatives[words[0]] = words[1:]
        elif kind == 'eco_remove':
            retired.append(words[0])
        elif kind == 'eco_register':
            gates[words[0]] = REGISTER
        elif kind == 'eco_clock':
            clocked.append(words[0])
        elif kind == 'eco_scan':
            pass
        else:
            sys.exit(f'{path}:{number}: unknown line: {line}')
    return gates, connections, new_nets, reconnects, retired, alternatives, clocked


# placed components and nets of the start layout
def read_def(path):
    places = {}
    masters = {}
    nets = defaultdict(list)
    section = None
    units = 1000
    current = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        if line.startswith('COMPONENTS'):
            section = 'components'
            continue
        if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
            section = None
            continue
        if line.startswith('NETS'):
            section = 'nets'
            continue
        if section == 'components':
            match = re.match(r'\s*- (\S+) (\S+).*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
            if match:
                name = unescape(match.group(1))
                masters[name] = match.group(2)
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == 'nets':
            match = re.match(r'\s*- (\S+)', line)
            if match:
                current = unescape(match.group(1))
            if current is not None:
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line.split('+ ROUTED')[0]):
                    if not re.match(r'-?\d+$', inst):
                        nets[current].append((unescape(inst), pin))
            if line.rstrip().endswith(';'):
                current = None
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cones', required=True, help='cone script of the functional patch')
    parser.add_argument('--def', dest='def_file', required=True, help='start layout with its spare groups')
    parser.add_argument('--output-pins', default='Y,QN,H,L', help='output pin names of the spare masters')
    parser.add_argument('--rounds', type=int, default=4)
    parser.add_argument('--isolate-from', type=int, default=2, help='cone loads on a start net that earn it a buffer')
    parser.add_argument('--prefix', default='metal', help='name prefix of the isolating buffers and their nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    gates, connections, new_nets, reconnects, retired, alternatives, clocked = read_cones(arguments.cones)

    # Constants come from spares whose input stays tied low: an inverter for a high, a buffer for
    # a low.
    for gate, master in list(gates.items()):
        for tie, spare_master, pin in (('TIEHI', CONSTANT_HIGH, 'H'), ('TIELO', CONSTANT_LOW, 'L')):
            if master.startswith(tie):
                gates[gate] = spare_master
                connections[gate] = {'Y': connections[gate][pin]}
    places, masters, nets = read_def(arguments.def_file)
    output_pins = set(arguments.output_pins.split(','))

    # free spares: every input on a tie net of its group and no output in use
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    free = defaultdict(list)
    for inst, master in masters.items():
        if not inst.startswith(SPARE_PREFIX) or master.startswith('TIE'):
            continue
        used = pins_of.get(inst, {})
        if any(pin in output_pins for pin in used):
            continue
        if all(net.endswith(TIE_SUFFIX) for net in used.values()):
            free[master].append(inst)
    for master in set(gates.values()):
        if len(free[master]) < list(gates.values()).count(master):
            sys.exit(f'only {len(free[master])} free spares of {master} for {list(gates.values()).count(master)} gates')

    # fixed points: drivers of the start nets that the gates read, and the start pins that they drive
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in output_pins or inst == 'PIN':
                driver[net] = inst
    # A start net that feeds several gates of the cones, or whose driver is one of the weakest sizes
    # (xp33 to xp67), gives them a spare buffer beside its driver, so that the driver, which cannot
    # be resized, sees one small load more and not their wires.
    readers = defaultdict(list)
    for gate, pins in connections.items():
        for pin, net in pins.items():
            if net not in new_nets and pin not in OUTPUT_PINS and gates[gate] != REGISTER:
                readers[net].append((gate, pin))
    isolated = 0
    for net, pins in sorted(readers.items()):
        weak = 'xp' in masters.get(driver.get(net, ''), '')
        if len(pins) < arguments.isolate_from and not weak:
            continue
        isolated += 1
        buffer = f'{arguments.prefix}_isolate_{isolated}'
        output = f'{arguments.prefix}_isolate_net_{isolated}'
        gates[buffer] = ISOLATOR
        connections[buffer] = {'A': net, 'Y': output}
        new_nets.append(output)
        for gate, pin in pins:
            connections[gate][pin] = output

    fixed = defaultdict(list)
    net_gates = defaultdict(list)
    for gate, pins in connections.items():
        for pin, net in pins.items():
            net_gates[net].append(gate)
            if net not in new_nets and net in driver and driver[net] in places:
                # an isolating buffer belongs beside the driver
                weight = 3 if gate.startswith(f'{arguments.prefix}_isolate_') else 1
                fixed[gate].extend([places[driver[net]]] * weight)
    for inst, pin, net in reconnects:
        for gate in net_gates[net]:
            fixed[gate].append(places[inst])

    # assignment, refined over rounds as the neighbours' places settle
    position = {}
    everything = [point for points in fixed.values() for point in points]
    centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    for gate in gates:
        points = fixed[gate]
        position[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else centre
    assignment = {}
    for _ in range(arguments.rounds):
        targets = {}
        for gate in gates:
            points = list(fixed[gate])
            for net in connections[gate].values():
                if net in new_nets:
                    points += [position[other] for other in net_gates[net] if other != gate]
            targets[gate] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else centre
        taken = set()
        assignment = {}
        for gate in sorted(gates, key=lambda g: (-len(fixed[g]), g)):
            candidates = [s for s in free[gates[gate]] if s not in taken]
            spare = min(candidates, key=lambda s: (math.dist(places[s], targets[gate]), s))
            assignment[gate] = (spare, targets[gate])
            taken.add(spare)
            position[gate] = places[spare]

    # rewiring script
    with open(arguments.tcl, 'w') as tcl:
        tcl.write(f'# generated by scripts/assign_spares.py from {arguments.cones} and {arguments.def_file}\n')
        for net in new_nets:
            tcl.write(f'metal_net {{{net}}}\n')
        for gate in sorted(gates):
            spare = assignment[gate][0]
            tcl.write(f'metal_take {{{spare}}} {{{" ".join(sorted(connections[gate]))}}}\n')
            for pin, net in sorted(connections[gate].items()):
                # An input on a start net takes the nearest of that net's equals, as a buffer tree's
                # nearby branch.
                if net in alternatives:
                    net = min(alternatives[net], key=lambda name: (
                        math.dist(places[driver[name]], places[spare]) if driver.get(name) in places else math.inf, name))
                tcl.write(f'metal_connect {{{spare}}} {{{pin}}} {{{net}}}\n')
        for inst, pin, net in reconnects:
            tcl.write(f'metal_reconnect {{{inst}}} {{{pin}}} {{{net}}}\n')
        for name in clocked:
            tcl.write(f'metal_clock {{{assignment[name][0]}}}\n')
        for name in retired:
            tcl.write(f'metal_retire {{{name}}}\n')

    with open(arguments.report, 'w') as report:
        report.write('gate master spare spare_x spare_y target_x target_y distance_um\n')
        distances = []
        for gate in sorted(gates):
            spare, target = assignment[gate]
            distance = math.dist(places[spare], target)
            distances.append(distance)
            report.write(f'{gate} {gates[gate]} {spare} {places[spare][0]:.1f} {places[spare][1]:.1f} '
                         f'{target[0]:.1f} {target[1]:.1f} {distance:.1f}\n')
        if distances:
            report.write(f'# gates {len(distances)}, mean distance {sum(distances) / len(distances):.1f} um, '
                         f'farthest {max(distances):.1f} um\n')
    print(f'assign_spares: {len(gates)} gates on spares, {len(new_nets)} new nets, {len(reconnects)} reconnected pins, '
          f'{len(retired)} gates to retire')


if __name__ == '__main__':
    main()
