#!/usr/bin/env python3
# Functional patch onto spare cells

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import zlib
import random

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'own'))

from cell_models import Expression, parse_library  # noqa: E402
from netlist import Netlist  # noqa: E402

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SPARE_PREFIX = 'spare_'
SPARE_FLOP = 'SDFHx1_ASAP7_75t_R'
CONSTANT_PORTS = {'scan_en': 0}
CLOCK_PORTS = ('clk', 'ring_clk')

# Spare gates for the mapping, with their functions and a cost that makes
# the mapper prefer the gates that every cluster holds twice
SPARE_GATES = {
    'INVx1_ASAP7_75t_R': (1.0, 'Y=!A;'),
    'NAND2x1_ASAP7_75t_R': (2.0, 'Y=!(A*B);'),
    'NOR2x1_ASAP7_75t_R': (2.0, 'Y=!(A+B);'),
    'AND2x2_ASAP7_75t_R': (2.5, 'Y=A*B;'),
    'OR2x2_ASAP7_75t_R': (2.5, 'Y=A+B;'),
    'AO21x1_ASAP7_75t_R': (4.5, 'Y=A1*A2+B;'),
    'OA21x2_ASAP7_75t_R': (4.5, 'Y=(A1+A2)*B;'),
    'AOI22x1_ASAP7_75t_R': (5.0, 'Y=!(A1*A2+B1*B2);'),
    'OAI22x1_ASAP7_75t_R': (5.0, 'Y=!((A1+A2)*(B1+B2));'),
    'AO22x1_ASAP7_75t_R': (6.0, 'Y=A1*A2+B1*B2;'),
    'XOR2x1_ASAP7_75t_R': (6.0, 'Y=A*!B+!A*B;'),
    'XNOR2x1_ASAP7_75t_R': (6.0, 'Y=A*B+!A*!B;'),
}


def log(message):
    print(f'eco_patch: {message}', flush=True)


def fail(message):
    log(f'FAIL {message}')
    sys.exit(1)


def register_key(name):
    """A register's name without the mapped cell's suffix."""
    return re.sub(r'\$.*$', '', name)


def random_value(name, seed, bias='even'):
    """A random word for a source, the same in both netlists. A bias of low,
    lower, high or higher makes each bit 1 with probability 1/4, 1/8, 3/4 or
    7/8, which reaches the rare ends of wide compares more often."""
    draw = random.Random(zlib.crc32(name.encode()) ^ seed)
    value = draw.getrandbits(WIDTH)
    if bias in ('low', 'lower'):
        value &= draw.getrandbits(WIDTH)
    if bias == 'lower':
        value &= draw.getrandbits(WIDTH)
    if bias in ('high', 'higher'):
        value |= draw.getrandbits(WIDTH)
    if bias == 'higher':
        value |= draw.getrandbits(WIDTH)
    return value


class Cells:
    """Input pins, output functions and kind of each kit cell."""

    def __init__(self, liberty_files, masters):
        self.cells = {}
        for path in liberty_files:
            self.cells.update(parse_library(path, set(masters) - set(self.cells)))
        self.models = {}
        for name, cell in self.cells.items():
            pins = cell['pins']
            names = set(pins)
            for storage in cell['storage']:
                names.update(storage['names'])
            inputs = [p for p, g in pins.items() if g.get('direction') == 'input']
            outputs = {}
            for pin, group in pins.items():
                if group.get('direction') != 'output':
                    continue
                text = group.get('function')
                outputs[pin] = Expression(text, names).parse() if text else None
            if cell['gate']:
                kind = 'gate'
            elif any(s['kind'] == 'ff' for s in cell['storage']):
                kind = 'flop'
            elif cell['storage']:
                kind = 'latch'
            elif not outputs or any(f is None for f in outputs.values()):
                kind = 'macro'
            else:
                kind = 'logic'
            state = cell['storage'][0]['names'] if cell['storage'] else None
            self.models[name] = {'kind': kind, 'inputs': inputs, 'outputs': outputs, 'state': state}

    def model(self, master):
        model = self.models.get(master)
        if model is None:
            fail(f'no Liberty model of {master}')
        return model


def python_expression(verilog):
    return verilog.replace("1'b0", '0').replace("1'b1", '-1')


class Design:
    """A flat netlist simulated on random words."""

    def __init__(self, path, cells, seed, label, bias='even'):
        self.label = label
        self.netlist = Netlist(path)
        self.cells = cells
        self.seed = seed
        self.bias = bias
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.netlist.instances.items():
            model = cells.model(master)
            for pin, net in pins.items():
                if re.sub(r'\[\d+\]$', '', pin) in model['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.compiled = {}

    def reseeded(self, seed, bias):
        """The same netlist simulated on other random words."""
        other = object.__new__(Design)
        other.__dict__.update(self.__dict__)
        other.seed = seed
        other.bias = bias
        other.values = {}
        return other

    def instance(self, name):
        return self.netlist.instances[name]

    def model_of(self, name):
        return self.cells.model(self.netlist.instances[name][0])

    def source(self, net):
        """Name of the random variable behind a net, or None for logic."""
        if net in self.netlist.ports and self.netlist.ports[net] == 'input':
            return 'port:' + net
        if net not in self.driver:
            return 'open:' + net
        name, pin = self.driver[net]
        model = self.model_of(name)
        if model['kind'] == 'logic':
            return None
        if model['kind'] == 'flop':
            return 'reg:' + register_key(name)
        return f'out:{register_key(name)}/{pin}'

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ('1\'b0', "1'b1"):
                self.values[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                port = source[5:] if source.startswith('port:') else None
                if port in CONSTANT_PORTS:
                    value = MASK if CONSTANT_PORTS[port] else 0
                elif source.startswith('reg:'):
                    name, pin = self.driver[current]
                    state = random_value(source, self.seed, self.bias)
                    function = self.model_of(name)['outputs'][pin]
                    names = self.model_of(name)['state']
                    value = self.evaluate(function, {names[0]: state, names[1]: MASK ^ state})
                else:
                    value = random_value(source, self.seed, self.bias)
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instance(name)
            model = self.cells.model(master)
            missing = [pins[p] for p in model['inputs'] if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p]] if p in pins else 0 for p in model['inputs']}
            self.values[current] = self.evaluate(model['outputs'][pin], inputs)
            stack.pop()
        return self.values[net]

    def evaluate(self, function, inputs):
        code = self.compiled.get(function)
        if code is None:
            code = compile(python_expression(function), '<cell>', 'eval')
            self.compiled[function] = code
        return eval(code, {'__builtins__': {}}, inputs) & MASK

    def registers(self):
        result = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.cells.model(master)['kind'] == 'flop':
                result[register_key(name)] = name
        return result

    def clock_enable(self, name):
        """Clock gates on the way from a register's clock pin to a clock port."""
        net = self.instance(name)[1]['CLK']
        gates = []
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net, gates
            if net not in self.driver:
                return None, gates
            driver, pin = self.driver[net]
            master, pins = self.instance(driver)
            model = self.cells.model(master)
            if model['kind'] == 'gate':
                gates.append(driver)
                net = pins['CLK']
            elif model['kind'] == 'logic' and len(model['inputs']) == 1:
                net = pins[model['inputs'][0]]
            else:
                return None, gates
        return None, gates


def read_def_places(path):
    places = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)),
                                                              int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser(description='Map a change of function onto spare cells.')
    parser.add_argument('--base', required=True, help='netlist of the routed base')
    parser.add_argument('--base-def', required=True, help='DEF of the routed base')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='folder for the patch')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--keep-old-inputs', action='store_true',
                        help='keep an old input where the change only adds a term or a select; random words '
                             'cannot show such a term exact, so the result needs a proof')
    parser.add_argument('--slacks', help='table of each base net and its setup slack in ps')
    parser.add_argument('--direct', nargs='*', default=[], metavar='REGISTER',
                        help='registers whose new cone is copied whole, where a proof refuted the kept old input')
    parser.add_argument('--yosys', default='yosys')
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # Read both netlists and the cells they use
    masters = set()
    for path in (options.base, options.new):
        with open(path) as handle:
            masters.update(re.findall(r'^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+|fake\w+)\s', handle.read(), re.M))
    cells = Cells(options.liberty, masters)
    base = Design(options.base, cells, options.seed, 'base')
    new = Design(options.new, cells, options.seed, 'new')

    # Further random words, even and biased, that every match and every kept
    # old input must also pass
    biases = ('even', 'low', 'high', 'lower', 'higher', 'even', 'low', 'high', 'lower', 'higher')
    checks = [(base.reseeded(options.seed + 1000 * index, bias), new.reseeded(options.seed + 1000 * index, bias))
              for index, bias in enumerate(biases, 1)]
    log(f'base {len(base.netlist.instances)} cells, new {len(new.netlist.instances)} cells')
    places = read_def_places(options.base_def)

    # Pair the registers by name; every base register but the spares must remain
    base_registers = {k: v for k, v in base.registers().items() if not k.startswith(SPARE_PREFIX)}
    new_registers = new.registers()
    gone = sorted(set(base_registers) - set(new_registers))
    if gone:
        fail(f'{len(gone)} registers of the base are gone, such as {gone[:3]}')
    added = sorted(set(new_registers) - set(base_registers))
    log(f'{len(new_registers)} registers, {len(added)} new: {", ".join(added)}')

    # Clock gates whose enable changed, by instance name
    changed_gates = {}
    gate_enable = {}
    for key, name in sorted(new_registers.items()):
        root, gates = new.clock_enable(name)
        if root is None:
            fail(f'clock of {name} in the new netlist is not traced to a port')
        for gate in gates:
            if gate in gate_enable:
                continue
            enable_new = new.value(new.instance(gate)[1]['ENA'])
            gate_enable[gate] = enable_new
            if gate not in base.netlist.instances:
                fail(f'clock gate {gate} is new; no spare clock gate exists')
            enable_base = base.value(base.instance(gate)[1]['ENA'])
            if enable_new != enable_base:
                changed_gates[gate] = new.instance(gate)[1]['ENA']

    # Registers whose next state differs, with the new enables in force
    points = []
    for gate, net in sorted(changed_gates.items()):
        points.append({'kind': 'gate', 'instance': gate, 'pin': 'ENA', 'new_net': net})
    for key, name in sorted(new_registers.items()):
        root, gates = new.clock_enable(name)
        enable = MASK
        for gate in gates:
            enable &= gate_enable[gate]
        data_new = new.value(new.instance(name)[1]['D'])
        if key in added:
            points.append({'kind': 'new_register', 'register': key, 'instance': name, 'pin': 'D',
                           'new_net': new.instance(name)[1]['D'], 'clock_root': root, 'gates': gates})
            continue
        base_name = base_registers[key]
        data_base = base.value(base.instance(base_name)[1]['D'])
        if (data_new ^ data_base) & enable:
            points.append({'kind': 'register', 'register': key, 'instance': base_name, 'pin': 'D',
                           'new_net': new.instance(name)[1]['D'], 'care': enable, 'gates': gates})
    log(f'{len(points)} inputs to re-drive: ' + ', '.join(
        p.get('register', p['instance']) + '/' + p['pin'] for p in points))

    # Base nets by value, for cutting the new cones where the base has the signal
    by_value = {}
    by_inverse = {}
    for net in list(base.driver) + [p for p, d in base.netlist.ports.items() if d == 'input']:
        if net.startswith(SPARE_PREFIX):
            continue
        if net in base.driver and base.driver[net][0].startswith(SPARE_PREFIX):
            continue
        value = base.value(net)
        if value in (0, MASK):
            continue
        by_value.setdefault(value, net)
        by_inverse.setdefault(MASK ^ value, net)

    new_outputs = {}
    for point in points:
        if point['kind'] == 'new_register':
            name = point['instance']
            for pin, net in new.instance(name)[1].items():
                if pin in new.model_of(name)['outputs']:
                    if pin != 'QN':
                        fail(f'{name} drives its {pin}; the spare flop has QN alone')
                    new_outputs[net] = (point['register'], pin)

    # Walk each cone back to base signals
    def same_everywhere(new_net, base_net, inverted):
        for base_check, new_check in checks:
            flip = MASK if inverted else 0
            if new_check.value(new_net) != base_check.value(base_net) ^ flip:
                return False
        return True

    def cut(net, gates, leaves, order):
        if net in leaves or net in gates:
            return
        if net in new_outputs:
            leaves[net] = ('register', new_outputs[net])
            return
        value = new.value(net)
        if value in (0, MASK):
            leaves[net] = ('constant', value & 1)
            return
        if value in by_value and same_everywhere(net, by_value[value], False):
            leaves[net] = ('base', by_value[value], False)
            return
        if value in by_inverse and same_everywhere(net, by_inverse[value], True):
            leaves[net] = ('base', by_inverse[value], True)
            return
        if new.source(net) is not None:
            fail(f'{net} of the new netlist ({new.source(net)}) has no counterpart in the base')
        name, pin = new.driver[net]
        master, pins = new.instance(name)
        gates[net] = (name, master, pin)
        for input_pin in new.cells.model(master)['inputs']:
            cut(pins[input_pin], gates, leaves, order)
        order.append(net)

    def cost(net, gates, leaves):
        trial_gates, trial_leaves = dict(gates), dict(leaves)
        cut(net, trial_gates, trial_leaves, [])
        return len(trial_gates) - len(gates)

    def cone(net, depth):
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in new.driver or new.source(current) is not None:
                    continue
                name, _ = new.driver[current]
                master, pins = new.instance(name)
                for input_pin in new.cells.model(master)['inputs']:
                    other = pins[input_pin]
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
                        found.append(other)
            frontier = following
        return found

    # Base signals near the change: the cones of the re-driven inputs and of
    # the registers that share their clock gates
    def base_cone(net, depth):
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in base.driver or base.source(current) is not None:
                    continue
                name, _ = base.driver[current]
                master, pins = base.instance(name)
                for input_pin in base.cells.model(master)['inputs']:
                    other = pins[input_pin]
                    if other not in seen and base.value(other) not in (0, MASK):
                        seen.add(other)
                        following.append(other)
                        found.append(other)
            frontier = following
        return found

    near = set()
    for point in points:
        if point['kind'] == 'register':
            root, gates_of = base.clock_enable(point['instance'])
            for key, name in base_registers.items():
                if base.clock_enable(name)[1][:1] == gates_of[:1] and gates_of:
                    near.add(base.instance(name)[1]['D'])
            near.add(base.instance(point['instance'])[1]['D'])
        elif point['kind'] == 'gate':
            near.add(base.instance(point['instance'])[1]['ENA'])
    for point in points:
        if point['kind'] == 'register':
            for pin, net in base.instance(point['instance'])[1].items():
                if pin in base.model_of(point['instance'])['outputs']:
                    near.add(net)
    base_signals = set()
    for net in near:
        base_signals.add(net)
        base_signals.update(base_cone(net, 5))
    base_signals = sorted(base_signals)
    log(f'{len(base_signals)} base signals near the change are candidates for the terms')

    def confirmed(point, old_net, solution):
        """Whether a kept old input and its term give the new input on the
        further words too, where the new clock gates are open."""
        _, signals, operation = solution
        for base_check, new_check in checks:
            care = MASK
            for gate in point.get('gates', []):
                care &= new_check.value(new_check.instance(gate)[1]['ENA'])
            old_value = base_check.value(old_net)
            new_value = new_check.value(point['new_net'])
            parts = []
            for kind, net, inverted in signals:
                value = new_check.value(net) if kind == 'new' else base_check.value(net)
                parts.append(MASK ^ value if inverted else value)
            if operation == 'keep_when':
                result = (parts[0] & old_value) | ((MASK ^ parts[0]) & parts[1])
            elif operation == 'or':
                result = old_value | (parts[0] if len(parts) == 1 else parts[0] & parts[1])
            else:
                result = old_value & (parts[0] if len(parts) == 1 else parts[0] | parts[1])
            if (result ^ new_value) & care:
                return False
        return True

    # Where the new input is the old one with a term ORed or ANDed in, or
    # the old one and another signal under a select, keep the old net and
    # build only the rest
    gates = {}
    leaves = {}
    order = []
    sys.setrecursionlimit(10000)
    for point in points:
        if point['kind'] == 'new_register' or not options.keep_old_inputs:
            continue
        if point.get('register', point['instance']) in options.direct:
            log(f'{point.get("register", point["instance"])}: new cone copied whole, as asked')
            continue
        old_net = base.instance(point['instance'])[1][point['pin']]
        old_value = base.value(old_net)
        new_value = new.value(point['new_net'])
        care = point.get('care', MASK)
        direct = cost(point['new_net'], gates, leaves)
        candidates = []
        for net in cone(point['new_net'], 6) + list(new_outputs):
            value = new.value(net)
            price = cost(net, gates, leaves)
            candidates.append((('new', net, False), value, price))
            candidates.append((('new', net, True), MASK ^ value, price + 1))
        for net in base_signals:
            if net == old_net:
                continue
            value = base.value(net)
            candidates.append((('base', net, False), value, 0))
            candidates.append((('base', net, True), MASK ^ value, 1))
        grows = old_value & ~new_value & care == 0
        shrinks = new_value & ~old_value & care == 0
        differs = (old_value ^ new_value) & care

        def fits(term):
            if grows and term & ~new_value & care == 0 and new_value & ~old_value & ~term & care == 0:
                return 'or'
            if shrinks and new_value & ~term & care == 0 and old_value & ~new_value & term & care == 0:
                return 'and'
            return None

        # A single net, two joined by a gate, or a select between the old
        # net and another, cheapest first
        solutions = []
        for signal, value, price in candidates:
            operation = fits(value)
            if operation and price + 1 < direct:
                solutions.append((price + 1, [signal], operation))
        for first in range(len(candidates)):
            signal_a, value_a, price_a = candidates[first]
            if price_a + 2 >= direct:
                continue
            keeps = value_a & differs == 0
            for second in range(len(candidates)):
                signal_b, value_b, price_b = candidates[second]
                if signal_a[:2] == signal_b[:2]:
                    continue
                price = price_a + price_b + 2
                if price >= direct:
                    continue
                if keeps and (MASK ^ value_a) & (value_b ^ new_value) & care == 0:
                    solutions.append((price + 1, [signal_a, signal_b], 'keep_when'))
                    continue
                if second > first:
                    for joined, operation in ((value_a & value_b, 'or'), (value_a | value_b, 'and')):
                        if fits(joined) == operation:
                            solutions.append((price, [signal_a, signal_b], operation))
        solutions.sort(key=lambda entry: entry[0])

        # Keep the first that the further words confirm
        chosen = None
        rejected = 0
        for solution in solutions[:2000]:
            if confirmed(point, old_net, solution):
                chosen = solution
                break
            rejected += 1
        if chosen is not None:
            price, signals, operation = chosen
            label = point.get('register', point['instance'])
            log(f'{label}: old input, {operation} {len(signals)} signals, {price} gates in place of {direct}'
                f' ({rejected} cheaper choices failed the further words)')
            point['old_net'] = old_net
            point['term'] = (signals, operation)
            for kind, net, _ in signals:
                if kind == 'new':
                    cut(net, gates, leaves, order)
    for point in points:
        if 'term' not in point:
            cut(point['new_net'], gates, leaves, order)
    log(f'patch before mapping: {len(gates)} gates of the new netlist, {len(leaves)} signals taken from the base')
    for net, leaf in sorted(leaves.items()):
        log(f'  input {net}: {leaf}')

    # Write the patch as a module of its own and map it onto the spare gates
    def port_name(net):
        return 'p_' + re.sub(r'\W', '_', net)

    for point in points:
        if 'term' in point:
            leaves['old:' + point['old_net']] = ('base', point['old_net'], False)
            for kind, net, _ in point['term'][0]:
                if kind == 'base':
                    leaves['old:' + net] = ('base', net, False)
    inputs = sorted({port_name(n) for n, leaf in leaves.items() if leaf[0] != 'constant'})
    outputs = [f'o{index}' for index in range(len(points))]
    lines = [f'module eco_patch ({", ".join(inputs + outputs)});']
    lines += [f'  input {name};' for name in inputs] + [f'  output {name};' for name in outputs]
    wires = {}
    for net, leaf in leaves.items():
        wire = 'w_' + re.sub(r'\W', '_', net)
        wires[net] = wire
        lines.append(f'  wire {wire};')
        if leaf[0] == 'constant':
            lines.append(f"  assign {wire} = 1'b{leaf[1]};")
        elif leaf[0] == 'base' and leaf[2]:
            lines.append(f'  assign {wire} = ~{port_name(net)};')
        else:
            lines.append(f'  assign {wire} = {port_name(net)};')
    for net in order:
        wires[net] = 'w_' + re.sub(r'\W', '_', net)
        lines.append(f'  wire {wires[net]};')
    for index, net in enumerate(order):
        name, master, pin = gates[net]
        pins = new.instance(name)[1]
        model = new.cells.model(master)
        connections = [f'.{p}({wires[pins[p]]})' for p in model['inputs']]
        connections.append(f'.{pin}({wires[net]})')
        lines.append(f'  {master} g{index} ({", ".join(connections)});')
    for index, point in enumerate(points):
        if 'term' in point:
            signals, operation = point['term']
            parts = [('~' if inverted else '') + wires[net if kind == 'new' else 'old:' + net]
                     for kind, net, inverted in signals]
            old_wire = wires['old:' + point['old_net']]
            if operation == 'keep_when':
                lines.append(f'  assign o{index} = {parts[0]} ? {old_wire} : {parts[1]};')
            else:
                inner = ' & ' if operation == 'or' else ' | '
                joint = '|' if operation == 'or' else '&'
                lines.append(f'  assign o{index} = {old_wire} {joint} ({inner.join(parts)});')
        else:
            lines.append(f'  assign o{index} = {wires[point["new_net"]]};')
    lines.append('endmodule')
    with open(os.path.join(options.out, 'patch.v'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # Spare cells of the base and where they stand
    spares = {}
    for name, (master, pins) in base.netlist.instances.items():
        if name.startswith(SPARE_PREFIX) and '_tie_' not in name:
            spares.setdefault(master, []).append(name)
    used = set()

    def location(instance):
        if instance not in places:
            fail(f'{instance} has no place in the base DEF')
        return places[instance][1], places[instance][2]

    def nearest_spare(master, anchor):
        candidates = [s for s in spares.get(master, []) if s not in used]
        if not candidates:
            fail(f'no spare {master} left')
        best = min(candidates, key=lambda s: math.dist(location(s), anchor))
        used.add(best)
        return best

    def anchor_of_spots(spots):
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def anchor_of(instances):
        return anchor_of_spots([location(i) for i in instances])

    def map_patch(prices):
        genlib = os.path.join(options.out, 'spares.genlib')
        with open(genlib, 'w') as handle:
            for master, (_, function) in SPARE_GATES.items():
                handle.write(f'GATE {master} {prices[master]:.2f} {function} PIN * UNKNOWN 1 999 1 0 1 0\n')
        script = os.path.join(options.out, 'map.ys')
        with open(script, 'w') as handle:
            for path in options.liberty:
                if 'asap7sc7p5t' in os.path.basename(path):
                    handle.write(f'read_liberty -ignore_miss_func {path}\n')
            handle.write(f'read_verilog {os.path.join(options.out, "patch.v")}\n')
            handle.write('hierarchy -top eco_patch\nflatten\nopt -purge\ntechmap\nopt\n')

            # The mapper's default script stops on these gates, so map by area with map
            handle.write(f'abc -genlib {genlib} -script +strash;dch;map,-a;topo\n')
            handle.write('opt_clean -purge\nstat\n')
            handle.write(f'write_verilog -noattr -noexpr {os.path.join(options.out, "mapped.v")}\n')
        result = subprocess.run([options.yosys, '-q', '-l', os.path.join(options.out, 'map.log'), script],
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR='/tmp'))
        if result.returncode:
            fail(f'mapping failed: {result.stderr.strip()[-400:]}')
        with open(os.path.join(options.out, 'mapped.v')) as handle:
            text = handle.read()
        unknown = re.findall(r'^\s*(\\\S+|\$\S+)\s+\S+\s*\(', text, re.M)
        if unknown:
            fail(f'the mapping left cells that are no spare gates: {sorted(set(unknown))}')
        found = {}
        for master, name, body in re.findall(r'^\s*(\w+_ASAP7_75t_R)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
            pins = {p: n.strip() for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
            found[name] = (master, pins)
        return found, dict(re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', text))

    # Map so that the gates fit the cluster nearest the change where they
    # can: a kind that the cluster runs out of costs more in the next try
    spares_by_cluster = {}
    for name, (master, _) in base.netlist.instances.items():
        match = re.match(SPARE_PREFIX + r'(c\d+)_', name)
        if match and '_tie_' not in name:
            spares_by_cluster.setdefault(match.group(1), {}).setdefault(master, []).append(name)
    centre = [location(p['instance']) for p in points if p['kind'] != 'new_register']
    centre = (sum(x for x, _ in centre) / len(centre), sum(y for _, y in centre) / len(centre))
    home = min(spares_by_cluster, key=lambda c: math.dist(location(spares_by_cluster[c][SPARE_FLOP][0]), centre))
    stock = {master: len(names) for master, names in spares_by_cluster[home].items()}
    prices = {master: price for master, (price, _) in SPARE_GATES.items()}
    best = None
    for attempt in range(8):
        mapped, assigns = map_patch(prices)
        demand = {}
        for master, _ in mapped.values():
            demand[master] = demand.get(master, 0) + 1
        overflow = sum(max(0, count - stock.get(master, 0)) for master, count in demand.items())
        log(f'mapping {attempt + 1}: {len(mapped)} gates, {overflow} beyond cluster {home}')
        if best is None or (overflow, len(mapped)) < (best[0], len(best[1])):
            best = (overflow, mapped, assigns, dict(prices))
        if overflow == 0:
            break
        for master, count in demand.items():
            if count > stock.get(master, 0):
                prices[master] *= 1.7
    overflow, mapped, assigns, prices = best
    map_patch(prices)
    log(f'patch after mapping: {len(mapped)} spare gates, {len(assigns)} direct connections')

    # Nets of the patch: a base net, a new register's output or a net of its own
    base_of_port = {port_name(n): leaf for n, leaf in leaves.items()}

    def resolve(signal):
        signal = signal.strip()
        seen = 0
        while signal in assigns and seen < 32:
            signal = assigns[signal].strip()
            seen += 1
        if signal in ("1'b0", "1'h0"):
            fail('the mapped patch needs a constant 0')
        if signal in ("1'b1", "1'h1"):
            fail('the mapped patch needs a constant 1')
        if signal in base_of_port:
            leaf = base_of_port[signal]
            if leaf[0] == 'base':
                return ('base', leaf[1])
            if leaf[0] == 'register':
                return ('register', leaf[1][0])
        return ('patch', 'eco_net_' + re.sub(r'\W', '_', signal))

    edits = []
    report = {'points': [], 'spares': {}, 'new_nets': [], 'touched_nets': set()}

    # New registers on spare flops, clocked from a leaf of their clock gate.
    # The spare flop drives QN, the register's complement, so its net is
    # named apart from the register, which sign-off's checks would take for
    # the register's true value.
    register_spare = {}
    for point in points:
        if point['kind'] != 'new_register':
            continue
        gate = point['gates'][0] if point['gates'] else None
        siblings = []
        for key, name in base_registers.items():
            root, gates = base.clock_enable(name)
            if root == point['clock_root'] and (gates[:1] == [gate] if gate else not gates):
                siblings.append(name)
        if not siblings:
            fail(f'no base register shares the clock of {point["register"]}')
        anchor = anchor_of(siblings)
        flop_master = base.instance(siblings[0])[0]
        spare = nearest_spare(SPARE_FLOP, anchor)
        sibling = min(siblings, key=lambda s: math.dist(location(s), location(spare)))
        register_spare[point['register']] = spare
        clock_net = base.instance(sibling)[1]['CLK']
        output_net = 'eco_' + re.sub(r'\W', '_', point['register']) + '_n'
        edits.append(('net', output_net))
        edits.append(('connect', spare, 'QN', output_net))
        edits.append(('connect', spare, 'CLK', clock_net))

        # Stitch it into the chain ahead of the nearest register of its clock
        chained = [s for s in siblings if base.instance(s)[1].get('SI') in base.driver
                   and base.model_of(base.driver[base.instance(s)[1]['SI']][0])['kind'] == 'flop']
        if not chained:
            fail(f'no chained register shares the clock of {point["register"]}')
        follower = min(chained, key=lambda s: math.dist(location(s), location(spare)))
        follower_pins = base.instance(follower)[1]
        edits.append(('connect', spare, 'SI', follower_pins['SI']))
        edits.append(('connect', spare, 'SE', follower_pins['SE']))
        edits.append(('connect', follower, 'SI', output_net))
        report['points'].append({'register': point['register'], 'spare': spare, 'clock_net': clock_net,
                                 'scan_after': base.driver[follower_pins['SI']][0], 'scan_before': follower,
                                 'flop_master': flop_master})
        report['touched_nets'].update([clock_net, follower_pins['SI'], follower_pins['SE'], output_net])

    def net_of(signal):
        kind, name = resolve(signal)
        if kind == 'register':
            return 'eco_' + re.sub(r'\W', '_', name) + '_n'
        return name

    # Place the mapped gates where their signals pull them: each goes to the
    # mean of the places that it connects to, the base cells and the new
    # registers held, the gates moved over and over until they settle. Each
    # then takes the nearest free spare of its kind, the most connected first.
    created = set()
    for name, (master, pins) in mapped.items():
        if master not in spares:
            fail(f'the base has no spare {master}')
    fixed = {}
    for point_index, point in enumerate(points):
        target = point['instance'] if point['kind'] != 'new_register' else register_spare[point['register']]
        fixed.setdefault(resolve(f'o{point_index}'), []).append(location(target))
    drivers = {}
    for name, (master, pins) in mapped.items():
        for pin, signal in pins.items():
            if pin in cells.model(master)['outputs']:
                drivers[resolve(signal)] = name
    links = {name: [] for name in mapped}
    for name, (master, pins) in mapped.items():
        for pin, signal in pins.items():
            key = resolve(signal)
            kind, net = key
            if kind == 'base' and net in base.driver:
                links[name].append(('spot', location(base.driver[net][0])))
            elif kind == 'register':
                links[name].append(('spot', location(register_spare[net])))
            for where in fixed.get(key, []):
                links[name].append(('spot', where))
            if key in drivers and drivers[key] != name:
                links[name].append(('gate', drivers[key]))
            if pin in cells.model(master)['outputs']:
                for other, (other_master, other_pins) in mapped.items():
                    if other != name and any(resolve(s) == key for s in other_pins.values()):
                        links[name].append(('gate', other))
    where = {}
    for name, items in links.items():
        spots = [item[1] for item in items if item[0] == 'spot']
        where[name] = anchor_of_spots(spots) if spots else None
    default = anchor_of_spots([w for w in where.values() if w is not None])
    for name in where:
        if where[name] is None:
            where[name] = default
    for _ in range(50):
        for name, items in links.items():
            spots = [item[1] if item[0] == 'spot' else where[item[1]] for item in items]
            if spots:
                where[name] = anchor_of_spots(spots)
    # Gates that load the base nets with the least setup slack choose first,
    # so that they take the spares nearest those nets' drivers
    slack_of = {}
    if options.slacks:
        with open(options.slacks) as handle:
            for line in handle:
                net, value = line.rstrip('\n').split('\t')
                slack_of[net] = float(value)

    def urgency(name):
        worst = min([slack_of.get(resolve(signal)[1], 1e9) for signal in mapped[name][1].values()
                     if resolve(signal)[0] == 'base'] or [1e9])
        return (worst, -len(links[name]))

    placed = {}
    for name in sorted(mapped, key=urgency):
        master, pins = mapped[name]
        model = cells.model(master)
        spare = nearest_spare(master, where[name])
        placed[name] = spare
        for pin, signal in pins.items():
            net = net_of(signal)
            if resolve(signal)[0] == 'patch' and net not in created:
                edits.append(('net', net))
                created.add(net)
            edits.append(('connect', spare, pin, net))
            report['touched_nets'].add(net)

    # Re-drive the changed inputs
    for index, point in enumerate(points):
        net = net_of(f'o{index}')
        if point['kind'] == 'new_register':
            instance = register_spare[point['register']]
        else:
            instance = point['instance']
            report['touched_nets'].add(base.instance(instance)[1][point['pin']])
        edits.append(('connect', instance, point['pin'], net))
        report['touched_nets'].add(net)

    for name, spare in placed.items():
        master = mapped[name][0]
        report['spares'][master] = report['spares'].get(master, 0) + 1
    report['spares'][SPARE_FLOP] = len(register_spare)
    report['touched_nets'] = sorted(report['touched_nets'])
    report['new_nets'] = sorted(created) + ['eco_' + re.sub(r'\W', '_', r) + '_n' for r in sorted(register_spare)]
    report['changed_inputs'] = [p.get('register', p['instance']) + '/' + p['pin'] for p in points]

    with open(os.path.join(options.out, 'edits.tsv'), 'w') as handle:
        for edit in edits:
            handle.write('\t'.join(edit) + '\n')
    with open(os.path.join(options.out, 'patch.json'), 'w') as handle:
        json.dump(report, handle, indent=1)
    log(f'{len(edits)} edits, spares used: ' + ', '.join(f'{m} {c}' for m, c in sorted(report['spares'].items())))
    log(f'{len(report["touched_nets"])} nets touched')


if __name__ == '__main__':
    main()
