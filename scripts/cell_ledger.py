#!/usr/bin/env python3
# Cells added by each layout stage

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'own'))
from netlist import Netlist  # noqa: E402

OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN', 'rd_out'}
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
CLOCK_NAMES = re.compile(r'^(clkbuf|clkload|clkinv|sram_clock|ring_clock_delay)')


def log(message):
    print(f'ledger: {message}', file=sys.stderr, flush=True)


def read_netlist(path):
    """Ports and instances of a flat netlist, with each pin's net."""
    netlist = Netlist(path)
    return netlist.ports, netlist.instances


def read_areas(paths):
    """Cell area of every cell in the Liberty files."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_power(path):
    """Total power of each instance, in watts, from a two-column table."""
    power = {}
    if path:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    power[fields[0]] = float(fields[1])
    return power


class Connectivity:

    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads[port].append(('port', port))
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin.split('[')[0] in OUTPUT_PINS or (master.startswith('fakeregfile') and pin.startswith('rd')):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def clock_root(self, name):
        """Clock port that reaches an instance's clock pin, through buffers and gates."""
        pins = self.instances[name][1]
        net = pins.get('CLK') or pins.get('clk') or pins.get('rclk')
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == 'port':
                return source[1]
            master, driver_pins = self.instances[source[0]]
            net = driver_pins.get('CLK') if master.startswith('ICG') else driver_pins.get('A')
        return None


# The west input registers, which the tree clocks ahead of the rest
WEST_GROUP = re.compile(r'^\\?u_front\.(g_e0\\?\[\d+\\?\]\.half|e0_tvalid|e0_last|stall_offered)')


def west_cone(graph, name, depth=4):
    """Whether a west input register drives this cell through a few gates."""
    frontier, seen = [name], set()
    for _ in range(depth):
        following = []
        for cell in frontier:
            if cell in seen or cell == 'port':
                continue
            seen.add(cell)
            if WEST_GROUP.match(cell):
                return True
            if cell != name and re.match(r'^(S?DFF|SDF|DLL|ICG|fakeregfile)', graph.master(cell)):
                continue
            for pin, net in graph.instances[cell][1].items():
                if pin.split('[')[0] in OUTPUT_PINS or pin in ('CLK', 'SE', 'SI'):
                    continue
                driver = graph.driver.get(net)
                if driver:
                    following.append(driver[0])
        frontier = following
    return False


def classify_hold(graph, hold, name):
    """Kind of path that a hold buffer mends, from its root driver and end pins."""
    net = graph.instances[name][1]['A']
    root = graph.driver.get(net)
    while root and root[0] != 'port' and re.match(r'^(BUF|INV|HB)', graph.master(root[0])):
        net = graph.instances[root[0]][1]['A']
        root = graph.driver.get(net)
    sinks = []
    frontier = [graph.instances[name][1]['Y']]
    while frontier:
        net = frontier.pop()
        for load, pin in graph.loads.get(net, []):
            if load in hold:
                frontier.append(graph.instances[load][1]['Y'])
            else:
                sinks.append((load, pin))
    if root is None:
        return 'undriven', None
    if root[0] == 'port':
        port = root[1].split('[')[0]
        if port.startswith('s_axis_'):
            return 'west inputs', root
        return f'input {port}', root
    source_name, source_pin = root
    source_master = graph.master(source_name)
    if source_master.startswith('fakeregfile'):
        return 'functional, from an SRAM', root
    source_clock = graph.clock_root(source_name)
    scan = [(load, pin) for load, pin in sinks if load != 'port' and pin == 'SI']
    functional = [(load, pin) for load, pin in sinks if (load, pin) not in scan]
    if scan and functional:
        return 'scan and functional together', root
    if west_cone(graph, source_name):
        return ('scan, out of the west group' if scan else 'functional, out of the west group'), root
    if scan:
        sink_clocks = {graph.clock_root(load) for load, _ in scan}
        if sink_clocks != {source_clock}:
            return 'scan, across the ring hop', root
        source_leaf = graph.instances[source_name][1].get('CLK')
        sink_leaves = {graph.instances[load][1].get('CLK') for load, _ in scan}
        if sink_leaves == {source_leaf}:
            return 'scan, within one clock leaf', root
        return 'scan, across clock leaves', root
    sink_clocks = {graph.clock_root(load) for load, _ in functional if load != 'port'}
    if source_clock and sink_clocks and sink_clocks != {source_clock}:
        return 'ring crossing', root
    if any(load != 'port' and graph.master(load).startswith('fakeregfile') for load, _ in functional):
        return 'functional, into an SRAM', root
    return 'functional, flop to flop', root


def category(name, master, stage, graph, scan_enable_cells):
    if PHYSICAL.match(master):
        return None
    if master.startswith('fakeregfile'):
        return 'SRAM macros'
    if name.startswith('hold'):
        return {'cts': 'hold repair after the tree', 'grt': 'hold repair at global route',
                'eco': 'hold repair in the ECO'}.get(stage, f'hold repair at {stage}')
    if CLOCK_NAMES.match(name):
        return 'clock tree'
    if name in scan_enable_cells:
        return 'scan enable tree'
    if name.startswith('scan_lockup'):
        return 'scan lockup latch'
    if master.startswith('TIE'):
        return 'tie cells'
    if stage == 'synth':
        return 'synthesis'
    if re.match(r'^(input|output)\d+$', name):
        return 'port buffers'
    return {'floorplan': 'repair at the floorplan', 'place': 'setup and design repair at placement',
            'cts': 'setup repair after the tree', 'grt': 'setup repair at global route',
            'route': 'repair at routing', 'eco': 'repair in the ECO'}.get(stage, f'repair at {stage}')


def scan_enable_tree(graph):
    """Buffers and inverters driven from scan_en, directly or through others of them."""
    cells = set()
    frontier = ['scan_en']
    while frontier:
        net = frontier.pop()
        for load, pin in graph.loads.get(net, []):
            if load == 'port' or pin != 'A' or load in cells:
                continue
            if re.match(r'^(BUF|INV|HB)', graph.master(load)):
                cells.add(load)
                frontier.append(graph.instances[load][1]['Y'])
    return cells


def main():
    parser = argparse.ArgumentParser(description='Cells that each layout stage added beyond synthesis')
    parser.add_argument('--stage', action='append', required=True, metavar='NAME=NETLIST',
                        help='stage netlists in flow order, the first being synthesis and the last the final block')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--power', help='instance and total power in watts, one pair a line')
    parser.add_argument('--holds', help='file for one line a hold buffer: name, stage, kind, root')
    options = parser.parse_args()

    stages = [entry.split('=', 1) for entry in options.stage]
    first_seen = {}
    synth_masters = {}
    for index, (stage, path) in enumerate(stages):
        log(f'reading {stage} from {path}')
        ports, instances = read_netlist(path)
        for name, (master, _) in instances.items():
            first_seen.setdefault(name, stage)
            if index == 0:
                synth_masters[name] = master
    areas = read_areas(options.liberty)
    power = read_power(options.power)
    graph = Connectivity(ports, instances)
    scan_enable_cells = scan_enable_tree(graph)
    log(f'final block has {len(instances)} instances, {len(scan_enable_cells)} in the scan enable tree')

    # Sum cells, area and power by the stage that added them
    rows = collections.OrderedDict()
    hold = {name for name in instances if name.startswith('hold')}
    missing_area = set()
    swapped = [0, 0.0, 0.0]
    for name, (master, _) in instances.items():
        kind = category(name, master, first_seen[name], graph, scan_enable_cells)
        if kind is None:
            continue
        if master not in areas:
            missing_area.add(master)
            continue
        row = rows.setdefault(kind, [0, 0.0, 0.0])
        row[0] += 1
        row[1] += areas[master]
        row[2] += power.get(name, 0.0)
        original = synth_masters.get(name)
        if original and original.startswith('DFFHQN') and master.startswith('SDFH'):
            plain = re.sub(r'^SDFH', 'DFFHQN', master)
            swapped[0] += 1
            swapped[1] += areas[master] - areas.get(plain, areas[master])
    if missing_area:
        log(f'no area for {sorted(missing_area)}')
        return 1

    order = ['synthesis', 'tie cells', 'port buffers', 'repair at the floorplan', 'setup and design repair at placement',
             'scan enable tree', 'scan lockup latch', 'clock tree', 'setup repair after the tree',
             'hold repair after the tree', 'setup repair at global route', 'hold repair at global route',
             'repair at routing', 'repair in the ECO', 'hold repair in the ECO']
    total = [0, 0.0, 0.0]
    print(f'{"Cells added by":42s} {"cells":>7s} {"area um2":>10s} {"power mW":>9s}')
    for kind in order + sorted(set(rows) - set(order) - {'SRAM macros'}):
        if kind in rows:
            count, area, watts = rows[kind]
            print(f'{kind:42s} {count:7d} {area:10.1f} {watts * 1e3:9.3f}')
            for index, value in enumerate(rows[kind]):
                total[index] += value
    print(f'{"all standard cells":42s} {total[0]:7d} {total[1]:10.1f} {total[2] * 1e3:9.3f}')
    print(f'{"scan swap (flops made scan flops)":42s} {swapped[0]:7d} {swapped[1]:10.1f} {"":>9s}')
    count, area, watts = rows.get('SRAM macros', [0, 0.0, 0.0])
    print(f'{"SRAM macros, apart":42s} {count:7d} {area:10.1f} {watts * 1e3:9.3f}')

    # Sort the hold buffers by the path that they mend
    kinds = collections.Counter()
    by_stage = collections.defaultdict(collections.Counter)
    lines = []
    for name in sorted(hold):
        kind, root = classify_hold(graph, hold, name)
        stage = first_seen[name]
        kinds[kind] += 1
        by_stage[kind][stage] += 1
        lines.append(f'{name}\t{stage}\t{kind}\t{root[0] if root else ""}')
    if options.holds:
        with open(options.holds, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    print()
    print(f'{"Hold buffers by path":34s} {"tree":>6s} {"grt":>6s} {"eco":>6s} {"all":>6s} {"area um2":>9s} {"power mW":>9s}')
    hold_area = collections.Counter()
    hold_power = collections.Counter()
    for line in lines:
        name, stage, kind, _ = line.split('\t')
        hold_area[kind] += areas[instances[name][0]]
        hold_power[kind] += power.get(name, 0.0)
    for kind, count in kinds.most_common():
        stages_of = by_stage[kind]
        print(f'{kind:34s} {stages_of["cts"]:6d} {stages_of["grt"]:6d} {stages_of["eco"]:6d} {count:6d} '
              f'{hold_area[kind]:9.1f} {hold_power[kind] * 1e3:9.3f}')
    print(f'{"all hold buffers":34s} {sum(s["cts"] for s in by_stage.values()):6d} '
          f'{sum(s["grt"] for s in by_stage.values()):6d} {sum(s["eco"] for s in by_stage.values()):6d} '
          f'{len(hold):6d} {sum(hold_area.values()):9.1f} {sum(hold_power.values()) * 1e3:9.3f}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
