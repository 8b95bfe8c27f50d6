#!/usr/bin/env python3
# Slack of a fix's taps and inputs, base against ECO layout

import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or fields[0] not in ('net', 'end', 'sink', 'clock_early', 'clock_late'):
                sys.exit(f'eco_taps_table: {path}:{number}: cannot read {line.strip()!r}')
            rows[(fields[0], fields[1])] = fields[2]
    if not rows:
        sys.exit(f'eco_taps_table: {path} is empty')
    return rows


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit('usage: eco_taps_table.py LABEL TABLE [LABEL TABLE ...]')
    labels = sys.argv[1::2]
    tables = [read(path) for path in sys.argv[2::2]]
    keys = list(tables[-1])
    print('\t'.join(['kind', 'name'] + labels))
    for key in keys:
        print('\t'.join(list(key) + [table.get(key, '-') for table in tables]))


if __name__ == '__main__':
    main()
