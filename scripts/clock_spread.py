#!/usr/bin/env python3
"""Spread of the clock arrivals of the top's clk flops"""

import argparse
import sys

# The reg_clk flops arrive under this, far from the clk flops
CLK_FLOOR_NS = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("--show", type=int, default=4)
    args = parser.parse_args()
    rows = []
    with open(args.arrivals) as handle:
        for line in handle:
            arrival, x, y, name = line.split(None, 3)
            if float(arrival) > CLK_FLOOR_NS:
                rows.append((float(arrival), int(x), int(y), name.strip()))
    if not rows:
        print("clock spread: no clk flop in the file")
        return 1
    rows.sort()
    print(f"clock spread: {len(rows)} clk flops, {rows[0][0]:.3f} to {rows[-1][0]:.3f} ns, "
          f"spread {rows[-1][0] - rows[0][0]:.3f} ns")
    for arrival, x, y, name in rows[:args.show] + rows[-args.show:]:
        print(f"    {arrival:.3f} ns at {x}, {y} um  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
