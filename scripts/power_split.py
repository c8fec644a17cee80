#!/usr/bin/env python3
# Top-level power by class, part and SRAM port

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import tomllib

CLASS_FIGURES = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
                 'macro_power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw']
TOLERANCE_MW = 0.01
STANDARD_CELL = 'sky130_fd_sc_hd__'
FLOP = re.compile(r'__(?:s|e|se)?df[a-z]*_\d+$|__dl[xr][a-z]*_\d+$')
CLOCK_GATE = re.compile(r'__s?dlclkp_\d+$')
HOLD_CELL = re.compile(r'__dly(?:gate|metal)')
DIODE = re.compile(r'__diode_\d+$')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'COUT', 'SUM', 'HI', 'LO'}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
QUARTER_NOTE = re.compile(r'^each (\S+) counts with the ([\d.]+) mW of its own run$')
WINDOW_NOTE = re.compile(r'^activity is counted from (\S+) to (\S+) ns')

CLOCK_GROUPS = [
    ('H-tree to the partition taps (htree_*)', re.compile(r'^htree_')),
    ('Clock root and delay cells (clock_top*)', re.compile(r'^clock_top')),
    ('ECO clock leaves and repeaters (eco_clock_*)', re.compile(r'^eco_clock_')),
    ('Tree of reg_clk (clkbuf_*reg_clk)', re.compile(r'^clkbuf_.*reg_clk')),
    ('Tree of clk, leaf buffers (clkbuf_leaf_*)', re.compile(r'^clkbuf_leaf_')),
    ('Tree of clk, upper levels (clkbuf_*)', re.compile(r'^clkbuf_')),
]
REPEATER_GROUPS = [
    ('Vote repeaters (vote_north*, vote_south*)', re.compile(r'^vote_(?:north|south)\d+$')),
    ('Timing repair (rebuffer*)', re.compile(r'^rebuffer\d+$')),
    ('Slew, load and wire repair (load_slew*, max_cap*, wire*)', re.compile(r'^(?:load_slew|max_cap|wire)\d+$')),
    ('Port buffers (input*, output*)', re.compile(r'^(?:input|output)\d+$')),
    ('Antenna buffers (antbuf*, antload*)', re.compile(r'^(?:antbuf|antload)\d+$')),
    ('ECO buffers (eco_corridor_*, eco_tap_*, eco_scan_*)', re.compile(r'^eco_(?:corridor|tap|scan)_')),
]
REST_GROUPS = [
    ('Unnamed synthesized logic (_N_)', re.compile(r'^_\d+_$')),
    ('Logic restructured by timing repair (remap*)', re.compile(r'^remap\d+$')),
    ('ECO logic (eco__N_)', re.compile(r'^eco__\d+_$')),
    ('Tie cells (tie_*)', re.compile(r'^tie_\d+$')),
]
MODULE = re.compile(r'^(u_[A-Za-z0-9_]+)\.')
VOTE = re.compile(r'^g_pair\[\d+\]\.')
RESET_SYNC = ('u_reset_sync', 'u_reg_reset_sync')


class SplitError(Exception):
    pass


def progress(message):
    print(f'power_split: {message}', file=sys.stderr, flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise SplitError(f'{path}: no such file')
    return path


def read_report(folder):
    path = need_file(os.path.join(folder, 'report.json'))
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get('figures', {})
    missing = [name for name in CLASS_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f'{path}: no figure {", ".join(missing)}')
    for name in CLASS_FIGURES:
        if not math.isfinite(figures[name]):
            raise SplitError(f'{path}: {name} is {figures[name]}')
    notes = report.get('checks', {}).get('power', {}).get('notes', [])
    return report, figures, notes, path


def read_instances(folder):
    path = need_file(os.path.join(folder, 'power', 'instances.tsv'))
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n')
        if header != 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w':
            raise SplitError(f'{path}:1: unexpected header {header!r}')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6 or not fields[0] or not fields[1].replace('_', '').isalnum():
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise SplitError(f'{path}:{number}: unparsed line {line.rstrip()!r}') from None
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise SplitError(f'{path}:{number}: total is not internal + switching + leakage')
            if fields[0] in rows:
                raise SplitError(f'{path}:{number}: instance {fields[0]} listed twice')
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise SplitError(f'{path}: no instance')
    return rows, path


def read_activity(folder):
    path = need_file(os.path.join(folder, 'activity', 'activity.tcl'))
    activity = {}
    trailer = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if line.startswith('foreach '):
                trailer = True
            if trailer:
                if '::so::activity(' in line and line.startswith('set '):
                    raise SplitError(f'{path}:{number}: activity set after the annotation loop')
                continue
            match = ACTIVITY.match(line)
            try:
                if not match:
                    raise ValueError
                rate, probability = float(match.group(2)), float(match.group(3))
                if rate < 0 or not 0 <= probability <= 1:
                    raise ValueError
            except ValueError:
                raise SplitError(f'{path}:{number}: unparsed line {line!r}') from None
            activity[match.group(1).replace('\\', '')] = (rate, probability)
    if 'clk' not in activity or activity['clk'][0] <= 0:
        raise SplitError(f'{path}: no toggle rate for clk')
    return activity, path


def read_def(path):
    need_file(path)
    components = {}
    nets = {}
    clock_nets = set()
    declared = {}
    section = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('COMPONENTS ') or line.startswith('NETS '):
                section = line.split()[0]
                declared[section] = int(line.split()[1])
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'COMPONENTS':
                text = line.strip()
                if text.startswith('- '):
                    fields = text.split()
                    if len(fields) < 3:
                        raise SplitError(f'{path}:{number}: unparsed component {text!r}')
                    components[fields[1].replace('\\', '')] = fields[2]
            elif section == 'NETS':
                text = line.strip()
                if text.startswith('- '):
                    statement = [text]
                elif statement:
                    statement.append(text)
                if statement and text.endswith(';'):
                    whole = ' '.join(statement)
                    statement = []
                    head = whole.split(' + ', 1)[0].rstrip(' ;')
                    fields = head.split()
                    if len(fields) < 2:
                        raise SplitError(f'{path}:{number}: unparsed net {whole[:80]!r}')
                    name = fields[1].replace('\\', '')
                    nets[name] = [(instance.replace('\\', ''), pin)
                                  for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
                    if '+ USE CLOCK' in whole:
                        clock_nets.add(name)
    if declared.get('COMPONENTS') != len(components):
        raise SplitError(f'{path}: {len(components)} components read, {declared.get("COMPONENTS")} declared')
    if declared.get('NETS') != len(nets):
        raise SplitError(f'{path}: {len(nets)} nets read, {declared.get("NETS")} declared')
    if not clock_nets:
        raise SplitError(f'{path}: no net of USE CLOCK')
    return components, nets, clock_nets


def read_limits(path):
    with open(need_file(path), 'rb') as stream:
        limits = tomllib.load(stream)
    adders = limits.get('power', {}).get('macro_mw')
    if not adders:
        raise SplitError(f'{path}: no [power.macro_mw] table')
    return adders


def read_partition_figure(path):
    with open(need_file(path)) as stream:
        value = json.load(stream).get('figures', {}).get('power_mw')
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SplitError(f'{path}: no power_mw figure')
    return value


def read_clock_energy(path, cell, port):
    """Energy per clock-pin edge of one SRAM port, in J, or None where it depends on the pin states."""
    text = open(need_file(path)).read()
    capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
    if not capacitance or not voltage:
        raise SplitError(f'{path}: no capacitance or voltage unit')
    farads = {'ff': 1e-15, 'pf': 1e-12}.get(capacitance.group(2).lower())
    if farads is None:
        raise SplitError(f'{path}: capacitance unit {capacitance.group(2)} not known')
    joules = float(capacitance.group(1)) * farads * float(voltage.group(1)) ** 2
    body = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text)
    pin = body and re.search(r'pin\s*\(\s*"?clk' + str(port) + r'"?\s*\)\s*\{', text[body.end():])
    if not pin:
        raise SplitError(f'{path}: no pin clk{port} in cell {cell}')
    start = body.end() + pin.end()
    depth, end = 1, start
    while depth:
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        end += 1
    energies = [float(value) for value in
                re.findall(r'(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"', text[start:end])]
    if not energies:
        raise SplitError(f'{path}: pin clk{port} of {cell} has no scalar internal power')
    if max(energies) - min(energies) > 1e-9 * max(energies):
        return None, energies[0]
    return energies[0] * joules, energies[0]


def clock_tree(components, nets, clock_nets):
    """Cells that the clock reaches, by the clock port that feeds them, and the clock pins of the sinks."""
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != 'PIN':
                pins_of[instance].append((pin, net))

    def is_sink(instance):
        cell = components.get(instance, '')
        return not cell.startswith(STANDARD_CELL) or FLOP.search(cell) or DIODE.search(cell)

    tree = {}
    sinks = {}
    for root_net in sorted(clock_nets):
        roots = [pin for instance, pin in nets[root_net] if instance == 'PIN']
        if not roots:
            continue
        queue = [root_net]
        seen = {root_net}
        while queue:
            net = queue.pop()
            for instance, pin in nets[net]:
                if instance == 'PIN':
                    continue
                if is_sink(instance):
                    if not DIODE.search(components.get(instance, '')):
                        sinks[f'{instance}.{pin}'] = roots[0]
                    continue
                tree.setdefault(instance, roots[0])
                if pin in OUTPUT_PINS:
                    continue
                for other_pin, other in pins_of[instance]:
                    if other_pin in OUTPUT_PINS and other not in seen:
                        seen.add(other)
                        queue.append(other)
    drivers = {instance for net in clock_nets for instance, pin in nets[net]
               if instance != 'PIN' and not is_sink(instance) and pin in OUTPUT_PINS}
    for instance in drivers - set(tree):
        tree[instance] = 'no port'
    return tree, sinks, drivers


def classify(name, cell, tree, partitions, adders):
    if cell in adders:
        return ('SRAMs, Liberty', name)
    if cell in partitions:
        return ('Partitions, in instances.tsv', name)
    if name.startswith('spare_'):
        return ('Spare islands', 'spare flops' if FLOP.search(cell) else 'spare gates and tie cells')
    if name in tree or CLOCK_GATE.search(cell):
        for label, pattern in CLOCK_GROUPS:
            if pattern.search(name):
                return ('Clock tree', label)
        return ('Clock tree', 'Clock gates' if CLOCK_GATE.search(cell) else 'Other clock cells')
    if HOLD_CELL.search(cell) or re.match(r'^hold\d+$', name):
        return ('Hold cells (dlygate*, dlymetal*, hold*)', 'all')
    flop = bool(FLOP.search(cell))
    module = MODULE.match(name)
    if VOTE.match(name):
        return ('Modules', 'g_pair[*] vote ' + ('registers' if flop else 'other cells'))
    if module and module.group(1) in RESET_SYNC:
        return ('Modules', 'Reset synchronizers ' + ('registers' if flop else 'other cells'))
    if module:
        return ('Modules', f'{module.group(1)} ' + ('registers' if flop else 'other cells'))
    if flop:
        return ('Modules', 'Top level registers')
    for label, pattern in REPEATER_GROUPS:
        if pattern.search(name):
            return ('Repeaters and buffers at the top level', label)
    for label, pattern in REST_GROUPS:
        if pattern.search(name):
            return ('Rest', label)
    if DIODE.search(cell) or '__fill' in cell or '__decap' in cell or '__tap' in cell:
        return ('Rest', 'Fill, tap and diode cells')
    return ('Rest', 'Cells of no other part')


def main():
    parser = argparse.ArgumentParser(description='Split the power of a top-level sign-off run by class, part and SRAM port.')
    parser.add_argument('folder', help='sign-off output folder of the top (report.json, power/, activity/)')
    parser.add_argument('def_file', metavar='def', help='final DEF of the run')
    parser.add_argument('--out', help='write the report to this file too')
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument('--limits', default=os.path.join(repository, 'signoff', 'tsp.limits.toml'))
    parser.add_argument('--partition-report', help='report.json of the partition (default: tsp_quarter beside the folder)')
    parser.add_argument('--sram-lib', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                                           'sky130A', 'libs.ref', 'sky130_sram_macros', 'lib'))
    args = parser.parse_args()
    lines = []

    def say(text=''):
        lines.append(text)

    try:
        progress(f'reading {args.folder}/report.json')
        report, figures, notes, report_path = read_report(args.folder)
        progress('reading power/instances.tsv')
        rows, rows_path = read_instances(args.folder)
        progress('reading activity/activity.tcl')
        activity, _ = read_activity(args.folder)
        progress(f'reading {args.def_file}')
        components, nets, clock_nets = read_def(args.def_file)
        adders = read_limits(args.limits)

        # Match the run to the DEF
        if set(components) != set(rows):
            only_def = sorted(set(components) - set(rows))
            only_rows = sorted(set(rows) - set(components))
            raise SplitError(f'{len(only_def)} DEF components are not in instances.tsv (first {only_def[:3]}), '
                             f'{len(only_rows)} instances are not in the DEF (first {only_rows[:3]})')
        for name, (cell, *_) in rows.items():
            if components[name] != cell:
                raise SplitError(f'{name} is {cell} in instances.tsv and {components[name]} in the DEF')

        # Find the partition's figure
        partitions = {cell for cell, *_ in rows.values()
                      if not cell.startswith(STANDARD_CELL) and cell not in adders}
        partition_mw = {}
        for cell in sorted(partitions):
            path = args.partition_report or os.path.join(os.path.dirname(os.path.abspath(args.folder)), cell, 'report.json')
            partition_mw[cell] = (read_partition_figure(path), path)
            stated = [float(match.group(2)) for match in map(QUARTER_NOTE.match, notes) if match and match.group(1) == cell]
            if not stated:
                raise SplitError(f'{report_path}: the power check states no figure for {cell}')
            if abs(stated[0] - partition_mw[cell][0]) > 0.005:
                raise SplitError(f'{path}: {partition_mw[cell][0]:.3f} mW, but the top counted {stated[0]} mW for {cell}')

        progress('tracing the clock nets')
        tree, sinks, drivers = clock_tree(components, nets, clock_nets)

        progress('splitting the instances')
        parts = collections.defaultdict(lambda: [0, 0.0])
        placed = {}
        for name, (cell, internal, switching, leakage, total) in rows.items():
            key = classify(name, cell, tree, partitions, adders)
            if name in placed:
                raise SplitError(f'{name} falls in two parts')
            placed[name] = key
            parts[key][0] += 1
            parts[key][1] += total * 1e3
        strays = sorted(name for name, key in placed.items() if key == ('Rest', 'Cells of no other part'))
        if len(placed) != len(rows):
            raise SplitError(f'{len(rows) - len(placed)} instances fall in no part')

        # Add what the sign-off counts outside instances.tsv
        sram_count = collections.Counter(cell for cell, *_ in rows.values() if cell in adders)
        adder_mw = sum(adders[cell] * count for cell, count in sram_count.items())
        partition_count = collections.Counter(cell for cell, *_ in rows.values() if cell in partitions)
        partitions_mw = sum(partition_mw[cell][0] * count for cell, count in partition_count.items())
        instances_mw = sum(row[4] for row in rows.values()) * 1e3
        parts_mw = sum(value for _, value in parts.values()) + adder_mw + partitions_mw

        window = [match.groups() for match in map(WINDOW_NOTE.match, notes) if match]

        # By class
        say(f'Power of {report.get("name")} (top {report.get("top")}), verdict {report.get("verdict")}')
        say(f'Run folder: {os.path.abspath(args.folder)}')
        say(f'DEF: {os.path.abspath(args.def_file)}')
        if window:
            say(f'Activity window: {window[0][0]} to {window[0][1]} ns')
        for note in notes:
            say(f'  sign-off note: {note}')
        say()
        say('By class (report.json, mW)')
        for name in CLASS_FIGURES:
            say(f'  {name:28s} {figures[name]:10.3f}')
        say('  internal + switching + leakage leave out the SRAM adders and the partitions, which macro_power_mw holds')
        say()

        # By part
        say('By part (instances.tsv summed, mW)')
        say(f'  instances.tsv holds {len(rows)} instances, {instances_mw:.3f} mW; '
            f'the SRAM rows are Liberty power only and the partition rows are 0')
        order = ['SRAMs, Liberty', 'SRAMs, power.macro_mw', 'Partitions, in instances.tsv', 'Partitions, own run',
                 'Clock tree', 'Hold cells (dlygate*, dlymetal*, hold*)', 'Repeaters and buffers at the top level',
                 'Modules', 'Spare islands', 'Rest']
        totals = collections.defaultdict(float)
        for (group, label), (count, value) in parts.items():
            totals[group] += value
        totals['SRAMs, power.macro_mw'] = adder_mw
        totals['Partitions, own run'] = partitions_mw
        for group in order:
            say(f'  {group:62s} {totals[group]:10.3f}')
            if group == 'SRAMs, power.macro_mw':
                for cell, count in sorted(sram_count.items()):
                    say(f'      {count} x {adders[cell]} mW  {cell}')
                continue
            if group == 'Partitions, own run':
                for cell, count in sorted(partition_count.items()):
                    say(f'      {count} x {partition_mw[cell][0]:.3f} mW  {cell} ({partition_mw[cell][1]})')
                continue
            for (key_group, label), (count, value) in sorted(parts.items()):
                if key_group == group:
                    say(f'      {label:58s} {value:10.3f}  {count} cell{"s" if count > 1 else ""}')
        if strays:
            say(f'      cells of no other part: {", ".join(strays[:8])}' + (' and more' if len(strays) > 8 else ''))
        say(f'  {"Sum of the parts":62s} {parts_mw:10.3f}')
        say(f'  {"power_mw":62s} {figures["power_mw"]:10.3f}')
        if abs(parts_mw - figures['power_mw']) > TOLERANCE_MW:
            raise SplitError(f'the parts add up to {parts_mw:.3f} mW, report.json gives {figures["power_mw"]:.3f} mW')
        sram_mw = totals['SRAMs, Liberty'] + adder_mw + partitions_mw
        if abs(sram_mw - figures['macro_power_mw']) > TOLERANCE_MW:
            raise SplitError(f'SRAMs and partitions add up to {sram_mw:.3f} mW, macro_power_mw is {figures["macro_power_mw"]:.3f}')
        say('  The parts add up to power_mw, and SRAMs with their adders and the partitions to macro_power_mw, '
            f'within {TOLERANCE_MW} mW.')
        say()

        # Groups of the release 1.0 power record
        legacy = collections.OrderedDict([
            ('Readout (u_readout)', ['u_readout ']),
            ('Vote broadcast (g_pair[*] registers and vote repeaters)', ['g_pair[*] ', 'Vote repeaters']),
            ('Clock tree', None),
            ('u_config', ['u_config ']),
            ('u_hit_store, u_merge, u_input, u_record', ['u_hit_store ', 'u_merge ', 'u_input ', 'u_record ']),
            ('u_reg_port and the reset synchronizers', ['u_reg_port ', 'Reset synchronizers ']),
        ])
        say('In the groups of the release 1.0 power record (mW)')
        say(f'  {"SRAMs, Liberty":62s} {totals["SRAMs, Liberty"]:10.3f}')
        say(f'  {"SRAMs, power.macro_mw":62s} {adder_mw:10.3f}')
        say(f'  {"Partitions":62s} {partitions_mw:10.3f}')
        grouped = 0.0
        for label, prefixes in legacy.items():
            if prefixes is None:
                value = totals['Clock tree']
            else:
                value = sum(v for (g, l), (c, v) in parts.items() if any(l.startswith(p) for p in prefixes))
            grouped += value
            say(f'  {label:62s} {value:10.3f}')
        other = instances_mw - totals['SRAMs, Liberty'] - grouped
        say(f'  {"Other top-level cells":62s} {other:10.3f}')
        say()

        # Cross-check against the classes
        sequential = sum(row[4] for name, row in rows.items()
                         if FLOP.search(row[0]) and name not in tree) * 1e3
        say('Parts against classes (mW)')
        say(f'  clock tree {totals["Clock tree"]:.3f} against clock_power_mw {figures["clock_power_mw"]:.3f}')
        say(f'  registers {sequential:.3f} against sequential_power_mw {figures["sequential_power_mw"]:.3f}')
        say()

        # How the parts were found
        by_root = collections.Counter(tree.values())
        say('How the parts were found')
        say(f'  SRAMs: cells named in [power.macro_mw] of {args.limits}; their adder is counted once a macro.')
        say('  Partitions: cells that are neither standard cells nor SRAMs; instances.tsv gives them 0 and the top adds '
            'the power_mw of the partition\'s own run, which report.json\'s power note states.')
        traced = set(tree) - drivers
        say(f'  Clock tree: every cell that drives one of the {len(clock_nets)} nets of USE CLOCK in the DEF '
            f'({len(drivers)} cells), and every cell that the clock ports reach through buffer, inverter and gate '
            f'inputs ({len(traced)} more, whose outputs are not marked USE CLOCK), up to the register, macro and '
            'partition pins; clock gates (dlclkp, sdlclkp) also by cell type. By port: ' +
            ', '.join(f'{count} cells from {root}' for root, count in sorted(by_root.items())) +
            '. Sub-parts go by name.')
        say('  Hold cells: dlygate and dlymetal cells, and cells named hold* by the hold repair.')
        say('  Repeaters: cells named by buffering (rebuffer*, load_slew*, max_cap*, wire*, input*, output*, antbuf*, '
            'antload*) or by the ECO (eco_corridor_*, eco_tap_*, eco_scan_*), and the vote_north*/vote_south* repeaters.')
        say('  Modules: the instance name up to the first dot (u_*, g_pair[*], the reset synchronizers); registers are '
            'flip-flop and latch cells. Synthesis flattened the top, so only registers keep a module name.')
        say('  Rest: unnamed synthesized cells (_N_), remap* cells of timing repair, eco__N_ cells of the ECO, tie, '
            'fill, tap and diode cells.')
        say()

        # SRAM ports
        progress('reading the SRAM Liberty')
        clock_rate = activity['clk'][0]
        frequency = clock_rate / 2
        say(f'SRAM ports (clk toggles {clock_rate:.6g}/s, so {frequency / 1e6:.3f} MHz)')
        say(f'  {"Macro":22s} {"Port":4s} {"Clock/clk":>9s} {"Selected":>9s} {"Bursts/cycle":>12s} '
            f'{"Clock pin mW":>12s}')
        energies = {}
        for name, (cell, internal, *_) in sorted(rows.items()):
            if cell not in adders:
                continue
            port_mw = []
            for port in (0, 1):
                if (cell, port) not in energies:
                    path = os.path.join(args.sram_lib, f'{cell}_TT_1p8V_25C.lib')
                    energies[(cell, port)] = read_clock_energy(path, cell, port) + (path,)
                energy = energies[(cell, port)][0]
                clock_pin, select_pin = f'{name}.clk{port}', f'{name}.csb{port}'
                for pin in (clock_pin, select_pin):
                    if pin not in activity:
                        raise SplitError(f'no activity for {pin}')
                clock_pin_rate = activity[clock_pin][0]
                selected = 1 - activity[select_pin][1]
                bursts = activity[select_pin][0] / 2 / frequency
                power = energy * clock_pin_rate * 1e3 if energy is not None else None
                port_mw.append(power)
                shown = f'{power:12.3f}' if power is not None else f'{"not derived":>12s}'
                say(f'  {name:22s} {port:4d} {clock_pin_rate / clock_rate:9.3f} {selected:9.3f} {bursts:12.4f} {shown}')
            if None not in port_mw and abs(sum(port_mw) - internal * 1e3) > 0.001 * internal * 1e3:
                raise SplitError(f'{name}: clock pins give {sum(port_mw):.4f} mW, instances.tsv {internal * 1e3:.4f} mW internal')
        for (cell, port), (energy, value, path) in sorted(energies.items()):
            say(f'  {cell} clk{port}: {value} per edge in {path}'
                + (f', {energy * 1e12:.4f} pJ, the same in every when state' if energy is not None else ', depends on the pin states'))
        say('  The clock pin counts its energy on every edge, rising and falling, at its toggle rate. Both ports of each '
            'macro add up to its internal power in instances.tsv within 0.1%.')
        say('  Selected is 1 - static probability of csb; bursts per cycle is the csb toggle rate / 2 / the clk frequency.')
        say()

        # Registers and their clock pins
        progress('counting registers')
        flops = {name: row for name, row in rows.items() if FLOP.search(row[0]) and name not in tree}
        quiet = collections.defaultdict(list)
        for name, (cell, internal, *_) in flops.items():
            keys = [key for key in (f'{name}.{pin}' for pin in ('D', 'Q', 'SCD', 'SCE', 'RESET_B', 'SET_B', 'DE'))
                    if key in activity]
            clock_key = f'{name}.CLK'
            if clock_key not in activity or activity[clock_key][0] <= 0 or not keys:
                continue
            if all(activity[key][0] == 0 for key in keys):
                quiet[cell].append(internal / activity[clock_key][0])
        say('Top registers (flip-flop cells by module, clock-pin power in mW)')
        say(f'  {"Module":40s} {"Flops":>6s} {"Clock":>8s} {"Clock pins":>10s} {"All power":>10s}')
        modules = collections.defaultdict(list)
        for name in flops:
            key = placed[name][1].removesuffix(' registers')
            modules[key].append(name)
        total_clock_pins = 0.0
        total_count = 0
        derived = True
        for module, names in sorted(modules.items()):
            clock_pins = 0.0
            roots = collections.Counter(sinks.get(f'{name}.CLK', 'none') for name in names)
            for name in names:
                cell = flops[name][0]
                if not quiet.get(cell):
                    derived = False
                    continue
                clock_pins += statistics.median(quiet[cell]) * activity.get(f'{name}.CLK', (0,))[0] * 1e3
            total_clock_pins += clock_pins
            total_count += len(names)
            power = sum(flops[name][4] for name in names) * 1e3
            say(f'  {module:40s} {len(names):6d} {"/".join(sorted(roots)):>8s} {clock_pins:10.3f} {power:10.3f}')
        say(f'  {"All top registers":40s} {total_count:6d} {"":8s} {total_clock_pins:10.3f} '
            f'{sum(row[4] for row in flops.values()) * 1e3:10.3f}')
        for cell, values in sorted(quiet.items()):
            say(f'  {cell}: {len(values)} registers with D, Q and scan pins still, {statistics.median(values) * 1e15:.2f} fJ '
                f'internal energy per clock edge (from {min(values) * 1e15:.2f} to {max(values) * 1e15:.2f})')
        say('  A register whose data and scan pins never toggle in the window spends its internal power on the clock '
            'pin alone, so each cell type\'s median energy per clock edge times every register\'s clock toggle rate '
            'gives the clock-pin power.')
        if not derived:
            left = collections.Counter(row[0] for row in flops.values() if not quiet.get(row[0]))
            say('  Left out of the clock-pin power, with no still register of their type: ' +
                ', '.join(f'{count} {cell}' for cell, count in sorted(left.items())))
    except (SplitError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f'power_split: FAILED: {error}', file=sys.stderr)
        return 1

    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.out:
        with open(args.out, 'w') as stream:
            stream.write(text)
        progress(f'wrote {args.out}')
    progress('done')
    return 0


if __name__ == '__main__':
    sys.exit(main())
