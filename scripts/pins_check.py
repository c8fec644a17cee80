#!/usr/bin/env python3
"""Outline and pins of a block abstract against a committed table"""

import argparse
import hashlib
import sys
from decimal import Decimal, InvalidOperation

# Pin and header statements that carry no footprint, recognized so that any other line fails
PIN_IGNORED = ('ANTENNA', 'TAPERRULE', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'MUSTJOIN')
HEADER_KEYWORDS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'UNITS', 'DATABASE', 'END UNITS')


class CheckError(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise CheckError(f'{where}: {text} is not a number')
    if not value.is_finite():
        raise CheckError(f'{where}: {text} is not a finite number')
    text = format(value.normalize(), 'f')
    return '0' if text == '-0' else text


def read_text(path):
    try:
        with open(path, 'rb') as stream:
            data = stream.read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error.strerror}')
    try:
        return data, data.decode()
    except UnicodeDecodeError:
        raise CheckError(f'{path}: not a text file')


def statement(line, path, number_of_line):
    words = line.split()
    if not words or words[-1] != ';':
        raise CheckError(f'{path}:{number_of_line}: unparsed line: {line.strip()}')
    return words[:-1]


# Read the one macro of a LEF into rows
# Each row is a tuple of words. Pins give one row each for direction and use and one row for
# every rectangle of every port; ports are numbered after sorting, so their order in the file
# does not matter, but a rectangle moved to another port does.
def lef_rows(path):
    data, text = read_text(path)
    lines = text.split('\n')
    state = 'header'
    macro = None
    outline = {}
    pins = {}
    pin = port = layer = None
    for index, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith('#'):
            continue
        words = line.split()
        where = f'{path}:{index}'
        if state == 'header':
            if words[0] == 'MACRO' and len(words) == 2:
                if macro is not None:
                    raise CheckError(f'{where}: a second macro {words[1]}, expected one')
                macro = words[1]
                state = 'macro'
            elif line == 'END LIBRARY':
                state = 'end'
            elif any(line.startswith(keyword) for keyword in HEADER_KEYWORDS):
                continue
            else:
                raise CheckError(f'{where}: unparsed line: {line}')
        elif state == 'macro':
            if words[0] == 'PIN' and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise CheckError(f'{where}: pin {pin} is given twice')
                pins[pin] = {'ports': []}
                state = 'pin'
            elif words[0] == 'OBS' and len(words) == 1:
                state = 'obs'
            elif words == ['END', macro]:
                state = 'header'
            elif words[0] == 'FOREIGN':
                fields = statement(line, path, index)
                if len(fields) not in (2, 4, 5):
                    raise CheckError(f'{where}: unparsed line: {line}')
                outline['foreign'] = [fields[1]] + [number(value, where) for value in fields[2:4]] + fields[4:]
            elif words[0] == 'ORIGIN':
                fields = statement(line, path, index)
                if len(fields) != 3:
                    raise CheckError(f'{where}: unparsed line: {line}')
                outline['origin'] = [number(value, where) for value in fields[1:]]
            elif words[0] == 'SIZE':
                fields = statement(line, path, index)
                if len(fields) != 4 or fields[2] != 'BY':
                    raise CheckError(f'{where}: unparsed line: {line}')
                outline['size'] = [number(fields[1], where), number(fields[3], where)]
            elif words[0] in ('CLASS', 'SYMMETRY', 'SITE'):
                outline[words[0].lower()] = statement(line, path, index)[1:]
            else:
                raise CheckError(f'{where}: unparsed line: {line}')
        elif state == 'pin':
            if words[0] == 'DIRECTION':
                pins[pin]['direction'] = ' '.join(statement(line, path, index)[1:])
            elif words[0] == 'USE':
                pins[pin]['use'] = ' '.join(statement(line, path, index)[1:])
            elif words[0] == 'SHAPE':
                pins[pin]['shape'] = ' '.join(statement(line, path, index)[1:])
            elif words == ['PORT']:
                port = []
                layer = None
                state = 'port'
            elif words == ['END', pin]:
                state = 'macro'
            elif words[0].startswith(PIN_IGNORED):
                statement(line, path, index)
            else:
                raise CheckError(f'{where}: unparsed line: {line}')
        elif state == 'port':
            if words[0] == 'LAYER':
                fields = statement(line, path, index)
                if len(fields) != 2:
                    raise CheckError(f'{where}: unparsed line: {line}')
                layer = fields[1]
            elif words[0] == 'RECT':
                fields = statement(line, path, index)
                if len(fields) != 5 or layer is None:
                    raise CheckError(f'{where}: unparsed line: {line}')
                port.append(tuple([layer] + [number(value, where) for value in fields[1:]]))
            elif words == ['END']:
                if not port:
                    raise CheckError(f'{where}: port of pin {pin} without a rectangle')
                pins[pin]['ports'].append(port)
                state = 'pin'
            else:
                raise CheckError(f'{where}: unparsed line: {line}')
        elif state == 'obs':
            if words == ['END']:
                state = 'macro'
            elif words[0] in ('LAYER', 'RECT', 'POLYGON', 'VIA'):
                statement(line, path, index)
            else:
                raise CheckError(f'{where}: unparsed line: {line}')
        else:
            raise CheckError(f'{where}: unparsed line after END LIBRARY: {line}')

    # Refuse an abstract cut short or without an outline
    if macro is None:
        raise CheckError(f'{path}: no MACRO found')
    if state != 'end':
        raise CheckError(f'{path}: ends inside {state} without END LIBRARY')
    if 'size' not in outline:
        raise CheckError(f'{path}: macro {macro} has no SIZE')

    rows = [('macro', macro), ('size',) + tuple(outline['size']),
            ('origin',) + tuple(outline.get('origin', ['0', '0']))]
    if 'foreign' in outline:
        rows.append(('foreign',) + tuple(outline['foreign']))
    for key in ('class', 'symmetry', 'site'):
        if key in outline:
            rows.append((key,) + tuple(outline[key]))
    for name, fields in pins.items():
        if 'direction' not in fields or 'use' not in fields:
            raise CheckError(f'{path}: pin {name} has no DIRECTION or no USE')
        if not fields['ports']:
            raise CheckError(f'{path}: pin {name} has no PORT')
        for key in ('direction', 'use', 'shape'):
            if key in fields:
                rows.append(('pin', name, key) + tuple(fields[key].split()))
        for port_number, port in enumerate(sorted(sorted(port) for port in fields['ports']), 1):
            for shape in port:
                rows.append(('rect', name, str(port_number)) + shape)
    return sorted(rows), data, len(pins)


def table_rows(path):
    _, text = read_text(path)
    rows = []
    for index, line in enumerate(text.split('\n'), 1):
        if not line or line.startswith('#'):
            continue
        words = tuple(line.split())
        lengths = {'macro': (2,), 'size': (3,), 'origin': (3,), 'foreign': (2, 4, 5), 'pin': (4, 5), 'rect': (8,)}
        if words[0] in lengths:
            if len(words) not in lengths[words[0]]:
                raise CheckError(f'{path}:{index}: unparsed line: {line}')
        elif words[0] not in ('class', 'symmetry', 'site'):
            raise CheckError(f'{path}:{index}: unparsed line: {line}')
        rows.append(words)
    if not any(row[0] == 'size' for row in rows):
        raise CheckError(f'{path}: the table holds no size row')
    return sorted(rows)


def pin_of(row):
    return row[1] if row[0] in ('pin', 'rect') else None


# Report each difference under its pin, so that a moved or renamed pin reads as such
def compare(found, expected, label):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    expected_pins = {pin_of(row) for row in expected} - {None}
    found_pins = {pin_of(row) for row in found} - {None}
    failures = 0
    for name in sorted(expected_pins - found_pins):
        print(f'pins check: FAIL pin {name} is missing from {label}')
        failures += 1
    for name in sorted(found_pins - expected_pins):
        print(f'pins check: FAIL pin {name} in {label} is not in the table')
        failures += 1
    for row in missing:
        name = pin_of(row)
        if name is None:
            print(f'pins check: FAIL outline differs, table has: {" ".join(row)}')
            failures += 1
        elif name in found_pins:
            print(f'pins check: FAIL pin {name} changed, table has: {" ".join(row)}')
            failures += 1
    for row in extra:
        name = pin_of(row)
        if name is None:
            print(f'pins check: FAIL outline differs, {label} has: {" ".join(row)}')
            failures += 1
        elif name in expected_pins:
            print(f'pins check: FAIL pin {name} changed, {label} has: {" ".join(row)}')
            failures += 1
    return failures


def write_table(args, rows, data, pin_count):
    header = [
        '# Outline and pins of the top-level abstract, generated by scripts/pins_check.py --write; do not edit',
        f'# Command: scripts/pins_check.py --write --lef {args.lef} --table {args.table} --source TEXT, with TEXT as below',
        f'# Source: {args.source}',
        f'# Abstract read: {len(data)} bytes, sha256 {hashlib.sha256(data).hexdigest()}, {pin_count} pins',
        '# Rows: macro NAME | size W H | origin X Y | foreign NAME X Y | class ... | pin NAME direction|use VALUE'
        ' | rect PIN PORT LAYER X1 Y1 X2 Y2 (ports numbered after sorting)',
    ]
    try:
        with open(args.table, 'w') as stream:
            stream.write('\n'.join(header + [' '.join(row) for row in rows]) + '\n')
    except OSError as error:
        raise CheckError(f'cannot write {args.table}: {error.strerror}')
    print(f'pins check: wrote {args.table}, {pin_count} pins, {len(rows)} rows')


# Bad inputs for the check's own test
def write_bad(args):
    _, text = read_text(args.lef)
    lines = text.split('\n')
    start = next((index for index, line in enumerate(lines) if line.split() == ['PIN', args.pin]), None)
    if start is None:
        raise CheckError(f'{args.lef}: no pin {args.pin}')
    end = next((index for index in range(start, len(lines)) if lines[index].split() == ['END', args.pin]), None)
    if end is None:
        raise CheckError(f'{args.lef}: pin {args.pin} has no END')
    if args.kind == 'moved':
        grid = None
        _, tech = read_text(args.tech_lef)
        for line in tech.split('\n'):
            words = line.split()
            if len(words) == 3 and words[0] == 'MANUFACTURINGGRID':
                grid = Decimal(words[1])
        if grid is None:
            raise CheckError(f'{args.tech_lef}: no MANUFACTURINGGRID')
        index = next((index for index in range(start, end) if lines[index].split()[:1] == ['RECT']), None)
        if index is None:
            raise CheckError(f'{args.lef}: pin {args.pin} has no RECT')
        words = lines[index].split()
        moved = [words[1], str(Decimal(words[2]) + grid), words[3], str(Decimal(words[4]) + grid)]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + 'RECT  ' + ' '.join(moved) + ' ;'
        print(f'pins check: {args.out}: {args.pin} rectangle {" ".join(words[1:5])} moved north by {grid} um')
    else:
        new_name = args.pin + '_renamed'
        lines[start] = lines[start].replace(args.pin, new_name)
        lines[end] = lines[end].replace(args.pin, new_name)
        print(f'pins check: {args.out}: pin {args.pin} renamed {new_name}')
    try:
        with open(args.out, 'w') as stream:
            stream.write('\n'.join(lines))
    except OSError as error:
        raise CheckError(f'cannot write {args.out}: {error.strerror}')


def main():
    parser = argparse.ArgumentParser(description='Compare the outline and pins of a LEF macro with a table.')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--table')
    parser.add_argument('--write', action='store_true', help='write the table from the LEF')
    parser.add_argument('--source', help='release and run of the LEF, for the table header')
    parser.add_argument('--bad', choices=('moved', 'renamed'), dest='kind', help='write a bad copy of the LEF')
    parser.add_argument('--pin', help='pin of the bad copy')
    parser.add_argument('--tech-lef', help='technology LEF that gives the manufacturing grid')
    parser.add_argument('--out', help='bad copy to write')
    args = parser.parse_args()

    try:
        if args.kind:
            if not args.pin or not args.out or (args.kind == 'moved' and not args.tech_lef):
                raise CheckError('--bad needs --pin and --out, and moved also --tech-lef')
            write_bad(args)
            return 0
        if not args.table:
            raise CheckError('--table is needed')
        print(f'pins check: reading {args.lef}')
        found, data, pin_count = lef_rows(args.lef)
        if args.write:
            if not args.source:
                raise CheckError('--write needs --source')
            write_table(args, found, data, pin_count)
            return 0
        print(f'pins check: reading {args.table}')
        expected = table_rows(args.table)
        failures = compare(found, expected, args.lef)
        if failures:
            print(f'pins check: FAIL, {failures} differences from {args.table}')
            return 1
        size = next(row for row in found if row[0] == 'size')
        print(f'pins check: PASS, {pin_count} pins and the outline {size[1]} x {size[2]} um as in {args.table}')
        return 0
    except CheckError as error:
        print(f'pins check: ERROR {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
