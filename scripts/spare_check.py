#!/usr/bin/env python3
"""Spare map against the plan"""

import argparse
import collections
import sys

STRONG = {"buf_8", "buf_16"}
FLOP_PREFIX = "sdfxtp"
TIE = "conb_1"


def fail_input(message):
    print(f"spare check: ERROR {message}")
    sys.exit(2)


def read_plan(path):
    recipes = {}
    islands = {}
    try:
        handle = open(path)
    except OSError as error:
        fail_input(f"cannot read the plan: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "recipe":
                counts = collections.Counter()
                for entry in words[2:]:
                    kind, count = entry.split(":")
                    counts[kind] += int(count)
                recipes[words[1]] = counts
            elif words[0] == "island" and len(words) == 6:
                name, region, x, y, recipe = words[1:]
                if recipe not in recipes:
                    fail_input(f"{path}:{number} names no known recipe {recipe}")
                counts = collections.Counter(recipes[recipe])
                counts[TIE] += 1
                islands[name] = {"region": region, "x": float(x), "y": float(y), "counts": counts}
            else:
                fail_input(f"{path}:{number} cannot be read: {line.strip()}")
    if not islands:
        fail_input(f"{path} holds no island")
    return islands


def read_map(path):
    boxes = []
    cells = None
    spares = []
    try:
        handle = open(path)
    except OSError as error:
        fail_input(f"cannot read the map: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "keepout" and len(words) == 5:
                boxes.append(("keep-out", *map(float, words[1:])))
            elif words[0] == "macro" and len(words) == 7:
                boxes.append((words[1], *map(float, words[3:])))
            elif words[0] == "cells" and len(words) == 2:
                cells = int(words[1])
            elif words[0].startswith("spare_") and len(words) == 12:
                name, kind, island, x, y, status, dont_touch, tied, opened, clock, enable, chained = words
                spares.append({"name": name, "type": kind, "island": island, "x": float(x), "y": float(y),
                               "status": status, "dont_touch": dont_touch, "tied": tied, "open": opened,
                               "clock": clock, "enable": enable, "chained": chained})
            else:
                fail_input(f"{path}:{number} cannot be read: {line.strip()}")
    if cells is None or not boxes:
        fail_input(f"{path} lacks the cell count or the keep-out and macros")
    return boxes, cells, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--radius", type=float, default=40.0, help="largest distance of a spare from its island, um")
    parser.add_argument("--max-flops", type=int, default=70)
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 2.5), help="allowed share of the top's cells, %%")
    args = parser.parse_args()

    islands = read_plan(args.plan)
    boxes, cells, spares = read_map(args.map)
    failures = []

    # Compare the counts by island and type
    found = collections.defaultdict(collections.Counter)
    for spare in spares:
        found[spare["island"]][spare["type"]] += 1
    for name in sorted(set(islands) | set(found)):
        if name not in islands:
            failures.append(f"island {name} is not in the plan ({sum(found[name].values())} cells)")
            continue
        planned = islands[name]["counts"]
        for kind in sorted(set(planned) | set(found[name])):
            if planned[kind] != found[name][kind]:
                failures.append(f"island {name} has {found[name][kind]} {kind} against {planned[kind]} planned")

    # Check each spare's place, status and connections
    for spare in spares:
        island = islands.get(spare["island"])
        name = spare["name"]
        if island is not None:
            distance = abs(spare["x"] - island["x"]) + abs(spare["y"] - island["y"])
            if distance > args.radius:
                failures.append(f"{name} stands {distance:.1f} um from its island's place")
        for label, x1, y1, x2, y2 in boxes:
            if x1 <= spare["x"] <= x2 and y1 <= spare["y"] <= y2:
                failures.append(f"{name} stands over {label}")
        if spare["status"] not in ("FIRM", "LOCKED"):
            failures.append(f"{name} is {spare['status']}, not fixed")
        kind = spare["type"]
        if kind == TIE:
            continue
        if spare["tied"] != "1":
            failures.append(f"{name} has an input that is not tied")
        if kind.startswith(FLOP_PREFIX):
            for key, text in (("clock", "is not clocked from clk"), ("enable", "is not enabled from scan_en"),
                              ("chained", "is not on a scan chain")):
                if spare[key] != "1":
                    failures.append(f"{name} {text}")
        else:
            if spare["dont_touch"] != "1":
                failures.append(f"{name} is not kept from repair")
            if spare["open"] != "1":
                failures.append(f"{name} drives a load")

    # Check the totals and the islands that later register changes draw on
    totals = collections.Counter(spare["type"] for spare in spares if spare["type"] != TIE)
    flops = sum(count for kind, count in totals.items() if kind.startswith(FLOP_PREFIX))
    spare_count = sum(totals.values())
    share = 100.0 * spare_count / cells
    if flops > args.max_flops:
        failures.append(f"{flops} spare flops, over {args.max_flops}")
    if not args.share[0] <= share <= args.share[1]:
        failures.append(f"spares are {share:.2f}% of the cells, outside {args.share[0]} to {args.share[1]}%")
    response = [spare for spare in spares if islands.get(spare["island"], {}).get("region") == "response"]
    response_flops = sum(spare["type"].startswith(FLOP_PREFIX) for spare in response)
    response_strong = sum(spare["type"] in STRONG for spare in response)
    if response_flops < 10 or response_strong < 10:
        failures.append(f"the response islands hold {response_flops} flops and {response_strong} strong buffers, "
                        "against at least 10 each")
    for name, island in sorted(islands.items()):
        if island["region"] in ("channel_a", "channel_b"):
            strong = sum(found[name][kind] for kind in STRONG)
            if strong < 4:
                failures.append(f"channel island {name} holds {strong} strong buffers, against at least 4")

    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(totals.items()))
    print(f"spare check: {len(islands)} islands planned, {len(found)} found, {spare_count} spare cells "
          f"({share:.2f}% of {cells} cells), {flops} flops")
    print(f"spare check: {summary}")
    print(f"spare check: response islands {response_flops} flops and {response_strong} strong buffers")
    for failure in failures:
        print(f"spare check: FAIL {failure}")
    if failures:
        print(f"spare check: FAIL {len(failures)} differences from the plan")
        return 1
    print("spare check: PASS, every island matches the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
