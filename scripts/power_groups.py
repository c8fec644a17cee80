#!/usr/bin/env python3
# Power by instance group of one level

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

REGISTER = re.compile(r"__s?df[a-z]*_\d+$")
SKIPPED = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")


def group_of(name):
    # Name the module of a register or a tree cell by its first part, and other cells by their stem
    if name.startswith("clkbuf_"):
        return "clock tree"
    if "." in name:
        return name.split(".")[0]
    return re.sub(r"\d+", "N", name.split("[")[0]).strip("_") or "unnamed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--top", type=int, default=20, help="groups to print")
    args = parser.parse_args()

    table = Path(args.run) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power_groups: FAILED: {table}: no such file")
    print(f"power_groups: reading {table}", file=sys.stderr)

    power = Counter()
    cells = Counter()
    registers = Counter()
    register_power = Counter()
    total = 0.0
    with table.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_groups: FAILED: {table}: unexpected header {header}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_groups: FAILED: {table}:{number}: unparsed line {line.strip()!r}")
            try:
                value = float(fields[-1])
            except ValueError:
                sys.exit(f"power_groups: FAILED: {table}:{number}: unparsed line {line.strip()!r}")
            total += value
            if SKIPPED.search(fields[1]):
                continue
            group = group_of(fields[0])
            power[group] += value
            cells[group] += 1
            if REGISTER.search(fields[1]):
                registers[group] += 1
                register_power[group] += value

    print(f"{'group':<24} {'cells':>7} {'mW':>8} {'registers':>10} {'register mW':>12}")
    for group, value in power.most_common(args.top):
        print(f"{group:<24} {cells[group]:>7} {value * 1e3:>8.3f} {registers[group]:>10} "
              f"{register_power[group] * 1e3:>12.3f}")
    print(f"{'all instances':<24} {sum(cells.values()):>7} {total * 1e3:>8.3f} {sum(registers.values()):>10} "
          f"{sum(register_power.values()) * 1e3:>12.3f}")


if __name__ == "__main__":
    main()
