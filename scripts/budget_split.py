#!/usr/bin/env python3
"""Parts of the worst path of each port group"""

import argparse
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$')
SECTION = re.compile(r'^== (u_quarter\d+) (.+), (max|min) figure (-?[\d.]+) ns at (\S+) \((rise|fall)\)$')
MEAN = re.compile(r'^== (u_quarter\d+) mean clock arrival (-?[\d.]+) ns$')
NETWORK = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay')
SETUP = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time')
HOLD_CELLS = ('sky130_fd_sc_hd__dlygate', 'sky130_fd_sc_hd__dlymetal')


class SplitError(Exception):
    pass


def def_name(name):
    """A DEF component name as the netlist spells it, with its escapes taken out."""
    return name.replace('\\', '')


def read_places(path):
    places = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS '):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components and line.lstrip().startswith('- '):
                match = re.search(r'^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if match:
                    places[def_name(match.group(1))] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    if not places:
        raise SplitError(f'{path}: no placed component')
    return places


def sections(path):
    means = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip('\n')
            match = MEAN.match(line)
            if match:
                means[match.group(1)] = float(match.group(2))
                continue
            match = SECTION.match(line)
            if match:
                if current:
                    yield current, means
                current = {'partition': match.group(1), 'ports': match.group(2), 'kind': match.group(3),
                           'figure': float(match.group(4)), 'pin': match.group(5), 'lines': []}
                continue
            if current is not None:
                current['lines'].append(line)
    if current:
        yield current, means


# Split one max path into the clock's share, the top's cells, hold cells and wires, the
# wire across the pin, the capture setup and the partition's side
# For an input the clock's share is the launch arrival less the copy's mean arrival; for an
# output it is the mean less the capture arrival. These, with the top's parts and the setup,
# add up to the group's figure within the part of the boundary wire inside the partition.
def split(section, mean, places):
    lines = section['lines']
    networks = [float(m.group(1)) for m in (NETWORK.match(line) for line in lines) if m]
    if len(networks) != 2:
        raise SplitError(f'{section["partition"]} {section["ports"]}: {len(networks)} clock network delays')
    launch_clock, capture_clock = networks
    setups = [float(m.group(1)) for m in (SETUP.match(line) for line in lines) if m]
    if len(setups) != 1:
        raise SplitError(f'{section["partition"]} {section["ports"]}: no setup or hold time')
    rows = []
    for line in lines:
        if 'data arrival time' in line:
            break
        match = ROW.match(line)
        if match:
            fanout, _, _, delay, _, _, pin, cell = match.groups()
            rows.append({'delay': float(delay), 'pin': pin, 'cell': cell, 'output': fanout is not None,
                         'inside': re.match(r'u_quarter\d+/', pin) is not None})
    if len(rows) < 3:
        raise SplitError(f'{section["partition"]} {section["ports"]}: no path rows')
    if rows[0]['inside'] and rows[-1]['inside']:
        return None
    parts = dict(top_cells=0.0, hold_cells=0.0, top_wires=0.0, boundary=0.0, partition=0.0)
    slowest = (0.0, '')
    top_instances = []
    for index, row in enumerate(rows[1:], 1):
        previous = rows[index - 1]
        if not row['output'] and row['inside'] != previous['inside']:
            parts['boundary'] += row['delay']
        elif row['inside']:
            parts['partition'] += row['delay']
        elif row['output']:
            if row['cell'].startswith(HOLD_CELLS):
                parts['hold_cells'] += row['delay']
            else:
                parts['top_cells'] += row['delay']
            if row['delay'] > slowest[0]:
                slowest = (row['delay'], f'{row["pin"].rsplit("/", 1)[0]} ({row["cell"].replace("sky130_fd_sc_hd__", "")})')
        else:
            parts['top_wires'] += row['delay']
        if not row['inside']:
            instance = row['pin'].rsplit('/', 1)[0]
            if not top_instances or top_instances[-1] != instance:
                top_instances.append(instance)
    start = rows[0]['pin'].rsplit('/', 1)[0]
    if not rows[0]['inside']:
        top_instances.insert(0, start)
    # The clock's share and the setup, by the group's direction
    inside_first = rows[0]['inside']
    if inside_first:
        clock = mean - capture_clock
        setup = -setups[0]
        parts['partition'] += launch_clock - mean
    else:
        clock = launch_clock - mean
        setup = 0.0
    total = clock + parts['top_cells'] + parts['hold_cells'] + parts['top_wires'] + parts['boundary'] + setup
    # Measure from the top's register to the top cell next to the pin, and along the top's cells
    located = [places.get(instance) for instance in top_instances]
    missing = [instance for instance, place in zip(top_instances, located) if place is None]
    if missing:
        raise SplitError(f'{section["partition"]} {section["ports"]}: no DEF place for {missing[0]}')
    register, near_pin = (located[-1], located[0]) if inside_first else (located[0], located[-1])
    distance = abs(register[0] - near_pin[0]) + abs(register[1] - near_pin[1])
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(located, located[1:]))
    register_name = top_instances[-1] if inside_first else top_instances[0]
    return dict(clock=clock, setup=setup, total=total, distance=distance, length=length,
                register=register_name, register_at=register, pin_at=near_pin,
                slowest=f'{slowest[0]:.3f} {slowest[1]}', **parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--paths', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--groups', nargs='*', default=None)
    args = parser.parse_args()
    try:
        places = read_places(args.def_file)
        rows = []
        for section, means in sections(args.paths):
            if section['kind'] != 'max':
                continue
            if args.groups and section['ports'] not in args.groups:
                continue
            if section['partition'] not in means:
                raise SplitError(f'no mean arrival for {section["partition"]}')
            parts = split(section, means[section['partition']], places)
            if parts is None:
                print(f'budget split: {section["partition"]} {section["ports"]} runs between two partitions, left out')
                continue
            rows.append((section, parts))
        if not rows:
            raise SplitError(f'{args.paths}: no max path section')
    except (OSError, SplitError) as error:
        print(f'budget split: ERROR, {error}')
        return 2
    columns = ['partition', 'ports', 'figure', 'clock', 'top_cells', 'hold_cells', 'top_wires', 'boundary',
               'setup', 'sum', 'partition_side', 'distance_um', 'cells_length_um', 'top_register', 'slowest_top_cell']
    with open(args.out, 'w') as stream:
        stream.write(f'# written by scripts/budget_split.py from {args.paths} and {args.def_file}\n')
        stream.write('\t'.join(columns) + '\n')
        for section, parts in rows:
            stream.write('\t'.join([section['partition'], section['ports'], f'{section["figure"]:.3f}',
                                    f'{parts["clock"]:.3f}', f'{parts["top_cells"]:.3f}', f'{parts["hold_cells"]:.3f}',
                                    f'{parts["top_wires"]:.3f}', f'{parts["boundary"]:.3f}', f'{parts["setup"]:.3f}',
                                    f'{parts["total"]:.3f}', f'{parts["partition"]:.3f}', f'{parts["distance"]:.0f}',
                                    f'{parts["length"]:.0f}', parts['register'], parts['slowest']]) + '\n')
    print(open(args.out).read(), end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
