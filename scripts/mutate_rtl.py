#!/usr/bin/env python3
# Mutated copy of an RTL file

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with one text changed on one line.")
    parser.add_argument("source", type=Path)
    parser.add_argument("--line", type=int, required=True, help="line number, from 1")
    parser.add_argument("--old", required=True, help="text that the line holds exactly once")
    parser.add_argument("--new", required=True, help="text that takes its place")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    # Refuse a change that does not land on exactly one place
    lines = args.source.read_text().splitlines(keepends=True)
    if not 1 <= args.line <= len(lines):
        sys.exit(f"mutate_rtl: {args.source} has no line {args.line}")
    text = lines[args.line - 1]
    count = text.count(args.old)
    if count != 1:
        sys.exit(f"mutate_rtl: line {args.line} of {args.source} holds '{args.old}' {count} times, not once")
    if args.old == args.new:
        sys.exit("mutate_rtl: the new text is the old one")

    # Write the copy
    lines[args.line - 1] = text.replace(args.old, args.new)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"mutate_rtl: {args.output} line {args.line}: '{args.old}' became '{args.new}'")


if __name__ == "__main__":
    main()
