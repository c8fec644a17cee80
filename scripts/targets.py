#!/usr/bin/env python3
"""Targets across both levels"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Limits
# SRAMs stand at least 60 um apart, as the floorplan document asks.
CHANNEL_LIMIT_UM = 50.0
SRAM_GAP_UM = 60.0
HOLD_SHARE_PCT = 2.0
ASPECT_RANGE = (1.0, 1.25)
CHAIN_LIMIT = 450
INSERTION_LIMIT_NS = 7.0
SKEW_LIMIT_NS = 0.8
# Project goal at the slow corner, reported beside the limit (README, Release 2.1)
SKEW_GOAL_NS = 0.4
SKEW_GOAL_CORNER = "ss_100C_1v60"
TAP_SPREAD_NS = 0.150
IR_LIMIT_PCT = 3.0
# The top's solve loads each partition copy with at least the partition's measured power,
# rounded up by no more than this share
PARTITION_POWER_ROUNDING_PCT = 2.0
# Each partition sends 16 ghost bits to each neighbour. Quarters 0 and 3 face
# the sector's edges on group B, so four quarters give six directions.
GHOST_BITS = 16
GHOST_DIRECTIONS = 6
ROTATED = {"W", "E", "FW", "FE"}
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MX90": "FW", "MY90": "FE"}


class Unreadable(Exception):
    pass


results = []


def verdict(ok):
    return "INFO" if ok is None else "PASS" if ok else "FAIL"


def judge(name, ok, detail):
    """Record a target; ok is None for a figure that is reported only."""
    results.append((name, ok, detail))
    print(f"{verdict(ok)} {name}: {detail}", flush=True)


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text(errors="replace")


def run(name, step):
    """Judge one target, and fail it when its inputs can't be read."""
    try:
        step()
    except Unreadable as error:
        judge(name, False, f"can't run: {error}")


# Hold buffers and utilization
def hold_share(level, layout):
    text = read(layout)
    match = re.search(r"^hold cells (\d+), ([\d.]+) um2, ([\d.]+) % of the cell area$", text, re.M)
    if not match:
        raise Unreadable(f"no hold cell line in {layout}")
    count, area, share = int(match[1]), float(match[2]), float(match[3])
    judge(f"hold_share_{level}", share < HOLD_SHARE_PCT,
          f"{count} hold cells, {area} um2, {share}% of the cell area against under {HOLD_SHARE_PCT}%")


def utilization(layout):
    text = read(layout)
    match = re.search(r"^utilization ([\d.]+) %", text, re.M)
    if not match:
        raise Unreadable(f"no utilization line in {layout}")
    judge("final_utilization_quarter", None, f"{match[1]}% with taps and diodes")


# Outline and macros
def lef_macros(paths):
    macros = {}
    for path in paths:
        text = read(path)
        for block in re.finditer(r"^MACRO (\S+)\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", block[2], re.M)
            if not size:
                raise Unreadable(f"macro {block[1]} of {path} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END\s+\1\s*$", block[2], re.M | re.S):
                use = re.search(r"^\s*USE (\w+)", pin[2], re.M)
                pins[pin[1]] = use[1] if use else "SIGNAL"
            macros[block[1]] = {"size": (float(size[1]), float(size[2])), "pins": pins}
    return macros


def aspect(lef, cell):
    macros = lef_macros([lef])
    if cell not in macros:
        raise Unreadable(f"no macro {cell} in {lef}")
    width, height = macros[cell]["size"]
    ratio = width / height
    low, high = ASPECT_RANGE
    judge("aspect_quarter", low <= ratio <= high,
          f"{width} x {height} um, width over height {ratio:.3f} against {low} to {high}")


def def_components(path, masters):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"no UNITS or COMPONENTS section in {path}")
    scale = float(units[1])
    placed = {}
    for statement in section[1].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise Unreadable(f"macro {words[1]} of {path} is not placed")
        placed[words[1]] = (words[2], int(match[1]) / scale, int(match[2]) / scale, match[3])
    return placed


def doc_macros(path, masters_by_instance):
    """Read the Macros table of the floorplan document."""
    text = read(path)
    section = re.search(r"^Macros\n-+\n(.*?)\n\S[^\n]*\n[-=~]+\n", text, re.M | re.S)
    if not section:
        raise Unreadable(f"no Macros section in {path}")
    placed = {}
    for name, orient, x, y in re.findall(
            r"^\s*\* - ``([^`]+)``\n\s*- (\S+)\n\s*- ([\d.]+), ([\d.]+)\n", section[1], re.M):
        if orient not in DEF_ORIENT:
            raise Unreadable(f"orientation {orient} of {name} in {path} is unknown")
        if name not in masters_by_instance:
            raise Unreadable(f"{name} of {path} is not a macro of the layout")
        placed[name] = (masters_by_instance[name], float(x), float(y), DEF_ORIENT[orient])
    if not placed:
        raise Unreadable(f"no rows in the Macros table of {path}")
    return placed


def boxes(placed, macros):
    result = {}
    for name, (master, x, y, orient) in placed.items():
        width, height = macros[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        result[name] = (x, y, x + width, y + height)
    return result


def neighbour_gaps(box):
    """Gaps between macros that face each other with no macro between them."""
    gaps = {}
    names = sorted(box)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box[first], box[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                left, right = (a, b) if a[axis] < b[axis] else (b, a)
                gap = right[axis] - left[axis + 2]
                between = [left[axis + 2], right[axis]]
                blocked = False
                for third in names:
                    if third in (first, second):
                        continue
                    c = box[third]
                    if c[axis + 2] > between[0] and c[axis] < between[1] and c[other + 2] > low and c[other] < high:
                        blocked = True
                if not blocked:
                    gaps[(first, second)] = round(gap, 3)
    return gaps


def channels(final_def, doc, lefs, partition_cell):
    macros = lef_macros(lefs)
    placed = def_components(final_def, macros)
    if not placed:
        raise Unreadable(f"no macros in {final_def}")
    measured = neighbour_gaps(boxes(placed, macros))
    documented = neighbour_gaps(boxes(doc_macros(doc, {name: item[0] for name, item in placed.items()}), macros))

    def kind(pair):
        partitions = [placed[name][0] == partition_cell for name in pair]
        return "partition" if all(partitions) else "sram" if not any(partitions) else "mixed"

    print("macro gaps (um), layout and floorplan document:")
    for pair, gap in sorted(measured.items(), key=lambda item: item[1]):
        print(f"    {pair[0]:24} {pair[1]:24} {gap:9.2f} {documented.get(pair, float('nan')):9.2f}")
    judge("macro_gap_minimum", min(measured.values()) > 0,
          f"{min(measured.values()):.2f} um, between {' and '.join(min(measured, key=measured.get))}")
    partition = {pair: gap for pair, gap in measured.items() if kind(pair) == "partition"}
    sram = {pair: gap for pair, gap in measured.items() if kind(pair) == "sram"}
    judge("partition_channels", bool(partition) and max(partition.values()) <= CHANNEL_LIMIT_UM,
          f"{len(partition)} channels of {min(partition.values(), default=0):.2f} to "
          f"{max(partition.values(), default=0):.2f} um against at most {CHANNEL_LIMIT_UM}")
    judge("sram_gaps", bool(sram) and min(sram.values()) >= SRAM_GAP_UM,
          f"{len(sram)} gaps, the narrowest {min(sram.values(), default=0):.2f} um against at least {SRAM_GAP_UM}")
    differ = [f"{a}/{b} {gap:.2f} against {documented.get((a, b), 'none')}"
              for (a, b), gap in measured.items() if abs(gap - documented.get((a, b), -1e9)) > 0.01]
    differ += [f"{a}/{b} only in the document" for (a, b) in documented if (a, b) not in measured]
    judge("macro_gaps_documented", not differ, f"{len(differ)} of {len(measured)} gaps differ {differ[:3]}")


# Floorplan check of a final layout
def floorplan_check(level, log, names):
    text = read(log)
    count = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    status = re.search(r"^exit (\d+)$", text, re.M)
    if not count or not status:
        raise Unreadable(f"{log} has no count line or exit status")
    lines = {key.split()[1]: (key.split()[0], detail)
             for key, detail in re.findall(r"^((?:PASS|FAIL) \S+?): (.*)$", text, re.M)}
    failures = [f"{name}: {detail}" for name, (verdict, detail) in lines.items() if verdict == "FAIL"]
    for name in names:
        if name in lines:
            judge(f"{name}_{level}", lines[name][0] == "PASS", lines[name][1])
        else:
            judge(f"{name}_{level}", False, f"not checked, {failures[:1]}")
    judge(f"floorplan_check_{level}", int(count[2]) == 0 and status[1] == "0",
          f"{count[1]} passed, {count[2]} failed, exit {status[1]}")


# Scan chains
def chains(reports):
    lengths = {}
    for report, copies in reports:
        text = read(report)
        rows = re.findall(r"^(\S+)\s+(\d+)\s+(\d+)\s", text, re.M)
        if not rows or not text.startswith("clock"):
            raise Unreadable(f"no chain rows in {report}")
        for copy in range(copies):
            for clock, chain, flops in rows:
                lengths[(report, copy, int(chain))] = int(flops)
    longest = max(lengths.values())
    judge("chain_lengths", longest <= CHAIN_LIMIT,
          f"{len(lengths)} chains, the longest {longest} flops against at most {CHAIN_LIMIT}")


# Clock figures of the flat runs
def read_summary(path):
    figures = {}
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ghost" and len(words) == 5:
            figures[("ghost", words[1])] = [float(word) for word in words[2:]]
        elif words[0].startswith("class_") and len(words) == 3:
            figures[("class", words[0][len("class_"):])] = words[1:]
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise Unreadable(f"unparsed line in {path}: {line}")
    for name in ("hierarchy", "test_run", "clock_insertion", "clock_skew"):
        if name not in figures:
            raise Unreadable(f"no {name} in {path}")
    return figures


def clock_figures(summaries):
    for path in summaries:
        figures = read_summary(path)
        label = Path(path).stem
        if figures["hierarchy"] != "1" or figures["test_run"] != "0":
            raise Unreadable(f"{path} is not a hierarchical run on extracted parasitics")
        for name in ("tap_spread_late", "tap_spread_early", "ghost_hold_wns"):
            if name not in figures:
                raise Unreadable(f"no {name} in {path}")
        insertion = float(figures["clock_insertion"])
        skew = float(figures["clock_skew"])
        judge(f"insertion_{label}", insertion <= INSERTION_LIMIT_NS,
              f"{insertion:.3f} ns against at most {INSERTION_LIMIT_NS}")
        judge(f"skew_{label}", skew <= SKEW_LIMIT_NS,
              f"{skew:.3f} ns over {figures['clock_flops']} flops against at most {SKEW_LIMIT_NS}"
              f" ({figures['clock_skew_derated']} ns with both derates)")
        if label.endswith(SKEW_GOAL_CORNER):
            judge(f"skew_goal_{label}", None,
                  f"{skew:.3f} ns against the project's goal of {SKEW_GOAL_NS} ns, "
                  f"{'met' if skew <= SKEW_GOAL_NS else 'missed'}")
        spread = max(float(figures["tap_spread_late"]), float(figures["tap_spread_early"]))
        judge(f"tap_spread_{label}", spread <= TAP_SPREAD_NS,
              f"{1000 * spread:.1f} ps between the four taps against at most {1000 * TAP_SPREAD_NS:.0f}")
        ghosts = {key[1]: value for key, value in figures.items() if isinstance(key, tuple) and key[0] == "ghost"}
        complete = len(ghosts) == GHOST_DIRECTIONS and all(value[0] == GHOST_BITS for value in ghosts.values())
        worst = min((value[2] for value in ghosts.values()), default=float("nan"))
        judge(f"ghost_hold_{label}", complete and worst >= 0,
              f"{len(ghosts)} directions of {sorted({int(value[0]) for value in ghosts.values()})} bits, "
              f"worst hold slack {worst:.3f} ns")


# Static drop of both levels
def partition_drop(report, final_def):
    data = json.loads(read(report))
    digest = hashlib.sha256(Path(final_def).read_bytes()).hexdigest() if Path(final_def).is_file() else None
    inputs = data.get("inputs", {})
    used = [value for key, value in inputs.items() if key.endswith(".def")]
    if digest is None or digest not in used:
        raise Unreadable(f"{report} was not made on the current {final_def}")
    items = data.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match[1]] = float(value[1])
    if not drops:
        raise Unreadable(f"{report} has no drop per rail in its ir check")
    power = data.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise Unreadable(f"{report} has no power_mw figure")
    power_check = data.get("checks", {}).get("power")
    if power_check is not None and power_check.get("status") != "pass":
        raise Unreadable(f"{report} gives power_mw from a power check that did not pass")
    return drops, float(power)


def partition_power(ir_dir, report, measured):
    text = read(Path(ir_dir) / "quarter_power.txt").strip()
    try:
        used = float(text)
    except ValueError:
        raise Unreadable(f"{ir_dir}/quarter_power.txt holds no power: {text!r}")
    high = measured * (1 + PARTITION_POWER_ROUNDING_PCT / 100)
    judge("ir_partition_power", measured <= used <= high,
          f"the top's solve loads each partition with {used:.3f} mW, and {report} measured {measured:.3f} mW "
          f"(from {measured:.3f} to {high:.3f} mW allowed)")


def top_drop(ir_dir, net, instances):
    csv_text = read(Path(ir_dir) / f"{net}.voltage.csv")
    sources = read(Path(ir_dir) / f"{net}.vsrc")
    nominal = {float(line.split(",")[3]) for line in sources.splitlines() if line.strip()}
    if len(nominal) != 1:
        raise Unreadable(f"{net}.vsrc gives {len(nominal)} source voltages")
    nominal = nominal.pop()
    lines = csv_text.splitlines()
    if not lines or not lines[0].startswith("Instance,"):
        raise Unreadable(f"{net}.voltage.csv has no header")
    drops = {}
    for line in lines[1:]:
        fields = line.split(",")
        if fields[0] in instances:
            drops[fields[0]] = max(drops.get(fields[0], 0.0), abs(float(fields[-1]) - nominal))
    if set(drops) != set(instances):
        raise Unreadable(f"{net}.voltage.csv lacks {sorted(set(instances) - set(drops))}")
    return nominal, drops


def ir_drop(ir_dir, top_nets, report, final_def, partition_lef, partition_cell, instances):
    supply = {}
    for net in top_nets:
        nominal, drops = top_drop(ir_dir, net, instances)
        supply[net] = (nominal, drops)
    rails = [nominal for nominal, _ in supply.values() if nominal > 0]
    if len(rails) != 1:
        raise Unreadable(f"the top's nets {top_nets} give no single supply voltage")
    voltage = rails[0]
    pins = lef_macros([partition_lef])[partition_cell]["pins"]
    inner, measured = partition_drop(report, final_def)
    partition_power(ir_dir, report, measured)
    for net in top_nets:
        nominal, drops = supply[net]
        use = "POWER" if nominal > 0 else "GROUND"
        inner_net = [pin for pin, kind in pins.items() if kind == use]
        if len(inner_net) != 1 or inner_net[0] not in inner:
            raise Unreadable(f"no single {use} pin of {partition_cell} with a drop in {report}")
        inner_pct = inner[inner_net[0]]
        worst = max(drops, key=drops.get)
        top_pct = 100 * drops[worst] / voltage
        total = top_pct + inner_pct
        judge(f"ir_drop_{net}", total < IR_LIMIT_PCT,
              f"{total:.3f}% at {worst}: the top's {1000 * drops[worst]:.2f} mV ({top_pct:.3f}%) at its "
              f"supply pins and the partition's {inner_pct:.3f}% on {inner_net[0]}, against under {IR_LIMIT_PCT}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quarter-layout", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--quarter-lef", required=True)
    parser.add_argument("--quarter-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--floorplan-doc", required=True)
    parser.add_argument("--quarter-check", required=True)
    parser.add_argument("--top-check", required=True)
    parser.add_argument("--quarter-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--flat-summaries", nargs="+", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--top-supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--quarter-signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    partition_cell = "tsp_quarter"
    instances = [f"u_quarter{index}" for index in range(4)]

    run("hold_share_quarter", lambda: hold_share("quarter", args.quarter_layout))
    run("hold_share_top", lambda: hold_share("top", args.top_layout))
    run("final_utilization_quarter", lambda: utilization(args.quarter_layout))
    run("aspect_quarter", lambda: aspect(args.quarter_lef, partition_cell))
    run("floorplan_check_quarter",
        lambda: floorplan_check("quarter", args.quarter_check, ["start_utilization", "chains"]))
    run("floorplan_check_top", lambda: floorplan_check("top", args.top_check, ["keep_out", "chains"]))
    run("channels", lambda: channels(args.top_def, args.floorplan_doc, args.macro_lefs, partition_cell))
    run("chain_lengths", lambda: chains([(args.quarter_chains, len(instances)), (args.top_chains, 1)]))
    run("clock_figures", lambda: clock_figures(args.flat_summaries))
    run("ir_drop", lambda: ir_drop(args.top_ir, args.top_supplies, args.quarter_signoff, args.quarter_def,
                                   args.quarter_lef, partition_cell, instances))

    failed = [name for name, ok, _ in results if ok is False]
    passed = [name for name, ok, _ in results if ok]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{verdict(ok)} {name}: {detail}\n" for name, ok, detail in results))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
