#!/usr/bin/env python3
# Flops behind clock gates

import argparse
import os
import sys

from netlist import CellKinds, Netlist, drivers_of, spares


def log(message):
    print(f'clock_gating: {message}', flush=True)


def clock_source(net, netlist, kinds, drivers, sources):
    """Follow a clock net back through buffers and inverters to a clock gate,
    a port or another cell, and remember the answer for every net on the way."""
    path = []
    answer = None
    while answer is None:
        if net in sources:
            answer = sources[net]
            break
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            answer = f'undriven net {net}'
        elif driver[0] == 'port':
            answer = f'port {driver[1]}'
        else:
            master, pins = netlist.instances[driver[0]]
            kind = kinds.kind(master)
            if kinds.is_clock_gate(master):
                answer = 'gate'
            elif kind and kind[0] in ('buffer', 'inverter'):
                net = pins.get(kind[1])
                if net is None:
                    answer = f'unconnected {master}'
            else:
                answer = f'cell {master}'
    for name in path:
        sources[name] = answer
    return answer


def main():
    parser = argparse.ArgumentParser(description='Count the flip-flops whose clock comes through a clock gate.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--minimum-pct', type=float, required=True)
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
    drivers = drivers_of(netlist, kinds)
    spare = spares(netlist.instances, options.spare_prefix)

    # Sort every flip-flop by what drives its clock pin. Spare flops are
    # recognised by name, so a functional flop with a tied clock still counts
    # as ungated. A spare flop that a metal fix has put on a clock is in use
    # and counts with the functional flops.
    sources = {}
    flops = 0
    gated = 0
    ungated = {}
    spare_sources = {}
    in_use = 0
    for name, (master, pins) in netlist.instances.items():
        if not kinds.is_flop(master):
            continue
        net = pins.get(kinds.clock_pin(master))
        source = clock_source(net, netlist, kinds, drivers, sources) if net else 'no clock connection'
        if name in spare and source != 'gate' and not source.startswith('port '):
            spare_sources[source] = spare_sources.get(source, 0) + 1
            continue
        if name in spare:
            in_use += 1
        flops += 1
        if source == 'gate':
            gated += 1
        else:
            ungated[source] = ungated.get(source, 0) + 1
    for source, count in sorted(ungated.items()):
        log(f'{count} flops clocked from {source} without a gate')
    for source, count in sorted(spare_sources.items()):
        log(f'{count} spare flops clocked from {"a clock gate" if source == "gate" else source}, '
            f'left out of the share')
    spare_count = sum(spare_sources.values())
    if in_use:
        log(f'{in_use} spare flops on a clock are in use and counted as functional flops')

    # Judge the share of the functional flops
    if flops == 0:
        log(f'FAIL no functional flip-flops found in {options.netlist}')
        return 1
    share = 100.0 * gated / flops
    figure = (f'{gated} of {flops} functional flops ({share:.1f}%, at least {options.minimum_pct:g}%) behind '
              f'clock gates, {spare_count} spare flops ({options.spare_prefix}*) left out, in {options.netlist}')
    if share < options.minimum_pct:
        log(f'FAIL {figure}')
        return 1
    log(f'PASS {figure}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
