#!/usr/bin/env python3
"""Block power on the sign-off workload against release 2.0's target"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Release 2.0's target is 15% below release 1.1's 209.895 mW on the same workload and window.
RELEASE_1_1_MW = 209.895
POWER_LIMIT_MW = 178.4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the top's sign-off power check")
    parser.add_argument("--limit", type=float, default=POWER_LIMIT_MW)
    args = parser.parse_args()

    path = Path(args.report)
    print(f"power target: reading {path}", flush=True)
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
    except FileNotFoundError:
        print(f"FAIL power_target: can't run: {path} is missing")
        return 1
    except (ValueError, KeyError, TypeError) as error:
        print(f"FAIL power_target: can't run: {path} gives no power_mw ({error!r})")
        return 1
    if not math.isfinite(power) or power <= 0:
        print(f"FAIL power_target: {path} gives power_mw {power}, not a measurement")
        return 1
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        print(f"FAIL power_target: the power check of {path} ended {status}, not pass")
        return 1

    # A run without the partitions' own figures would leave out four copies of the partition.
    notes = report["checks"]["power"].get("notes", [])
    partitions = [note for note in notes if re.match(r"each tsp_quarter counts with the [0-9.]+ mW of its own run", note)]
    if not partitions:
        print(f"FAIL power_target: the power check of {path} does not count the partitions' own power")
        return 1
    print(f"power target: {partitions[0]}")

    change = 100.0 * (power / RELEASE_1_1_MW - 1.0)
    ok = power <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} power_target: {power:.3f} mW against at most {args.limit} mW, "
          f"{change:+.1f}% against release 1.1's {RELEASE_1_1_MW} mW")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
