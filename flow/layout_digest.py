#!/usr/bin/env python3
"""Checksums of a routed layout: the DEF as written, and the GDS with the
dates of its library and cell records set to zero, since the stream writes
the time of day into them.

usage: layout_digest.py DEF GDS            prints both checksums
       layout_digest.py DEF GDS --expect FILE   fails unless they equal FILE's
"""
import hashlib
import os
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)
NAMES = ('def', 'gds')


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f'FAIL {path}: record header cut at byte {position}')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f'FAIL {path}: bad record length {length} at byte {position}')
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise SystemExit(f'FAIL {path}: no end of library')
    return digest.hexdigest()


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in NAMES or fields[0] in expected:
                raise SystemExit(f'FAIL {path}:{number}: unparsed line: {line.rstrip()}')
            expected[fields[0]] = fields[1]
    return expected


def main():
    if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[3] != '--expect'):
        raise SystemExit(__doc__)
    for path in sys.argv[1:3] + sys.argv[4:]:
        if not os.path.isfile(path):
            raise SystemExit(f'FAIL {path}: no such file')
    figures = {'def': def_digest(sys.argv[1]), 'gds': gds_digest(sys.argv[2])}
    if len(sys.argv) == 3:
        for name, value in figures.items():
            print(name, value)
        return 0
    expected = read_expected(sys.argv[4])
    status = 0
    for name in NAMES:
        if name not in expected:
            print(f'FAIL {name}: {sys.argv[4]} gives no checksum')
            status = 1
        elif expected[name] != figures[name]:
            print(f'FAIL {name}: {figures[name]} differs from {expected[name]}')
            status = 1
        else:
            print(f'PASS {name}: {figures[name]}')
    return status


if __name__ == '__main__':
    sys.exit(main())
