#!/usr/bin/env python3
"""Functional ECO patch: bring the changed registers' fan-in cones of a resynthesized netlist into
the netlist of a routed database, and write the edits as an OpenROAD Tcl script."""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

# simulation
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
MIN_ONES = 16


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced Liberty group')


def parse_cell(body):
    cell = {'inputs': [], 'outputs': {}, 'ff': None, 'latch': False}
    for match in re.finditer(r'\n\s*(pin|ff|latch)\s*\(([^)]*)\)\s*\{', body):
        kind = match.group(1)
        inner = group_body(body, match.end() - 1)
        if kind == 'pin':
            pin = match.group(2).strip().strip('"')
            direction = re.search(r'direction\s*:\s*"?(\w+)', inner).group(1)
            function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', inner)
            if direction == 'input':
                cell['inputs'].append(pin)
            elif direction == 'output':
                cell['outputs'][pin] = function.group(1) if function else None
        elif kind == 'ff':
            states = [name.strip().strip('"') for name in match.group(2).split(',')]
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', inner).group(1)
            cell['ff'] = (states, next_state)
        else:
            cell['latch'] = True
    return cell


def compile_function(function):
    text = function.replace('\'', '\'')
    text = re.sub(r'!\s*', ' ~', text)
    text = text.replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r'\b1\b', 'ONE', text)
    text = re.sub(r'\b0\b', 'ZERO', text)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)) - {'ONE', 'ZERO'})
    code = compile(text.strip(), function, 'eval')
    return names, code


# netlists
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
            for name in [n.strip() for n in names.split(',')]:
                bits = expand(name, width)
                (self.inputs if kind == 'input' else self.outputs).extend(bits)
        self.instances = {}
        statement = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
        for cell, name, connections in statement.findall(body):
            if cell in ('input', 'output', 'wire', 'assign', 'module'):
                continue
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', connections, re.S):
                if not value:
                    continue
                if value.startswith('{'):
                    parts = [part.strip() for part in value[1:-1].split(',')]
                    for index, part in enumerate(parts):
                        pins['%s[%d]' % (pin, len(parts) - 1 - index)] = clean(part)
                else:
                    pins[pin] = clean(value)
            self.instances[clean(name)] = (cell, pins)
        self.assigns = [(clean(a), clean(b)) for a, b in re.findall(r'\bassign\s+(\S+)\s*=\s*(\S+)\s*;', body)]


def expand(name, width):
    if not width:
        return [name]
    high, low = [int(value) for value in width[1:-1].split(':')]
    step = 1 if high >= low else -1
    return ['%s[%d]' % (name, bit) for bit in range(low, high + step, step)]


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


# evaluation
class Design:
    def __init__(self, netlist, library, variables, constants):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.sinks = defaultdict(list)
        self.registers = {}
        self.macros = set()
        self.value = {}
        for name, (cell, pins) in netlist.instances.items():
            model = library.get(cell)
            if model is None:
                if cell.startswith(('fakeregfile', 'fmw_port')):
                    self.macros.add(name)
                    for pin, net in pins.items():
                        if is_macro_output(cell, pin):
                            self.driver[net] = (name, pin)
                        else:
                            self.sinks[net].append((name, pin))
                continue
            if not model['inputs'] and not model['outputs']:
                continue
            for pin, net in pins.items():
                if pin in model['outputs']:
                    self.driver[net] = (name, pin)
                elif pin in model['inputs']:
                    self.sinks[net].append((name, pin))
            if model['ff']:
                self.registers[name] = cell
        for port in netlist.inputs:
            self.driver[port] = ('<port>', port)
        for port in netlist.outputs:
            self.sinks[port].append(('<port>', port))
        self.variables = variables
        self.constants = constants

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.value[current] = self.variables('float', current)
                stack.pop()
                continue
            instance, pin = source
            if instance == '<port>':
                self.value[current] = self.constants.get(pin, self.variables('port', pin))
                stack.pop()
                continue
            if instance in self.macros:
                self.value[current] = self.variables('macro', instance + '/' + pin)
                stack.pop()
                continue
            cell, pins = self.netlist.instances[instance]
            model = self.library[cell]
            if model['ff']:
                self.value[current] = self.register_output(instance, cell, pin)
                stack.pop()
                continue
            if model['latch'] or model['outputs'][pin] is None:
                self.value[current] = self.variables('latch', instance + '/' + pin)
                stack.pop()
                continue
            missing = [pins[p] for p in model['inputs'] if p in pins and pins[p] not in self.value
                       and not pins[p].startswith("1'")]
            if missing:
                stack.extend(missing)
                continue
            self.value[current] = self.evaluate(model, pins, pin)
            stack.pop()
        return self.value[net]

    def evaluate(self, model, pins, pin):
        names, code = FUNCTIONS[model['outputs'][pin]]
        scope = {'ONE': MASK, 'ZERO': 0}
        for name in names:
            scope[name] = self.net_value(pins[name]) if name in pins else 0
        return eval(code, {}, scope) & MASK

    def register_output(self, instance, cell, pin):
        model = self.library[cell]
        state = self.variables('register', register_key(instance))
        states, next_state = model['ff']
        names, code = FUNCTIONS[next_state]
        scope = {'ONE': MASK, 'ZERO': 0}
        for name in names:
            scope[name] = state if name == 'D' else 0
        first = eval(code, {}, scope) & MASK
        scope = {'ONE': MASK, 'ZERO': 0, states[0]: first, states[1]: ~first & MASK}
        names, code = FUNCTIONS[model['outputs'][pin]]
        return eval(code, {}, scope) & MASK

    def next_state(self, instance):
        """A register's next value in the functional mode, with the scan enable at 0."""
        return self.net_value(self.netlist.instances[instance][1]['D'])


def is_macro_output(cell, pin):
    base = pin.split('[')[0]
    if cell.startswith('fakeregfile'):
        return base == 'rdata_out'
    return base in PARTITION_OUTPUTS


PARTITION_OUTPUTS = set()
FUNCTIONS = {}


def register_key(instance):
    """A register's RTL name, without the suffix of the flop kind that synthesis gave it."""
    return re.sub(r'\$_\w+_$', '', instance)


def entropy_ok(value):
    ones = bin(value).count('1')
    return MIN_ONES <= ones <= PATTERNS - MIN_ONES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--partition-outputs', required=True, help='LEF of the partition, for its output pins')
    parser.add_argument('--focus', action='append', default=[],
                        help='REGISTER_BUS=VALUE: a quarter of the patterns hold the bus at the value')
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held in every pattern')
    parser.add_argument('--ignore-output', action='append', default=[],
                        help='output ports that the layout rewires, such as scan outputs (a glob)')
    parser.add_argument('--spare-register', action='append', default=[],
                        help='registers of the start netlist that are spares with no function (a glob)')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R', help='master of the inverters that the script adds')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    lef = open(args.partition_outputs).read()
    for pin, body in re.findall(r'\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1', lef, re.S):
        if re.search(r'DIRECTION\s+OUTPUT', body):
            PARTITION_OUTPUTS.add(pin.split('[')[0])

    library = read_liberty(args.liberty)
    for model in library.values():
        for function in list(model['outputs'].values()) + ([model['ff'][1]] if model['ff'] else []):
            if function and function not in FUNCTIONS:
                FUNCTIONS[function] = compile_function(function)

    start = Netlist(args.start)
    patched = Netlist(args.patched)

    # shared random sources, with focus values on a quarter of the patterns
    generator = random.Random(args.seed)
    store = {}
    focus_mask = 0
    for index in range(PATTERNS):
        if index % 4 == 0:
            focus_mask |= 1 << index
    focus = {}
    for item in args.focus:
        bus, value = item.split('=')
        value = int(value, 0)
        focus[bus] = value

    def variables(kind, key):
        if (kind, key) not in store:
            value = generator.getrandbits(PATTERNS)
            for bus, bus_value in focus.items():
                match = re.match(re.escape(bus) + r'\[(\d+)\]', key)
                if kind == 'register' and match:
                    bit = (bus_value >> int(match.group(1))) & 1
                    value = (value & ~focus_mask) | (focus_mask if bit else 0)
            store[(kind, key)] = value & MASK
        return store[(kind, key)]

    constants = {}
    for item in args.hold:
        port, value = item.split('=')
        constants[port] = MASK if value == '1' else 0

    old = Design(start, library, variables, constants)
    new = Design(patched, library, variables, constants)

    report = []
    # registers
    changed = []
    added = []
    old_name_of = {register_key(name): name for name in old.registers}
    for name in sorted(new.registers):
        old_name = old_name_of.get(register_key(name))
        if old_name is None:
            added.append(name)
            continue
        if new.next_state(name) != old.next_state(old_name):
            changed.append((name, old_name))
    new_keys = {register_key(name) for name in new.registers}
    removed = sorted(name for name in old.registers if register_key(name) not in new_keys
                     and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare_register))
    if removed:
        report.append('FAIL: registers of the start netlist missing from the patched one: %s' % ' '.join(removed[:10]))

    # outputs and macro inputs must not change
    for port in patched.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_output):
            continue
        if new.net_value(port) != old.net_value(port):
            report.append('FAIL: output %s changes, which this script does not patch' % port)
    for name in sorted(new.macros):
        cell, pins = patched.instances[name]
        for pin, net in pins.items():
            if is_macro_output(cell, pin) or pin.split('[')[0] in ('clk', 'rclk', 'wclk', 'core_clk', 'port_clk'):
                continue
            if name not in start.instances:
                report.append('FAIL: macro %s is new' % name)
                break
            old_net = start.instances[name][1].get(pin)
            if old_net is None or new.net_value(net) != old.net_value(old_net):
                report.append('FAIL: macro input %s/%s changes, which this script does not patch' % (name, pin))

    # signatures of the start netlist
    signature = {}
    for net in list(old.driver):
        if old.driver[net][0] == '<port>' and net in constants:
            continue
        value = old.net_value(net)
        if not entropy_ok(value):
            continue
        signature.setdefault(value, []).append(net)

    def root_net(candidates):
        chosen = set(candidates)
        for net in candidates:
            instance, pin = old.driver[net]
            if instance in ('<port>',) or instance in old.macros:
                return net
            cell, pins = start.instances[instance]
            inputs = [pins[p] for p in library[cell]['inputs'] if p in pins]
            if not (len(inputs) == 1 and inputs[0] in chosen):
                return net
        return candidates[0]

    # edits
    edits = []
    new_cells = []
    counter = [0]
    mapped = {}

    def new_name(kind):
        counter[0] += 1
        return '%s_%s_%d' % (args.prefix, kind, counter[0])

    for name in added:
        cell = patched.instances[name][0]
        edits.append(('register', name, cell))
        for pin, net in patched.instances[name][1].items():
            if pin in library[cell]['outputs']:
                mapped[net] = new_name('net')
                edits.append(('net', mapped[net]))
                edits.append(('connect', name, pin, mapped[net]))

    tie_nets = {}
    alternatives = {}

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net.startswith("1'"):
            level = 'high' if net.endswith('1') else 'low'
            return constant(level)
        source = new.driver.get(net)
        if source is None:
            raise SystemExit('FAIL: net %s of the patched netlist has no driver' % net)
        instance, pin = source
        if instance == '<port>':
            mapped[net] = net
            return net
        if instance in new.macros:
            mapped[net] = start.instances[instance][1][pin]
            return mapped[net]
        value = new.net_value(net)
        cell, pins = patched.instances[instance]
        model = library[cell]
        old_name = old_name_of.get(register_key(instance)) if model['ff'] else None
        if old_name is not None:
            for old_pin, old_net in start.instances[old_name][1].items():
                if old_pin in library[start.instances[old_name][0]]['outputs'] and old.net_value(old_net) == value:
                    mapped[net] = old_net
                    return old_net
            raise SystemExit('FAIL: no output of register %s matches' % instance)
        if not model['inputs'] and model['outputs']:
            level = 'high' if value == MASK else 'low'
            mapped[net] = constant(level)
            return mapped[net]
        if value in signature and not model['ff']:
            mapped[net] = root_net(signature[value])
            alternatives[mapped[net]] = signature[value]
            return mapped[net]
        inverse = ~value & MASK
        if inverse in signature and not model['ff']:
            inverter = new_name('cell')
            output = new_name('net')
            edits.append(('cell', inverter, args.inverter))
            new_cells.append(inverter)
            edits.append(('net', output))
            edits.append(('connect', inverter, 'A', root_net(signature[inverse])))
            alternatives[root_net(signature[inverse])] = signature[inverse]
            edits.append(('connect', inverter, 'Y', output))
            mapped[net] = output
            return output
        # a gate of the new cone
        gate = new_name('cell')
        edits.append(('cell', gate, cell))
        new_cells.append(gate)
        for out_pin in model['outputs']:
            if out_pin in pins:
                out_net = new_name('net')
                edits.append(('net', out_net))
                edits.append(('connect', gate, out_pin, out_net))
                mapped[pins[out_pin]] = out_net
        for in_pin in model['inputs']:
            if in_pin in pins:
                edits.append(('connect', gate, in_pin, map_net(pins[in_pin])))
        return mapped[net]

    def constant(level):
        if level not in tie_nets:
            tie = new_name('cell')
            net = new_name('net')
            cell = 'TIEHIx1_ASAP7_75t_R' if level == 'high' else 'TIELOx1_ASAP7_75t_R'
            edits.append(('cell', tie, cell))
            new_cells.append(tie)
            edits.append(('net', net))
            edits.append(('connect', tie, 'H' if level == 'high' else 'L', net))
            tie_nets[level] = net
        return tie_nets[level]

    sys.setrecursionlimit(100000)
    disconnected = []
    for name, old_name in changed:
        target = map_net(patched.instances[name][1]['D'])
        disconnected.append(start.instances[old_name][1]['D'])
        edits.append(('reconnect', old_name, 'D', target))
    for name in added:
        target = map_net(patched.instances[name][1]['D'])
        edits.append(('connect', name, 'D', target))
        edits.append(('clock', name))

    # new registers join a scan chain, which the layout chooses by place
    if added:
        edits.append(('scan', added))

    # gates that drive nothing once the old D nets are cut
    sinks = {net: list(items) for net, items in old.sinks.items()}
    for name, old_name in changed:
        net = start.instances[old_name][1]['D']
        sinks[net] = [sink for sink in sinks[net] if sink != (old_name, 'D')]
    for _, _, _, target in [e for e in edits if e[0] == 'reconnect']:
        sinks.setdefault(target, []).append(('<eco>', 'D'))
    for edit in edits:
        if edit[0] == 'connect' and edit[3] in old.driver:
            sinks.setdefault(edit[3], []).append((edit[1], edit[2]))
    dead = []
    queue = list(disconnected)
    while queue:
        net = queue.pop()
        if sinks.get(net) or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        if instance == '<port>' or instance in old.macros or instance in dead:
            continue
        cell, pins = start.instances[instance]
        model = library[cell]
        if model['ff'] or model['latch']:
            continue
        if any(sinks.get(pins[p]) for p in model['outputs'] if p in pins):
            continue
        dead.append(instance)
        for in_pin in model['inputs']:
            if in_pin in pins:
                in_net = pins[in_pin]
                sinks[in_net] = [sink for sink in sinks.get(in_net, []) if sink[0] != instance]
                queue.append(in_net)
    for instance in dead:
        edits.append(('remove', instance))

    # The branches of a start net's buffer tree, from which the layout takes the nearest for each
    # new load. Only buffers count, so that no choice rests on the simulation alone. Nets of
    # removed cells are left out.
    dead_set = set(dead)
    for root in alternatives:
        branches = [root]
        for net in branches:
            for instance, pin in old.sinks.get(net, []):
                if instance in ('<port>', '<eco>') or instance in old.macros or instance in dead_set:
                    continue
                cell, pins = start.instances[instance]
                model = library[cell]
                if model['ff'] or len(model['inputs']) != 1 or len(model['outputs']) != 1:
                    continue
                out_pin = next(iter(model['outputs']))
                if model['outputs'][out_pin] == model['inputs'][0] and out_pin in pins:
                    branches.append(pins[out_pin])
        if len(branches) > 1:
            edits.append(('alternatives', root, branches))

    # the edits as a Tcl script
    with open(args.tcl, 'w') as handle:
        handle.write('# generated by scripts/eco_cones.py from %s and %s\n' % (args.start, args.patched))
        for edit in edits:
            handle.write('eco_%s %s\n' % (edit[0], ' '.join(tcl_word(item) for item in flatten(edit[1:]))))

    with open(args.report, 'w') as handle:
        summary = [
            'registers changed: %d' % len(changed),
            'registers added: %d' % len(added),
            'cells added: %d' % len(new_cells),
            'cells removed: %d' % len(dead),
        ]
        for line in summary + report:
            print(line)
            handle.write(line + '\n')
        for name, old_name in changed:
            handle.write('changed register %s\n' % old_name)
        for name in added:
            handle.write('added register %s\n' % name)
        for name in new_cells:
            handle.write('added cell %s\n' % name)
        for name in dead:
            handle.write('removed cell %s\n' % name)
    if any(line.startswith('FAIL') for line in report):
        sys.exit(1)


def flatten(items):
    for item in items:
        if isinstance(item, list):
            yield '{' + ' '.join(tcl_word(value) for value in item) + '}'
        elif item is None:
            yield '{}'
        else:
            yield item


def tcl_word(word):
    if word.startswith('{') and word.endswith('}'):
        return word
    return '{' + word + '}'


if __name__ == '__main__':
    main()
