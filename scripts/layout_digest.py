#!/usr/bin/env python3
"""Digests of layouts without their dates"""

import hashlib
import re
import struct
import sys

BGNLIB, BGNSTR, SREF, XY, ENDEL, SNAME = 0x01, 0x05, 0x0A, 0x10, 0x11, 0x12


class DigestError(Exception):
    pass


def gds_records(data, path):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise DigestError(f'{path}: truncated record at byte {position}')
        length, kind = struct.unpack('>HB', data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise DigestError(f'{path}: bad record length {length} at byte {position}')
        yield position, length, kind
        position += length


# Hash a GDS with the dates of BGNLIB and BGNSTR read as zeros
def gds_digest(path):
    digest = hashlib.sha256()
    data = read(path)
    dates = 0
    records = 0
    for position, length, kind in gds_records(data, path):
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
            dates += 1
        digest.update(record)
        records += 1
    if records == 0 or dates == 0:
        raise DigestError(f'{path}: no GDS library found')
    return digest.hexdigest(), f'{records} records, {dates} with dates'


# Hash a DEF without its comment lines, where writers put a date
def def_digest(path):
    digest = hashlib.sha256()
    text = read(path).decode()
    lines = text.split('\n')
    kept = [line for line in lines if not line.lstrip().startswith('#')]
    if not any(line.startswith('DESIGN ') for line in kept):
        raise DigestError(f'{path}: no DESIGN line, not a DEF')
    for line in kept:
        digest.update(line.encode() + b'\n')
    return digest.hexdigest(), f'{len(kept)} lines, {len(lines) - len(kept)} comment lines left out'


def read(path):
    try:
        with open(path, 'rb') as stream:
            return stream.read()
    except OSError as error:
        raise DigestError(f'cannot read {path}: {error}')


def digest_of(path):
    if path.endswith('.def'):
        return def_digest(path)
    if path.endswith('.gds'):
        return gds_digest(path)
    raise DigestError(f'{path}: neither a .def nor a .gds file')


def named(items):
    pairs = []
    for item in items:
        if '=' not in item:
            raise DigestError(f'{item}: expected NAME=PATH')
        name, path = item.split('=', 1)
        pairs.append((name, path))
    if not pairs:
        raise DigestError('no file named')
    return pairs


def take(args):
    out, source, items = args[1], args[3], args[4:]
    if args[0] != '--out' or args[2] != '--source':
        raise DigestError('usage: take --out FILE --source TEXT NAME=PATH ...')
    lines = ['# Layout digests, written by scripts/layout_digest.py take; do not edit',
             f'# Source: {source}',
             '# name sha256 file (as built there), what was hashed']
    for name, path in named(items):
        digest, what = digest_of(path)
        lines.append(f'{name} {digest} {path}, {what}')
    with open(out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0


def check(args):
    if args[0] != '--digests':
        raise DigestError('usage: check --digests FILE NAME=PATH ...')
    expected = {}
    for number, line in enumerate(read(args[1]).decode().split('\n'), 1):
        if not line or line.startswith('#'):
            continue
        match = re.match(r'^(\S+) ([0-9a-f]{64}) ', line)
        if not match:
            raise DigestError(f'{args[1]}:{number}: unparsed line: {line}')
        expected[match.group(1)] = match.group(2)
    failed = 0
    for name, path in named(args[2:]):
        if name not in expected:
            raise DigestError(f'{args[1]} holds no digest for {name}')
        digest, what = digest_of(path)
        if digest == expected[name]:
            print(f'layout digest: {name} {path} unchanged ({what})')
        else:
            failed += 1
            print(f'layout digest: FAIL {name} {path} differs: {digest} here, {expected[name]} in {args[1]}')
    print(f'layout digest: {"FAIL" if failed else "PASS"}, {failed} of {len(args) - 2} files differ')
    return 1 if failed else 0


# Move one placed cell one site to the east, for the check's bad input
def move_def(source, target):
    lines = read(source).decode().split('\n')
    in_components = False
    for index, line in enumerate(lines):
        if line.startswith('COMPONENTS '):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.search(r'\+ PLACED \( (-?\d+) (-?\d+) \)', line)
            if match:
                moved = f'+ PLACED ( {int(match.group(1)) + 460} {match.group(2)} )'
                lines[index] = line[:match.start()] + moved + line[match.end():]
                with open(target, 'w') as stream:
                    stream.write('\n'.join(lines))
                print(f'moved: {line.strip()} -> {lines[index].strip()}')
                return 0
    raise DigestError(f'{source}: no placed component found')


# Move one logic cell's reference 460 database units to the east, for the check's bad input
def move_gds(source, target):
    data = bytearray(read(source))
    in_reference = False
    name = ''
    for position, length, kind in gds_records(bytes(data), source):
        if kind == SREF:
            in_reference = True
            name = ''
        elif kind == ENDEL:
            in_reference = False
        elif kind == SNAME and in_reference:
            name = bytes(data[position + 4:position + length]).rstrip(b'\0').decode()
        elif kind == XY and in_reference and name.startswith('sky130_fd_sc_hd__') \
                and not any(word in name for word in ('fill', 'tap', 'decap')):
            x, y = struct.unpack('>ii', data[position + 4:position + 12])
            data[position + 4:position + 8] = struct.pack('>i', x + 460)
            with open(target, 'wb') as stream:
                stream.write(data)
            print(f'moved: a reference of {name} from ({x}, {y}) to ({x + 460}, {y}) in database units')
            return 0
    raise DigestError(f'{source}: no logic cell reference found')


def main():
    args = sys.argv[1:]
    commands = {'take': take, 'check': check}
    try:
        if args and args[0] in commands and len(args) >= 3:
            return commands[args[0]](args[1:])
        if len(args) == 3 and args[0] == 'move-def':
            return move_def(args[1], args[2])
        if len(args) == 3 and args[0] == 'move-gds':
            return move_gds(args[1], args[2])
        print('usage: layout_digest.py take --out FILE --source TEXT NAME=PATH ... | check --digests FILE NAME=PATH ... '
              '| move-def IN OUT | move-gds IN OUT')
        return 2
    except (DigestError, IndexError, UnicodeDecodeError) as error:
        print(f'layout digest: ERROR, {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
