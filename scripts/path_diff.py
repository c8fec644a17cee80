#!/usr/bin/env python3
"""Row-by-row comparison of two path reports"""

import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$')
SLACK = re.compile(r'^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)')


# Read each full path's rows, split into launch clock, data and capture clock
def paths(path):
    found = []
    current = None
    for line in open(path):
        if line.startswith('Startpoint:'):
            current = {'start': line.split(':', 1)[1].strip(), 'rows': [], 'part': 'launch', 'slack': None}
            found.append(current)
            continue
        if current is None:
            continue
        if line.startswith('Endpoint:'):
            current['end'] = line.split(':', 1)[1].strip()
        if 'data arrival time' in line:
            current['part'] = 'capture'
        match = ROW.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            # After the launch register's clock pin, the rows are data
            part = current['part']
            if part == 'launch' and current['rows'] and current['rows'][-1]['pin'].endswith(('/CLK', '/clk0', '/clk1')):
                current['part'] = part = 'data'
            current['rows'].append({'pin': pin, 'edge': edge, 'delay': float(delay), 'cap': cap, 'slew': float(slew),
                                    'cell': cell, 'part': part})
        match = SLACK.match(line)
        if match:
            current['slack'] = float(match.group(1))
    for item in found:
        if item['slack'] is None:
            raise ValueError(f'{path}: the path from {item["start"]} has no slack')
    return found


def main():
    args = sys.argv[1:]
    threshold = 0.005
    if '--threshold' in args:
        index = args.index('--threshold')
        threshold = float(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        print('usage: path_diff.py BEFORE.rpt AFTER.rpt [--threshold NS]')
        return 2
    try:
        before, after = paths(args[0]), paths(args[1])
    except (OSError, ValueError) as error:
        print(f'path diff: ERROR, {error}')
        return 2
    if len(before) != len(after) or not before:
        print(f'path diff: ERROR, {len(before)} paths in {args[0]}, {len(after)} in {args[1]}')
        return 2
    for old, new in zip(before, after):
        print(f'path {old["start"]} -> {old.get("end", "?")}')
        print(f'  slack {old["slack"]:.3f} before, {new["slack"]:.3f} after, change {new["slack"] - old["slack"]:+.3f}')
        old_rows = {(row['pin'], row['edge'], row['part']): row for row in old['rows']}
        new_rows = {(row['pin'], row['edge'], row['part']): row for row in new['rows']}
        sums = {}
        for key, row in new_rows.items():
            if key in old_rows:
                change = row['delay'] - old_rows[key]['delay']
                sums[row['part']] = sums.get(row['part'], 0.0) + change
                if abs(change) > threshold:
                    print(f'  {row["part"]:8} {row["pin"]} ({row["cell"]}): {old_rows[key]["delay"]:.3f} -> {row["delay"]:.3f} '
                          f'({change:+.3f}), cap {old_rows[key]["cap"]} -> {row["cap"]}, slew {old_rows[key]["slew"]:.3f} -> {row["slew"]:.3f}')
            else:
                sums[row['part']] = sums.get(row['part'], 0.0) + row['delay']
                print(f'  {row["part"]:8} {row["pin"]} ({row["cell"]}): only after, {row["delay"]:.3f}')
        for key, row in old_rows.items():
            if key not in new_rows:
                sums[row['part']] = sums.get(row['part'], 0.0) - row['delay']
                print(f'  {row["part"]:8} {row["pin"]} ({row["cell"]}): only before, {row["delay"]:.3f}')
        print('  changes: ' + ', '.join(f'{part} {value:+.3f}' for part, value in sums.items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
