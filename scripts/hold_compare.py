#!/usr/bin/env python3
# Hold slacks of one layout under two parasitic readings

import argparse
import re
import sys

LINE = re.compile(r'^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)')


def read_table(path):
    """Worst hold slack of each endpoint, in ps."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                endpoint = match.group(1)
                slack = float(match.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description='Endpoints whose hold slack one reading overstates')
    parser.add_argument('--reference', required=True, help='table of the reading that sign-off trusts')
    parser.add_argument('--reading', action='append', required=True, metavar='NAME=TABLE')
    parser.add_argument('--near', type=float, default=30.0, help='judge endpoints under this reference slack, in ps')
    options = parser.parse_args()

    reference = read_table(options.reference)
    if not reference:
        print(f'hold compare: no endpoint in {options.reference}')
        return 1
    print(f'hold compare: {len(reference)} endpoints in the reference, worst {min(reference.values()):.2f} ps')
    for entry in options.reading:
        name, path = entry.split('=', 1)
        reading = read_table(path)
        common = [endpoint for endpoint in reference if endpoint in reading and reference[endpoint] < options.near]
        if not common:
            print(f'hold compare: {name} shares no endpoint under {options.near} ps with the reference')
            return 1
        excess = sorted((reading[endpoint] - reference[endpoint], endpoint) for endpoint in common)
        values = [value for value, _ in excess]
        percentile = values[min(len(values) - 1, int(0.99 * len(values)))]
        print(f'hold compare: {name}: {len(common)} endpoints under {options.near} ps, worst {min(reading.values()):.2f} ps; '
              f'overstates the reference by at most {values[-1]:.2f} ps (99th percentile {percentile:.2f}), '
              f'understates by at most {-values[0]:.2f} ps, at {excess[-1][1]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
