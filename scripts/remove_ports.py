#!/usr/bin/env python3
"""Netlist copy without some outputs."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist and turn some of its outputs into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output to take off the port list")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Find the header of the top module
    header = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if header is None:
        sys.exit(f"remove ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    # Drop the ports from the header
    for port in args.port:
        if port not in names:
            sys.exit(f"remove ports: {args.top} has no port {port}")
        names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    # Declare each dropped output as a wire of the same width
    body_start = start + len(",\n    ".join(names))
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"remove ports: {port} is not declared as exactly one output of {args.top}")
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as file:
        file.write(text)
    print(f"remove ports: {args.output} is {args.top} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
