#!/usr/bin/env python3
"""Copy a hand-off view of the block with its top renamed and every other byte kept."""

import argparse
import re
import struct
import sys

STRNAME, SNAME = 0x0606, 0x1206


def gds_string(name):
    text = name.encode('latin-1')
    return text + b'\0' * (len(text) % 2)


def gds_records(data, source):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'view_rename: {source} ends inside a record header')
        length, record = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f'view_rename: record of length {length} at byte {position} of {source}')
        yield position, length, record
        position += length


def rename_gds(data, source, old, new):
    # Find the top cell's header, and check that nothing places it or holds the new name
    headers = []
    for position, length, record in gds_records(data, source):
        if record not in (STRNAME, SNAME):
            continue
        name = data[position + 4:position + length].rstrip(b'\0').decode('ascii', 'replace')
        if record == SNAME and name == old:
            sys.exit(f'view_rename: {source} places cell {old} inside another, so it is not the top')
        if name == new and new != old:
            sys.exit(f'view_rename: {source} already has a cell {new}')
        if record == STRNAME and name == old:
            headers.append((position, length))
    if len(headers) != 1:
        sys.exit(f'view_rename: {source} has {len(headers)} cells named {old}, not one')

    # Replace the name record alone, since no GDS record points at a byte offset
    position, length = headers[0]
    body = gds_string(new)
    record = struct.pack('>HH', 4 + len(body), STRNAME) + body
    return data[:position] + record + data[position + length:]


# The line that names the top in each text view, with the name as its group
TEXT_KINDS = {
    'verilog': r'^module\s+({name})\s*\(',
    'spef': r'^\*DESIGN\s+"({name})"\s*$',
}


def rename_text(data, source, kind, old, new):
    text = data.decode('latin-1')
    pattern = TEXT_KINDS[kind]
    found = list(re.finditer(pattern.format(name=re.escape(old)), text, re.M))
    if len(found) != 1:
        sys.exit(f'view_rename: {source} has {len(found)} {kind} top lines for {old}, not one')
    if new != old and re.search(pattern.format(name=re.escape(new)), text, re.M):
        sys.exit(f'view_rename: {source} already names {new}')
    start, end = found[0].span(1)
    return (text[:start] + new + text[end:]).encode('latin-1')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('kind', choices=['gds'] + sorted(TEXT_KINDS))
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--old', required=True, help="the layout's top name")
    parser.add_argument('--new', required=True, help='the name that the view ships under')
    options = parser.parse_args()

    with open(options.source, 'rb') as handle:
        data = handle.read()
    if options.kind == 'gds':
        result = rename_gds(data, options.source, options.old, options.new)
    else:
        result = rename_text(data, options.source, options.kind, options.old, options.new)
    with open(options.target, 'wb') as handle:
        handle.write(result)
    print(f'view_rename: {options.target}, {options.kind} top {options.old} written as {options.new}')


if __name__ == '__main__':
    main()
