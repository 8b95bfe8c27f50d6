#!/usr/bin/env python3
# Hand-mapped patch onto spare cells

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_patch  # noqa: E402
from cell_models import Expression  # noqa: E402
from eco_patch import Design, MASK, SPARE_PREFIX, SPARE_FLOP, random_value, register_key  # noqa: E402

BIASES = ('even', 'low', 'high', 'lower', 'higher', 'even', 'low', 'high', 'lower', 'higher')


def log(message):
    print(f'eco_hand: {message}', flush=True)


def fail(message):
    log(f'FAIL {message}')
    sys.exit(1)


def read_patch(path):
    """Registers, gates and re-driven inputs of a patch file."""
    registers, gates, drives, anchors = [], [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            kind = fields[0]
            if kind == 'register' and len(fields) == 5:
                registers.append(dict(zip(('name', 'spare', 'clock', 'follower'), fields[1:])))
            elif kind == 'gate' and len(fields) >= 3:
                pins = {}
                for item in fields[2:]:
                    if '=' not in item:
                        fail(f'{path}:{number}: {item} is no PIN=NET')
                    pin, net = item.split('=', 1)
                    pins[pin] = net
                gates.append({'spare': fields[1], 'pins': pins})
            elif kind == 'drive' and len(fields) == 3:
                drives.append({'register': fields[1], 'net': fields[2]})
            elif kind == 'anchor' and len(fields) == 4:
                anchors.append(dict(zip(('net', 'instance', 'pin'), fields[1:])))
            else:
                fail(f'{path}:{number}: cannot read "{line}"')
    if not drives:
        fail(f'{path} re-drives no input')
    return registers, gates, drives, anchors


def instance_of(design, key):
    """A register's instance by its name without the mapped cell's suffix."""
    found = [name for name in design.netlist.instances if register_key(name) == key]
    if len(found) != 1:
        fail(f'{len(found)} instances of register {key} in the {design.label} netlist')
    return found[0]


def enable(design, name):
    """Value of every clock-gate enable between a register and its clock port."""
    root, gates = design.clock_enable(name)
    if root is None:
        fail(f'clock of {name} in the {design.label} netlist is not traced to a port')
    value = MASK
    for gate in gates:
        value &= design.value(design.instance(gate)[1]['ENA'])
    return value


def next_state(design, master, data):
    """Next state of a flop's storage with scan off, for data on D."""
    cell = design.cells.cells[master]
    storage = cell['storage'][0]
    names = set(cell['pins']) | set(storage['names'])
    expression = Expression(storage['next_state'], names).parse()
    inputs = {name: 0 for name in names}
    inputs['D'] = data
    return design.evaluate(expression, inputs)


def flop_output(design, master, pin, state):
    """A flop's output for a random state of its storage."""
    model = design.cells.model(master)
    names = model['state']
    return design.evaluate(model['outputs'][pin], {names[0]: state, names[1]: MASK ^ state})


def main():
    parser = argparse.ArgumentParser(description='Check a hand-mapped patch on spare cells and write its edits.')
    parser.add_argument('--patch', required=True, help='the patch: registers, spare gates and re-driven inputs')
    parser.add_argument('--base', required=True, help='netlist of the routed base')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='folder for the edits')
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    registers, gates, drives, anchors = read_patch(options.patch)

    # Read both netlists and the cells they use
    masters = set()
    for path in (options.base, options.new):
        with open(path) as handle:
            masters.update(re.findall(r'^\s*([A-Za-z]\w*_ASAP7_75t_[A-Z]+|fake\w+)\s', handle.read(), re.M))
    base = Design(options.base, eco_patch.Cells(options.liberty, masters), options.seed, 'base')
    cells = base.cells
    new = Design(options.new, cells, options.seed, 'new')
    log(f'base {len(base.netlist.instances)} cells, new {len(new.netlist.instances)} cells')

    # Every spare exists, is free and is used once
    used = set()
    for spare in [r['spare'] for r in registers] + [g['spare'] for g in gates]:
        if not spare.startswith(SPARE_PREFIX) or spare not in base.netlist.instances:
            fail(f'{spare} is no spare cell of the base')
        if spare in used:
            fail(f'{spare} is used twice')
        used.add(spare)
        master, pins = base.instance(spare)
        for pin, net in pins.items():
            if pin in cells.model(master)['outputs'] and net in base.loads:
                fail(f'{spare}/{pin} drives {net} already')
    for register in registers:
        if base.instance(register['spare'])[0] != SPARE_FLOP:
            fail(f'{register["spare"]} is no spare flop')

    # Nets of the patch: new registers' outputs and the gates' outputs
    output_net = {r['name']: 'eco_' + re.sub(r'\W', '_', r['name']) + '_n' for r in registers}
    patch_nets = set(output_net.values())
    for gate in gates:
        master = base.instance(gate['spare'])[0]
        model = cells.model(master)
        if set(gate['pins']) != set(model['inputs']) | set(model['outputs']):
            fail(f'{gate["spare"]} ({master}) has pins {sorted(set(model["inputs"]) | set(model["outputs"]))}, '
                 f'the patch gives {sorted(gate["pins"])}')
        for pin in model['outputs']:
            net = gate['pins'][pin]
            if net in base.driver or net in patch_nets:
                fail(f'{net} has a driver already')
            patch_nets.add(net)
    for gate in gates:
        for pin, net in gate['pins'].items():
            if net not in patch_nets and net not in base.driver:
                fail(f'{gate["spare"]}/{pin}: no net {net} in the base or the patch')

    # The patched inputs against the new netlist, on random words even and
    # biased, where the clock gates of the new netlist are open
    new_registers = {r['name'] for r in registers}
    checked = 0
    for index, bias in enumerate(BIASES):
        seed = options.seed + 1000 * index
        old = base.reseeded(seed, bias)
        changed = new.reseeded(seed, bias)
        values = {}
        for register in registers:
            values[output_net[register['name']]] = flop_output(old, SPARE_FLOP, 'QN',
                                                               random_value('reg:' + register['name'], seed, bias))

        def value(net):
            return values[net] if net in values else old.value(net)

        for gate in gates:
            master = base.instance(gate['spare'])[0]
            model = cells.model(master)
            inputs = {pin: value(gate['pins'][pin]) for pin in model['inputs']}
            for pin, function in model['outputs'].items():
                values[gate['pins'][pin]] = old.evaluate(function, inputs)
        for drive in drives:
            name = instance_of(changed, drive['register'])
            care = enable(changed, name)
            expected = next_state(changed, changed.instance(name)[0], changed.value(changed.instance(name)[1]['D']))
            if drive['register'] in new_registers:
                master = SPARE_FLOP
            else:
                master = old.instance(instance_of(old, drive['register']))[0]
            miss = (expected ^ next_state(old, master, value(drive['net']))) & care
            if miss:
                fail(f'{drive["register"]}/D differs from the new netlist on {bin(miss).count("1")} of '
                     f'{bin(care).count("1")} words with its clock open ({bias} words, seed {seed})')
            checked += 1
    log(f'{len(drives)} patched inputs equal the new netlist on {len(BIASES)} sets of {eco_patch.WIDTH} words')

    # Every other register of the new netlist keeps the base's next state
    driven = {d['register'] for d in drives}
    base_registers = base.registers()
    others = 0
    for key, name in sorted(new.registers().items()):
        if key in driven or key in new_registers:
            continue
        if key not in base_registers:
            fail(f'register {key} of the new netlist is not in the base nor in the patch')
        base_name = base_registers[key]
        state = random_value('reg:' + key, options.seed)
        data_new = next_state(new, new.instance(name)[0], new.value(new.instance(name)[1]['D']))
        data_base = next_state(base, base.instance(base_name)[0], base.value(base.instance(base_name)[1]['D']))
        after_new = data_new & enable(new, name) | state & ~enable(new, name)
        after_base = data_base & enable(base, base_name) | state & ~enable(base, base_name)
        if (after_new ^ after_base) & MASK:
            fail(f'{key} changes its next state, and the patch does not re-drive it')
        others += 1
    log(f'{others} other registers keep their next state')

    # Edits: the new registers on spare flops with their clock and scan
    # neighbours, the gates' connections, and the re-driven inputs
    edits = []
    touched = set()
    for register in registers:
        spare, follower = register['spare'], register['follower']
        follower_pins = base.instance(follower)[1]
        if follower_pins.get('CLK') != register['clock']:
            fail(f'{follower} is not clocked from {register["clock"]}')
        net = output_net[register['name']]
        edits += [('net', net), ('connect', spare, 'QN', net), ('connect', spare, 'CLK', register['clock']),
                  ('connect', spare, 'SI', follower_pins['SI']), ('connect', spare, 'SE', follower_pins['SE']),
                  ('connect', follower, 'SI', net)]
        touched.update([net, register['clock'], follower_pins['SI'], follower_pins['SE']])
    created = set(output_net.values())
    for gate in gates:
        for pin, net in gate['pins'].items():
            if net in patch_nets and net not in created:
                edits.append(('net', net))
                created.add(net)
            edits.append(('connect', gate['spare'], pin, net))
            touched.add(net)
    for drive in drives:
        if drive['register'] in new_registers:
            instance = next(r['spare'] for r in registers if r['name'] == drive['register'])
        else:
            instance = instance_of(base, drive['register'])
            touched.add(base.instance(instance)[1]['D'])
        edits.append(('connect', instance, 'D', drive['net']))
        touched.add(drive['net'])
    for spare in used:
        for pin, net in base.instance(spare)[1].items():
            if net.startswith(SPARE_PREFIX):
                touched.add(net)

    # Pins of tapped nets that the route must start from
    for anchor in anchors:
        if anchor['net'] not in touched:
            fail(f'anchor of {anchor["net"]}, which the patch does not tap')
        if base.instance(anchor['instance'])[1].get(anchor['pin']) != anchor['net']:
            fail(f'{anchor["instance"]}/{anchor["pin"]} is not on {anchor["net"]}')
        edits.append(('anchor', anchor['net'], anchor['instance'], anchor['pin']))

    with open(os.path.join(options.out, 'edits.tsv'), 'w') as handle:
        for edit in edits:
            handle.write('\t'.join(edit) + '\n')
    kinds = {}
    for spare in sorted(used):
        kinds[base.instance(spare)[0]] = kinds.get(base.instance(spare)[0], 0) + 1
    report = {'spares': kinds, 'used': sorted(used), 'new_nets': sorted(created), 'touched_nets': sorted(touched),
              'changed_inputs': [d['register'] + '/D' for d in drives]}
    with open(os.path.join(options.out, 'patch.json'), 'w') as handle:
        json.dump(report, handle, indent=1)
    log(f'{len(edits)} edits, {len(used)} spares ({", ".join(f"{m} {c}" for m, c in kinds.items())}), '
        f'{len(touched)} nets touched')


if __name__ == '__main__':
    main()
