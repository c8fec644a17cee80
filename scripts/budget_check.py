#!/usr/bin/env python3
"""Partition port budgets against the routed top"""

import argparse
import math
import re
import sys

BUDGET = re.compile(r'^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) '
                    r'\[get_ports (\{[^}]*\}|\S+)\]\s*$')
DELAY = re.compile(r'^\s*set_(input|output)_delay\b')
FIGURE = re.compile(r'^(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S.*?)\s*$')


class CheckError(Exception):
    pass


def read_budgets(path):
    groups = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    for number, line in enumerate(text.split('\n'), 1):
        match = BUDGET.match(line)
        if match:
            direction, kind, value, ports = match.groups()
            ports = ports.strip('{}')
            group = groups.setdefault(ports, {'direction': direction})
            if group['direction'] != direction:
                raise CheckError(f'{path}:{number}: {ports} is both an input and an output group')
            if kind in group:
                raise CheckError(f'{path}:{number}: second -{kind} budget for {ports}')
            try:
                group[kind] = float(value)
            except ValueError:
                raise CheckError(f'{path}:{number}: budget {value} is not a number')
            if not math.isfinite(group[kind]):
                raise CheckError(f'{path}:{number}: budget {value} is not a finite number')
        elif DELAY.match(line):
            raise CheckError(f'{path}:{number}: unparsed port delay: {line.strip()}')
    if not groups:
        raise CheckError(f'no port budget found in {path}')
    for ports, group in groups.items():
        for kind in ('max', 'min'):
            if kind not in group:
                raise CheckError(f'{path}: {ports} has no -{kind} budget')
    return groups


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        if line.split()[:4] == ['partition', 'way', 'max_used', 'min_used']:
            header = True
            continue
        match = FIGURE.match(line)
        if not match or not header:
            raise CheckError(f'{path}:{number}: unparsed line: {line}')
        partition, direction, late, early, ports = match.groups()
        values = []
        for value in (late, early):
            if value == '-':
                values.append(None)
            else:
                try:
                    values.append(float(value))
                except ValueError:
                    raise CheckError(f'{path}:{number}: figure {value} is not a number')
                if not math.isfinite(values[-1]):
                    raise CheckError(f'{path}:{number}: figure {value} is not a finite number')
        if (values[0] is None) != (values[1] is None):
            raise CheckError(f'{path}:{number}: a group timed for one of setup and hold only')
        key = (partition, ports)
        if key in figures:
            raise CheckError(f'{path}:{number}: second line for {partition} {ports}')
        figures[key] = (direction, values[0], values[1])
    if not header:
        raise CheckError(f'{path}: no header line')
    if not figures:
        raise CheckError(f'{path}: no figures')
    return figures


# Judge the max at the slow corner and the min at the fast corner
# A group may go untimed only if --untimed names each of its ports.
def check(args):
    budgets = read_budgets(args.sdc)
    slow = read_figures(args.slow)
    fast = read_figures(args.fast)
    if set(slow) != set(fast):
        raise CheckError(f'{args.slow} and {args.fast} hold different groups')
    partitions = sorted({partition for partition, _ in slow})
    for partition, ports in slow:
        if ports not in budgets:
            raise CheckError(f'{partition} {ports} has figures but no budget in {args.sdc}')
    rows = []
    over = []
    for partition in partitions:
        for ports, budget in budgets.items():
            key = (partition, ports)
            if key not in slow:
                raise CheckError(f'no figures for {partition} {ports}')
            for figures, name in ((slow, args.slow), (fast, args.fast)):
                if figures[key][0] != budget['direction']:
                    raise CheckError(f'{name}: {partition} {ports} is an {figures[key][0]}, '
                                     f'the budget an {budget["direction"]}')
            _, slow_max, slow_min = slow[key]
            _, fast_max, fast_min = fast[key]
            if slow_max is None or fast_max is None:
                if slow_max is not None or fast_max is not None:
                    raise CheckError(f'{partition} {ports} is timed at one corner only')
                untimed = [port for port in ports.split() if port not in args.untimed]
                if untimed:
                    raise CheckError(f'{partition} {ports} is not timed, and {" ".join(untimed)} '
                                     f'is not named as untimed')
                rows.append((partition, ports, budget, None, None, None, None, 'not timed'))
                continue
            max_margin = budget['max'] - slow_max
            min_margin = fast_min - budget['min']
            verdict = 'within'
            if max_margin < 0 or min_margin < 0:
                verdict = 'over'
                over.append(f'{partition} {ports}')
            rows.append((partition, ports, budget, slow_max, fast_max, slow_min, fast_min,
                         verdict, max_margin, min_margin))
    lines = [f'budget check{": " + args.label if args.label else ""}',
             f'budgets {args.sdc}', f'slow corner figures {args.slow}', f'fast corner figures {args.fast}',
             'max: the top at the slow corner against the max budget; min: the top at the fast corner '
             'against the min budget; the other corner in brackets; ns from the mean clock arrival',
             '',
             f'{"partition":12} {"way":6} {"max_budget":>10} {"max_slow":>8} {"(fast)":>8} {"margin":>7} '
             f'{"min_budget":>10} {"min_fast":>8} {"(slow)":>8} {"margin":>7}  {"verdict":9} ports']
    for row in rows:
        partition, ports, budget, slow_max, fast_max, slow_min, fast_min, verdict = row[:8]
        if slow_max is None:
            lines.append(f'{partition:12} {budget["direction"]:6} {budget["max"]:10.3f} {"-":>8} {"-":>8} '
                         f'{"-":>7} {budget["min"]:10.3f} {"-":>8} {"-":>8} {"-":>7}  {verdict:9} {ports}')
        else:
            max_margin, min_margin = row[8:]
            lines.append(f'{partition:12} {budget["direction"]:6} {budget["max"]:10.3f} {slow_max:8.3f} '
                         f'{fast_max:8.3f} {max_margin:7.3f} {budget["min"]:10.3f} {fast_min:8.3f} '
                         f'{slow_min:8.3f} {min_margin:7.3f}  {verdict:9} {ports}')
    judged = sum(1 for row in rows if row[7] != 'not timed')
    if judged == 0:
        raise CheckError('no group is timed')
    lines.append('')
    if over:
        lines.append(f'budget check: FAIL, {len(over)} of {judged} port groups over budget: {"; ".join(over)}')
    else:
        lines.append(f'budget check: PASS, {judged} port groups within budget')
    return over, '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--untimed', nargs='*', default=[])
    parser.add_argument('--label', default='')
    args = parser.parse_args()
    try:
        over, report = check(args)
    except CheckError as error:
        message = f'budget check: ERROR, {error}\n'
        open(args.out, 'w').write(message)
        sys.stdout.write(message)
        return 2
    open(args.out, 'w').write(report)
    sys.stdout.write(report)
    return 1 if over else 0


if __name__ == '__main__':
    sys.exit(main())
