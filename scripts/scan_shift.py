#!/usr/bin/env python3
"""Scan shift simulation of a netlist."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

SHIFT_PERIOD_NS = 40


def log(message):
    print(f"scan shift: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def read_ports(netlist, top):
    """Return {name: (direction, width)} of the top module's ports."""
    ports = {}
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$\\\[\]]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    return ports


def read_chains(argument):
    """Return [(clock, chain, flops)] from a chain report, given as FILE or FILE+OFFSET."""
    report, _, offset = argument.partition("+")
    offset = int(offset or 0)
    if not pathlib.Path(report).is_file():
        fail(f"{report} is missing")
    chains = []
    with open(report) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split()[:3] != ["clock", "chain", "flops"]:
        fail(f"{report} does not start with the header 'clock chain flops'")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{report}:{number}: cannot read '{line}'")
        chains.append((fields[0], int(fields[1]) + offset, int(fields[2])))
    if not chains:
        fail(f"{report} lists no chain")
    return chains


def write_bench(path, top, ports, chains, held):
    longest = max(flops for _, _, flops in chains)
    shifts = 3 * longest
    clocks = sorted({clock for clock, _, _ in chains})
    scan_width = ports["scan_in"][1]

    lines = ["// Scan shift bench", "", "`timescale 1ns / 1ps", "", "module scan_shift_bench;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int PERIOD = {SHIFT_PERIOD_NS};")
    lines.append("  localparam int INDEX [CHAINS] = '{" + ", ".join(str(chain) for _, chain, _ in chains) + "};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(flops) for _, _, flops in chains) + "};")
    lines.append("")
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  logic [{scan_width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{ports['scan_out'][1] - 1}:0] scan_out;")

    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input" and name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        elif direction == "input":
            value = held.get(name, 0)
            connections.append(f"    .{name}({width}'d{value})")
        else:
            connections.append(f"    .{name}()")
    lines.append("")
    lines.append("  // Every clock runs at the shift rate, and the other inputs are held")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    lines.append("""
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  bit stream [CHAINS][SHIFTS + 1];
  int errors [CHAINS];
  int known_early [CHAINS];
  int seed;
  int failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Draw a random pattern, its complement and a second random pattern
    // The complement puts a 0 and a 1 of every bit through every flop.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LONGEST; bit_index++) begin
        stream[chain][bit_index] = 1'($urandom_range(1, 0));
        stream[chain][bit_index + LONGEST] = !stream[chain][bit_index];
      end
      for (int bit_index = 2 * LONGEST; bit_index <= SHIFTS; bit_index++) begin
        stream[chain][bit_index] = 1'($urandom_range(1, 0));
      end
      scan_in[INDEX[chain]] = stream[chain][0];
    end

    // Shift, compare after each edge and drive the next bit
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[INDEX[chain]];
        if (shift < LENGTH[chain]) begin
          if (!$isunknown(observed) && known_early[chain] == 0) known_early[chain] = shift;
        end else if (observed !== stream[chain][shift - LENGTH[chain]]) begin
          if (errors[chain] < 3)
            $display("scan shift: chain %0d after %0d shifts: scan_out is %b, expected %b",
                     INDEX[chain], shift, observed, stream[chain][shift - LENGTH[chain]]);
          errors[chain]++;
        end
        scan_in[INDEX[chain]] = stream[chain][shift];
      end
      if (shift % LONGEST == 0) $display("scan shift: %0d of %0d shifts", shift, SHIFTS);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && known_early[chain] == 0) begin
        $display("scan shift: PASS chain %0d, %0d flops, %0d bits out after exactly %0d shifts",
                 INDEX[chain], LENGTH[chain], SHIFTS - LENGTH[chain] + 1, LENGTH[chain]);
      end else begin
        failed++;
        if (known_early[chain] != 0)
          $display("scan shift: FAIL chain %0d, scan_out known after %0d shifts, before its %0d flops",
                   INDEX[chain], known_early[chain], LENGTH[chain]);
        if (errors[chain] != 0)
          $display("scan shift: FAIL chain %0d, %0d flops, %0d of %0d bits wrong",
                   INDEX[chain], LENGTH[chain], errors[chain], SHIFTS - LENGTH[chain] + 1);
      end
    end
    $display("scan shift: %0d chains passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule""")
    path.write_text("\n".join(lines) + "\n")
    return shifts


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="REPORT[+OFFSET]",
                        help="chain report of the flow, its chain numbers raised by OFFSET")
    parser.add_argument("--out", required=True, help="folder for the bench and the log")
    parser.add_argument("--blocks", nargs="+", default=[], help="netlists of the blocks that the top places")
    parser.add_argument("--models", nargs="+", required=True, help="cell models")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at VALUE, such as scan_en=1")
    parser.add_argument("--define", action="append", default=[], help="macro for the cell models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, *args.blocks, *args.models]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    # Read the ports and the chains
    ports = read_ports(args.netlist, args.top)
    if not ports:
        fail(f"no module {args.top} with ports in {args.netlist}")
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if name not in ports or ports[name][0] != "input":
            fail(f"{args.top} has no input {name} to hold")
        held[name] = int(value, 0)
    if held.get("scan_en") != 1:
        fail("scan_en must be held at 1")
    chains = [chain for argument in args.chains for chain in read_chains(argument)]
    for clock, chain, flops in chains:
        if clock not in ports:
            fail(f"chain {chain} is on {clock}, which {args.top} lacks as a port")
        if chain >= min(ports["scan_in"][1], ports["scan_out"][1]):
            fail(f"chain {chain} has no scan_in or scan_out bit")
        if flops == 0:
            fail(f"chain {chain} holds no flop")
    numbers = [chain for _, chain, _ in chains]
    if len(set(numbers)) != len(numbers):
        fail("the chain reports list a chain twice")
    unlisted = sorted(set(range(ports["scan_out"][1])) - set(numbers))
    if unlisted:
        fail(f"no chain report lists scan_out bits {unlisted}")
    log(f"{len(chains)} chains of {args.top} from {', '.join(args.chains)}, "
        f"{sum(flops for _, _, flops in chains)} flops, {min(f for _, _, f in chains)} to "
        f"{max(f for _, _, f in chains)} a chain")

    # Write the bench and its file list
    bench = out / "scan_shift_bench.sv"
    shifts = write_bench(bench, args.top, ports, chains, held)
    file_list = out / "files.f"
    entries = [f"+define+{define}" for define in args.define]
    entries += [str(pathlib.Path(path).resolve()) for path in [*args.models, *args.blocks, args.netlist]]
    entries.append(str(bench.resolve()))
    file_list.write_text("\n".join(entries) + "\n")
    log(f"{shifts} shifts of {SHIFT_PERIOD_NS} ns, bench in {bench}")

    # Run the simulation
    template = args.simulator.replace("{files}", str(file_list)).replace("{top}", "scan_shift_bench")
    command = shlex.split(template) + [f"+seed={args.seed}"]
    log_path = out / "scan_shift.log"
    start = time.monotonic()
    with open(log_path, "w") as log_file:
        status = subprocess.call(command, stdout=log_file, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("scan shift:"):
            print(line, flush=True)

    # Judge by the exit code and the bench's own summary
    summary = re.findall(r"^scan shift: (\d+) chains passed, (\d+) failed$", text, re.MULTILINE)
    if status != 0:
        fail(f"the simulation exited with {status} after {seconds:.0f} s, see {log_path}")
    if len(summary) != 1 or summary[0] != (str(len(chains)), "0"):
        fail(f"the bench gave no clean summary, see {log_path}")
    log(f"done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
