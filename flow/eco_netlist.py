#!/usr/bin/env python3
"""Inserted logic of an ECO, as a list of cells and connections for the layout script."""

import argparse
import re
import sys


def fail(message):
    print(f"eco_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def expand(name):
    """Expand a bus range such as a[3:0] into its bits, high first."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\](.*)", name)
    if not match:
        return [name]
    base, high, low, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]{rest}" for bit in range(high, low + step, step)]


def read_netlist(path):
    """Return the ports, cells and assignments of a flat gate-level module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            ports[name] = (direction, width)
    if re.search(r"\bassign\b", text):
        fail(f"{path} has an assign statement, which the insertion cannot place")
    cells = []
    body = text.split(";")
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*)\)\s*$", re.S)
    for statement in body:
        match = pattern.match(statement)
        if not match:
            continue
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if name.startswith("\\"):
            name = name[1:]
        connections = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            connections.append((pin, net))
        cells.append((name, master, connections))
    if not cells:
        fail(f"no cells in {path}")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("connections")
    parser.add_argument("reference", help="synthesized netlist of the patched design, for register names")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    port_bits = {}
    for name, (direction, width) in ports.items():
        bits = expand(f"{name}{width}") if width else [name]
        for bit in bits:
            port_bits[bit] = direction

    # Read the port connections and the register homes
    targets = {}
    homes = []
    for number, line in enumerate(open(args.connections), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == "register":
            if len(fields) != 3:
                fail(f"{args.connections}:{number}: a register line has a name and a home")
            homes.append((fields[1], fields[2]))
            continue
        if len(fields) != 3:
            fail(f"{args.connections}:{number}: expected port, kind and target")
        port, kind, target = fields
        if kind not in ("clock", "pin", "drive"):
            fail(f"{args.connections}:{number}: unknown kind {kind}")
        port_list = expand(port)
        target_list = expand(target) if kind != "clock" else ["-"] * len(port_list)
        if len(port_list) != len(target_list):
            fail(f"{args.connections}:{number}: {port} and {target} differ in width")
        for bit, goal in zip(port_list, target_list):
            if bit not in port_bits:
                fail(f"{args.connections}:{number}: the inserted logic has no port {bit}")
            if bit in targets:
                fail(f"{args.connections}:{number}: {bit} is connected twice")
            wanted = "output" if kind == "drive" else "input"
            if port_bits[bit] != wanted:
                fail(f"{args.connections}:{number}: {bit} is an {port_bits[bit]}, not for {kind}")
            targets[bit] = (kind, goal)
    missing = sorted(set(port_bits) - set(targets))
    if missing:
        fail(f"ports without a connection: {' '.join(missing)}")

    # Name each register as the patched design's synthesis names it
    reference = open(args.reference).read()
    reference_registers = set(re.findall(r"^\s*sky130_fd_sc_hd__\w*df\w*\s+\\?(\S+)", reference, flags=re.M))
    by_base = {}
    for name in reference_registers:
        by_base.setdefault(name.split("$")[0], []).append(name)

    lines = []
    names = {}
    for name, master, _ in cells:
        if "__df" in master:
            base = name.split("$")[0]
            stem = re.sub(r"\[\d+\]$", "", base)
            home = [h for s, h in homes if s == stem]
            if len(home) != 1:
                fail(f"register {name} has no home in {args.connections}")
            found = by_base.get(f"{home[0]}.{base}", [])
            if len(found) != 1:
                fail(f"register {home[0]}.{base} is not one register of {args.reference}")
            names[name] = found[0]
        else:
            names[name] = args.prefix + name
    for name, master, connections in cells:
        lines.append(f"cell\t{names[name]}\t{master}")
        for pin, net in connections:
            if net in targets:
                kind, goal = targets[net]
                lines.append(f"port\t{names[name]}\t{pin}\t{net}\t{kind}\t{goal}")
            elif not net:
                fail(f"{name}/{pin} is unconnected")
            elif re.fullmatch(r"1'b[01]", net):
                fail(f"{name}/{pin} is tied to a constant")
            else:
                flop = [n for n, m, c in cells if "__df" in m and ("Q", net) in c]
                net_name = names[flop[0]].split("$")[0] if flop else args.prefix + net
                lines.append(f"net\t{names[name]}\t{pin}\t{net_name}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_netlist: {len(cells)} cells, {sum(1 for n, m, c in cells if '__df' in m)} registers, "
          f"{len(targets)} port bits")


if __name__ == "__main__":
    main()
