#!/usr/bin/env python3
"""Route an ECO's nets without touching met5: hold the nets on met5 as special wiring, and splice back.

hold:   from the ECO's DEF, write a DEF in which every net with a wire or via on met5 is a special
        net with its wires, so that the router, kept to met4 and below, can move no shape on met5
        or via4. The listed nets are the ECO's own and must have no such shape. Every other net on a
        port of the block is held the same way, unless it is listed, so that the router's repairs
        cannot change the wires behind a pin, whose areas the abstract gives for the antenna rule.
splice: take the routed DEF, and give the held nets their regular entries from the ECO's DEF again.
blockages: list the nets on met5, which the ECO must not change, and their li1 and met1 shapes,
        which new cells must not lie under, since those wires cannot move out of their pins' way.
"""

import argparse
import re
import sys


def fail(message):
    print(f"eco_special_def: {message}", file=sys.stderr)
    sys.exit(1)


def sections(text):
    """Return the text before NETS, the NETS entries and the text after END NETS."""
    start = re.search(r"^NETS (\d+) ;\s*$", text, flags=re.M)
    end = re.search(r"^END NETS\s*$", text, flags=re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = [entry.strip() + " ;" for entry in re.split(r";\s*\n", body) if entry.strip()]
    if len(entries) != int(start.group(1)):
        fail(f"NETS gives {start.group(1)} nets, {len(entries)} were read")
    return text[:start.start()], entries, text[end.end():]


def net_name(entry):
    match = re.match(r"-\s+(\S+)", entry)
    if not match:
        fail(f"unreadable net entry {entry[:80]}")
    return match.group(1)


def read_widths(lef_path, text):
    """Return the default wire width of each routing layer and the widths of each rule, in DEF units."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    rules = {}
    block = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, flags=re.M | re.S)
    if block:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", block.group(0), flags=re.S):
            rules[rule.group(1)] = {m.group(1): int(m.group(2))
                                    for m in re.finditer(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2))}
    return widths, rules


def special_entry(entry, widths, rules):
    """Rewrite a routed net as a special net with the same shapes."""
    name = net_name(entry)
    head, _, wiring = entry.partition("+ ROUTED")
    head = re.sub(r"\+\s*(NONDEFAULTRULE|USE)\s+\S+", "", head)
    head = re.sub(r"\s*;\s*$", "", head).strip()
    use = re.search(r"\+\s*USE\s+\S+", entry)
    if not wiring:
        return head + (" " + use.group(0) if use else "") + " ;"
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
    layer_widths = dict(widths)
    if rule:
        layer_widths.update(rules.get(rule.group(1), {}))
    wiring = re.sub(r"\+\s*USE\s+\S+|\+\s*NONDEFAULTRULE\s+\S+|;\s*$", "", wiring)
    paths = []
    patches = []
    for element in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\(\s*[^()]*\)|\S+", element)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in layer_widths:
            fail(f"{name}: no width for layer {layer}")
        width = layer_widths[layer]
        if len(tokens) > 1 and tokens[1] == "TAPER":
            width = widths[layer]
            tokens = tokens[:1] + tokens[2:]
        points = []
        vias = []
        rects = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                last = (x, y)
                points.append((x, y, extension))
            elif token == "RECT":
                offsets = [int(value) for value in tokens[index + 1].strip("()").split()]
                rects.append((last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3]))
                index += 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                fail(f"{name}: {token} in a net's wiring is not handled")
            elif token == "VIRTUAL":
                fail(f"{name}: VIRTUAL in a net's wiring is not handled")
            else:
                vias.append((token, last))
            index += 1
        if len(points) >= 2:
            paths.append(f"{layer} {width} " + " ".join(f"( {x} {y} {e} )" for x, y, e in points))
        for via, point in vias:
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}")
        for x1, y1, x2, y2 in rects:
            # The database wants one side of a rectangle even, so an odd patch grows by one step of
            # the 5 nm grid, which only makes the obstacle larger; the spliced layout keeps the
            # original patch.
            x1, x2 = min(x1, x2), max(x1, x2)
            if (x2 - x1) % 2 and (max(y1, y2) - min(y1, y2)) % 2:
                x2 += 5
            patches.append(f"+ RECT {layer} ( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )")
    text = head
    if paths:
        text += "\n      + ROUTED " + "\n      NEW ".join(paths)
    if patches:
        text += "\n      " + "\n      ".join(patches)
    if use:
        text += "\n      " + use.group(0)
    return text + " ;"


def hold(args):
    text = open(args.defin).read()
    keep = set(line.strip() for line in open(args.nets) if line.strip())
    widths, rules = read_widths(args.tech_lef, text)
    before, entries, after = sections(text)
    def on_met5(entry):
        return re.search(r"\bmet5\b|\bM4M5_\w+", entry.partition("+ ROUTED")[2]) is not None
    names = set(net_name(entry) for entry in entries)
    missing = keep - names
    if missing:
        fail(f"{len(missing)} listed nets are not in {args.defin}, such as {sorted(missing)[:3]}")
    frozen = set(line.strip() for line in open(args.frozen) if line.strip())
    mixed = sorted(keep & frozen) + [net_name(entry) for entry in entries if net_name(entry) in keep and on_met5(entry)]
    if mixed:
        fail(f"{len(mixed)} nets to route had wires on met5, such as {mixed[:3]}")
    def on_port(entry):
        return net_name(entry) not in keep and re.search(r"\(\s*PIN\s", entry.partition("+ ROUTED")[0]) is not None
    def is_held(entry):
        return on_met5(entry) or on_port(entry)
    routed = [entry for entry in entries if not is_held(entry)]
    held = [special_entry(entry, widths, rules) for entry in entries if is_held(entry)]
    port_count = sum(1 for entry in entries if on_port(entry) and not on_met5(entry))
    with open(args.out + ".held", "w") as out:
        out.write("\n".join(net_name(entry) for entry in entries if is_held(entry)) + "\n")
    special = re.search(r"^SPECIALNETS (\d+) ;\s*$(.*?)^END SPECIALNETS\s*$", before, flags=re.M | re.S)
    if not special:
        fail("no SPECIALNETS section")
    count = int(special.group(1)) + len(held)
    new_special = f"SPECIALNETS {count} ;{special.group(2)}" + "\n".join("    " + entry for entry in held) \
        + "\nEND SPECIALNETS\n"
    before = before[:special.start()] + new_special + before[special.end():]
    with open(args.out, "w") as out:
        out.write(before)
        out.write(f"NETS {len(routed)} ;\n")
        out.write("\n".join("    " + entry for entry in routed) + "\n")
        out.write("END NETS" + after)
    print(f"eco_special_def: {len(keep)} nets to route, {len(routed)} regular nets in all, "
          f"{len(held) - port_count} nets on met5 and {port_count} other nets on ports held as special wiring")


def splice(args):
    text = open(args.defin).read()
    routed_text = open(args.routed).read()
    held = set(line.strip() for line in open(args.held) if line.strip())
    _, original_entries, _ = sections(text)
    originals = {net_name(entry): entry for entry in original_entries}
    before, routed_entries, after = sections(routed_text)
    names = set(net_name(entry) for entry in routed_entries)
    if names & held:
        fail("the routed DEF routed a held net")
    entries = routed_entries + [originals[name] for name in sorted(held)]

    # Give back the supply nets of the ECO's DEF
    pattern = r"^SPECIALNETS (\d+) ;\s*$.*?^END SPECIALNETS\s*$"
    special = re.search(pattern, text, flags=re.M | re.S)
    before = re.sub(pattern, lambda match: special.group(0).rstrip() + "\n", before, count=1, flags=re.M | re.S)
    with open(args.out, "w") as out:
        out.write(before)
        out.write(f"NETS {len(entries)} ;\n")
        out.write("\n".join("    " + entry for entry in entries) + "\n")
        out.write("END NETS" + after)
    print(f"eco_special_def: {len(routed_entries)} nets from the routed DEF, {len(held)} held nets given back")


def blockages(args):
    """Write the li1 and met1 shapes of the nets on met5, as rectangles in microns."""
    text = open(args.defin).read()
    widths, rules = read_widths(args.tech_lef, text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    _, entries, _ = sections(text)
    rects = []
    nets = []
    for entry in entries:
        wiring = entry.partition("+ ROUTED")[2]
        if not re.search(r"\bmet5\b|\bM4M5_\w+", wiring):
            continue
        nets.append(net_name(entry))
        special = special_entry(entry, widths, rules)
        for element in re.findall(r"(?:ROUTED|NEW)[ ]+(li1|met1)[ ]+(\d+)[ ]+((?:\([ ]*-?\d+[ ]+-?\d+(?:[ ]+-?\d+)?[ ]*\)[ ]*)+)(\w+_\w+)?", special):
            layer, width, points, via = element
            width = int(width)
            coordinates = [tuple(int(v) for v in p.split()) for p in re.findall(r"\(([^()]*)\)", points)]
            if via:
                x, y = coordinates[-1][:2]
                rects.append((x - 200, y - 200, x + 200, y + 200))
            for (x1, y1, *e1), (x2, y2, *e2) in zip(coordinates, coordinates[1:]):
                half = width // 2
                rects.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (li1|met1) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", special):
            rects.append((int(x1), int(y1), int(x2), int(y2)))
    with open(args.out, "w") as out:
        for x1, y1, x2, y2 in rects:
            out.write(f"{x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}\n")
    with open(args.out + ".nets", "w") as out:
        out.write("\n".join(nets) + "\n")
    print(f"eco_special_def: {len(nets)} nets on met5, {len(rects)} li1 and met1 shapes of them")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="defin", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--frozen", required=True, help="nets that had wires on met5 at the start")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="defin", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--held", required=True)
    splice_parser.add_argument("--out", required=True)
    blockage_parser = commands.add_parser("blockages")
    blockage_parser.add_argument("--def", dest="defin", required=True)
    blockage_parser.add_argument("--tech-lef", required=True)
    blockage_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "blockages": blockages}[args.command](args)


if __name__ == "__main__":
    main()
