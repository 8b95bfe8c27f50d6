#!/usr/bin/env python3
# Scan chain balance

import argparse
import os
import sys

from netlist import CellKinds, Netlist, flops, spares, trace_chains


def log(message):
    print(f'scan_balance: {message}', flush=True)


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist and compare their lengths.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--spread-pct', type=float, required=True, help='longest over shortest, at most')
    parser.add_argument('--spare-prefix', required=True, help='instance name prefix of spare cells')
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()

    for path in [options.netlist] + options.liberty:
        if not os.path.isfile(path):
            log(f'FAIL {path} is missing')
            return 1
    if not options.spare_prefix:
        log('FAIL the spare prefix is empty')
        return 1

    # Read the netlist and its cells
    log(f'reading {options.netlist}')
    netlist = Netlist(options.netlist)
    kinds = CellKinds(options.liberty, netlist.masters())
    every, scan = flops(netlist, kinds)
    log(f'{len(netlist.instances)} instances, {len(every)} flops, {len(scan)} of them scan flops')

    # Keep the spare flops apart by their instance names
    spare = spares(every, options.spare_prefix)
    functional = [name for name in every if name not in spare]
    log(f'{len(functional)} functional flops, {len(spare)} spare flops '
        f'(instances named {options.spare_prefix}*)')

    # Trace every chain
    chains = trace_chains(netlist, kinds, options.chains)
    failures = []
    on_chains = {}
    for chain in chains:
        for flop in chain['flops']:
            on_chains[flop] = on_chains.get(flop, 0) + 1
        spare_here = [flop for flop in chain['flops'] if flop in spare]
        note = f', {len(spare_here)} of them spare (first {spare_here[0]})' if spare_here else ''
        if chain['latches']:
            note += f', {len(chain["latches"])} lockup latch'
        log(f'chain {chain["index"]:2d}: {len(chain["flops"])} flops{note}'
            + (f', {chain["error"]}' if chain['error'] else ''))
        if chain['error']:
            failures.append(f'chain {chain["index"]} {chain["error"]}')

    # Every functional flop must be on exactly one chain. A spare flop on a
    # chain is only reported here, because the shift simulation fails a chain
    # that it breaks.
    missing = [name for name in functional if name not in on_chains]
    repeated = [name for name, times in on_chains.items() if times > 1]
    stitched = [name for name in spare if name in on_chains]
    if not functional:
        failures.append('no functional flops')
    if missing:
        failures.append(f'{len(missing)} functional flops on no chain (first {missing[0]})')
    if repeated:
        failures.append(f'{len(repeated)} flops on more than one chain')

    # Compare the lengths
    lengths = [len(chain['flops']) for chain in chains]
    shortest = min(lengths) if lengths else 0
    longest = max(lengths) if lengths else 0
    spread = 100.0 * (longest - shortest) / shortest if shortest else float('inf')
    if spread > options.spread_pct:
        failures.append(f'spread {spread:.1f}% over {options.spread_pct:g}%')
    if stitched:
        spare_note = f'{len(spare)} spare flops ({options.spare_prefix}*), {len(stitched)} of them on a chain'
    else:
        spare_note = f'{len(spare)} spare flops ({options.spare_prefix}*), on no chain'
    figure = (f'{len(chains)} chains of {shortest} to {longest} flops, spread {spread:.1f}% '
              f'(limit {options.spread_pct:g}%), {len(functional) - len(missing)} of {len(functional)} '
              f'functional flops on chains, {spare_note}, in {options.netlist}')
    if failures:
        log(f'FAIL {figure}: {"; ".join(failures)}')
        return 1
    log(f'PASS {figure}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
