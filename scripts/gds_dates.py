#!/usr/bin/env python3
# GDS time stamps

import argparse
import struct
import sys

BGNLIB, BGNSTR = 0x0102, 0x0502

# 1970-01-01 00:00:00, for the modification and the access time
EPOCH = struct.pack('>12h', 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description='Copy a GDS file with every library and cell date set to 1970-01-01.')
    parser.add_argument('source')
    parser.add_argument('target')
    options = parser.parse_args()

    # Set each date so that a rebuild of the same layout gives the same bytes
    data = bytearray(open(options.source, 'rb').read())
    position = 0
    stamped = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'gds_dates: {options.source} ends inside a record header')
        length, record = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            sys.exit(f'gds_dates: record of length {length} at byte {position}')
        if record in (BGNLIB, BGNSTR):
            if length != 4 + len(EPOCH):
                sys.exit(f'gds_dates: date record of length {length} at byte {position}')
            data[position + 4:position + length] = EPOCH
            stamped += 1
        position += length
    if stamped == 0:
        sys.exit(f'gds_dates: {options.source} has no library or cell header')
    with open(options.target, 'wb') as handle:
        handle.write(data)
    print(f'gds_dates: {stamped} dates set in {options.target}')


if __name__ == '__main__':
    main()
