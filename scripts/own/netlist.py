# Flat netlist reader and scan chain tracer

import re

from cell_models import Expression, evaluate, parse_library

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}


def net_name(text):
    """Net name without the escape and its closing space."""
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', handle.read(), flags=re.S)
        self.path = path
        self.ports = {}
        self.instances = {}
        for direction, msb, lsb, names in PORT.findall(text):
            for name in names.split(','):
                name = net_name(name)
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        self.ports[f'{name}[{bit}]'] = direction
                else:
                    self.ports[name] = direction
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, connection in PIN.findall(body):
                connection = connection.strip()
                if connection.startswith('{'):
                    bits = [net_name(part) for part in connection[1:-1].split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
                elif connection:
                    pins[pin] = net_name(connection)
            self.instances[net_name(name)] = (master, pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}


class CellKinds:
    """What each kit cell is to a scan chain, from its Liberty function."""

    def __init__(self, liberty_files, masters, scan_in='SI', scan_enable='SE'):
        cells = {}
        for path in liberty_files:
            cells.update(parse_library(path, set(masters) - set(cells)))
        self.cells = cells
        self.scan_in = scan_in
        self.scan_enable = scan_enable
        self.kinds = {name: self.classify(cell) for name, cell in cells.items()}

    def outputs(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return set()
        return {name for name, pin in cell['pins'].items() if pin.get('direction') == 'output'}

    def classify(self, cell):
        """Return (kind, input pin, inverting) for a buffer, inverter, scan flop or latch."""
        pins = cell['pins']
        inputs = [p for p, g in pins.items() if g.get('direction') == 'input']
        outputs = [p for p, g in pins.items() if g.get('direction') == 'output']
        if cell['gate'] or len(outputs) != 1 or pins[outputs[0]]['kind'] == 'bus':
            return None
        output = pins[outputs[0]]
        names = set(pins)
        for storage in cell['storage']:
            names.update(storage['names'])
        try:
            function = Expression(output.get('function', ''), names).parse()
        except ValueError:
            return None

        # Combinational cells with one input
        if not cell['storage'] and len(inputs) == 1:
            values = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
            if values == [0, 1]:
                return ('buffer', inputs[0], False)
            if values == [1, 0]:
                return ('inverter', inputs[0], True)
            return None
        if len(cell['storage']) != 1:
            return None
        storage = cell['storage'][0]
        state, inverse = storage['names'][0], storage['names'][1]

        # Scan flops take the scan input while the scan enable is high
        if storage['kind'] == 'ff' and self.scan_in in inputs and self.scan_enable in inputs:
            next_state = Expression(storage['next_state'], names).parse()
            seen = set()
            for bit in (0, 1):
                for other in (0, 1):
                    values = {name: other for name in inputs}
                    values[self.scan_in] = bit
                    values[self.scan_enable] = 1
                    held = evaluate(next_state, values)
                    shown = evaluate(function, {state: held, inverse: 1 - held})
                    seen.add((bit, shown))
            if seen == {(0, 0), (1, 1)}:
                return ('scan_flop', self.scan_in, False)
            if seen == {(0, 1), (1, 0)}:
                return ('scan_flop', self.scan_in, True)
            return None

        # Latches pass their data input through (lockup latches)
        if storage['kind'] == 'latch':
            data_pins = [p for p in inputs if p in re.findall(r'\w+', storage['data_in'])]
            if len(data_pins) != 1:
                return None
            data = Expression(storage['data_in'], names).parse()
            seen = set()
            for bit in (0, 1):
                held = evaluate(data, {data_pins[0]: bit})
                seen.add((bit, evaluate(function, {state: held, inverse: 1 - held})))
            if seen == {(0, 0), (1, 1)}:
                return ('latch', data_pins[0], False)
            if seen == {(0, 1), (1, 0)}:
                return ('latch', data_pins[0], True)
        return None

    def kind(self, master):
        return self.kinds.get(master)

    def is_flop(self, master):
        cell = self.cells.get(master)
        return bool(cell and not cell['gate'] and any(s['kind'] == 'ff' for s in cell['storage']))

    def is_clock_gate(self, master):
        cell = self.cells.get(master)
        return bool(cell and cell['gate'])

    def clock_pin(self, master):
        """The pin that clocks a flip-flop."""
        storage = next(s for s in self.cells[master]['storage'] if s['kind'] == 'ff')
        return storage['clocked_on'].lstrip('!').strip()


def drivers_of(netlist, kinds):
    """Map each net to its driving instance and pin, or to an input port."""
    drivers = {}
    for port, direction in netlist.ports.items():
        if direction == 'input':
            drivers[port] = ('port', port)
    for name, (master, pins) in netlist.instances.items():
        outputs = kinds.outputs(master)
        for pin, net in pins.items():
            if pin.split('[')[0] in outputs:
                drivers[net] = (name, pin)
    return drivers


def trace_chains(netlist, kinds, count, scan_in='scan_in', scan_out='scan_out'):
    """Follow each chain back from its scan output to its scan input.

    Returns a list of chains, each a dict with the flops from input to
    output, the lockup latches, the inversion from input to output and any
    error found on the way.
    """
    drivers = drivers_of(netlist, kinds)
    chains = []
    for chain in range(count):
        result = {'index': chain, 'flops': [], 'latches': [], 'inverting': False, 'error': None}
        chains.append(result)
        port = f'{scan_out}[{chain}]'
        if port not in netlist.ports:
            result['error'] = f'no port {port}'
            continue

        # The port's net carries the port's name in a flat netlist
        net = port
        visited = set()
        while True:
            driver = drivers.get(net)
            if driver is None:
                result['error'] = f'net {net} has no driver'
                break
            if driver[0] == 'port':
                if driver[1] != f'{scan_in}[{chain}]':
                    result['error'] = f'reaches input port {driver[1]}'
                break
            name, pin = driver
            if name in visited:
                result['error'] = f'loops at {name}'
                break
            visited.add(name)
            master, pins = netlist.instances[name]
            kind = kinds.kind(master)
            if kind is None:
                result['error'] = f'passes through {master} {name}'
                break
            role, input_pin, inverting = kind
            result['inverting'] ^= inverting
            if role == 'scan_flop':
                result['flops'].append(name)
            elif role == 'latch':
                result['latches'].append(name)
            net = pins.get(input_pin)
            if net is None:
                result['error'] = f'{name} has no {input_pin} connection'
                break
        result['flops'].reverse()
        result['latches'].reverse()
    return chains


def flops(netlist, kinds):
    """Every flip-flop of the netlist, and those of them that are scan flops."""
    every = [name for name, (master, _) in netlist.instances.items() if kinds.is_flop(master)]
    scan = [name for name in every if (kinds.kind(netlist.instances[name][0]) or (None,))[0] == 'scan_flop']
    return every, scan


def spares(names, prefix):
    """The names that mark spare cells, placed for later metal-only changes."""
    return {name for name in names if name.startswith(prefix)}
