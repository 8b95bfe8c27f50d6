#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import sys

from cell_models import write_models
from netlist import CellKinds, Netlist, flops, spares, trace_chains
from runner import simulate

HARNESS = 'tests/own/grebe_scan_tb.sv'
TOP = 'grebe_scan_tb'
MARGIN = 8


def log(message):
    print(f'scan_shift: {message}', flush=True)


def main():
    parser = argparse.ArgumentParser(description='Shift a known pattern through every scan chain of a netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--macro', action='append', default=[], help='macro with a model of its own')
    parser.add_argument('--macro-model', action='append', default=[], help='model of a macro')
    parser.add_argument('--simulate', default=os.environ.get('SIMULATE', ''))
    parser.add_argument('--build', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--spare-prefix', required=True, help='instance name prefix of spare cells')
    parser.add_argument('liberty', nargs='+', help='Liberty files of the kit cells')
    options = parser.parse_args()
    os.makedirs(options.build, exist_ok=True)
    if not options.simulate.strip():
        log('FAIL no simulator command is set (SIMULATE)')
        return 1
    if not options.spare_prefix:
        log('FAIL the spare prefix is empty')
        return 1
    for path in [options.netlist] + options.macro_model:
        if not os.path.isfile(path):
            log(f'FAIL {path} is missing')
            return 1

    # Model the kit cells from X
    models = os.path.join(options.build, 'cells.v')
    try:
        write_models(options.liberty, models, 'unknown', [options.netlist], options.macro)
    except (OSError, ValueError) as error:
        log(f'FAIL cell models: {error}')
        return 1

    # Trace the chains for their lengths and inversion
    log(f'tracing {options.chains} chains in {options.netlist}')
    netlist = Netlist(options.netlist)
    kinds = CellKinds(options.liberty, netlist.masters())
    chains = trace_chains(netlist, kinds, options.chains)
    broken = [c for c in chains if c['error'] or not c['flops']]
    for chain in broken:
        log(f'chain {chain["index"]}: {chain["error"] or "no flops"}')
    if broken:
        log(f'FAIL {len(broken)} chains could not be traced in {options.netlist}')
        return 1

    # Count the spare flops and name any that a chain passes through
    every, _ = flops(netlist, kinds)
    spare = spares(every, options.spare_prefix)
    on_chains = {flop for chain in chains for flop in chain['flops']}
    log(f'{len(every) - len(spare)} functional flops, {len(on_chains - spare)} of them on chains; '
        f'{len(spare)} spare flops (instances named {options.spare_prefix}*), {len(on_chains & spare)} on chains')
    for chain in chains:
        for flop in chain['flops']:
            if flop in spare:
                log(f'chain {chain["index"]}: spare flop {flop} is on the chain')

    # Shift long enough to fill the longest chain with the pattern and empty it again
    cycles = 2 * max(len(c['flops']) for c in chains) + MARGIN

    # Draw a pattern for each chain
    generator = random.Random(options.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    pattern_path = os.path.join(options.build, 'pattern.hex')
    with open(pattern_path, 'w') as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(len(chains)))
            handle.write(f'{word:0{(len(chains) + 3) // 4}x}\n')

    # Shift it through the netlist
    log(f'shifting {cycles} cycles with scan_en high')
    code, lines = simulate(options.simulate, TOP, [models] + options.macro_model + [options.netlist, HARNESS],
                           [f'+pattern={pattern_path}', f'+cycles={cycles}'],
                           os.path.join(options.build, 'simulation.log'),
                           echo=lambda line: line.startswith(('SCAN START', 'SCAN END', 'SCAN ERROR')))
    seen = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == 'SCAN' and words[1].isdigit():
            seen[int(words[1])] = words[2]
    if code != 0 or 'SCAN END' not in lines or sorted(seen) != list(range(cycles)) \
            or any(len(bits) != len(chains) for bits in seen.values()):
        log(f'FAIL the simulation ended with code {code} after {len(seen)} of {cycles} cycles '
            f'(see {os.path.join(options.build, "simulation.log")})')
        return 1

    # Compare each chain's output with its input, delayed by its length
    failures = []
    for chain in chains:
        index = chain['index']
        length = len(chain['flops'])
        invert = int(chain['inverting'])
        output = [seen[cycle][len(chains) - 1 - index] for cycle in range(cycles)]
        known = [cycle for cycle, bit in enumerate(output) if bit in '01']
        first_known = known[0] + 1 if known else None
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if output[cycle] != str(pattern[index][cycle - length + 1] ^ invert)]
        state = 'ok' if not wrong and first_known == length else 'WRONG'
        spare_here = len(spare.intersection(chain['flops']))
        note = f', {spare_here} of them spare' if spare_here else ''
        if chain['latches']:
            note += f', {len(chain["latches"])} lockup latch'
        log(f'chain {index:2d}: {length} flops{note}{", inverting" if invert else ""}, '
            f'first known bit after {first_known or "no"} shifts, {cycles - length + 1 - len(wrong)} of '
            f'{cycles - length + 1} bits right, {state}')
        if state != 'ok':
            failures.append(index)
    shifted = sum(len(c['flops']) for c in chains)
    figure = (f'{len(chains) - len(failures)} of {len(chains)} chains shift their {shifted} flops right, '
              f'{len(on_chains & spare)} of them spare ({options.spare_prefix}*), in {options.netlist}')
    if failures:
        log(f'FAIL {figure}: wrong chains {", ".join(map(str, failures))}')
        return 1
    log(f'PASS {figure}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
