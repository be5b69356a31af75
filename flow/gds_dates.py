#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_dates.py  Clear the time stamps of a GDS stream in place
# ----------------------------------------------------------------------------

import argparse
import mmap
import struct
import sys

# BGNLIB and BGNSTR each carry two time stamps of six 16-bit fields. They are
# set to zero, as KLayout writes them with its time stamps turned off, so that
# two builds of one database give the same stream.
DATED_RECORDS = (0x0102, 0x0502)
DATE_BYTES = 24
END_LIBRARY = 0x0400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    args = parser.parse_args()

    cleared = 0
    with open(args.gds, 'r+b') as stream:
        data = mmap.mmap(stream.fileno(), 0)
        offset = 0
        while offset + 4 <= len(data):
            length, record = struct.unpack_from('>HH', data, offset)
            if length < 4:
                sys.exit(f'gds_dates: bad record length {length} at byte {offset}')
            if record in DATED_RECORDS:
                if length != 4 + DATE_BYTES:
                    sys.exit(f'gds_dates: dated record of {length} bytes at byte {offset}')
                data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)
                cleared += 1
            offset += length
            if record == END_LIBRARY:
                break
        else:
            sys.exit('gds_dates: no ENDLIB record')
        data.flush()
        data.close()
    if cleared == 0:
        sys.exit('gds_dates: no dated record found')
    print(f'gds_dates: time stamps of {cleared} records cleared in {args.gds}')


if __name__ == '__main__':
    main()
