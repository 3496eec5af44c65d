#!/usr/bin/env python3
# Enable duty table from the monitor's log

import argparse
import re
import sys
from pathlib import Path

# Edges counted in the window may differ from its length in periods by the edges at its ends
EDGE_SLACK = 2


def fail(message):
    raise SystemExit(f"ERROR: {message}")


def read_log(path):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    duty = {}
    complaints = []
    verdict = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("FIGURE virus_"):
            match = re.fullmatch(r"FIGURE (virus_(?:search_)?(?:start|end)_ns) (\d+)", line.strip())
            if not match:
                fail(f"{path}:{number}: cannot read '{line}'")
            if match.group(1) in figures:
                fail(f"{path}:{number}: {match.group(1)} is printed twice")
            figures[match.group(1)] = int(match.group(2))
        elif line.startswith("DUTY "):
            fields = line.split()
            if len(fields) != 6 or not all(f.isdigit() for f in fields[3:]):
                fail(f"{path}:{number}: cannot read '{line}'")
            key = (fields[1], fields[2])
            if key in duty:
                fail(f"{path}:{number}: {key[0]} {key[1]} is reported twice")
            duty[key] = tuple(int(f) for f in fields[3:])
        elif line.startswith("enable_duty: ") and "counting" not in line:
            complaints.append(line)
        elif line.strip() == "BENCH PASS":
            verdict = True
    return figures, duty, complaints, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--from-ns", type=int, required=True)
    parser.add_argument("--to-ns", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--banks", nargs="+", required=True, help="unit:bank of every bank that must be reported")
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the part, which the ID register reports")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # read the run
    print(f"reading {args.log}")
    figures, duty, complaints, verdict = read_log(args.log)
    if not verdict:
        fail(f"{args.log} has no BENCH PASS")
    for line in complaints:
        print(line)
    if complaints:
        fail(f"the monitor reported {len(complaints)} problems")

    # check the window against the bench's own figures
    for name, value in (("virus_start_ns", args.from_ns), ("virus_end_ns", args.to_ns)):
        if name not in figures:
            fail(f"{args.log} has no FIGURE {name}")
        if figures[name] != value:
            fail(f"the run's FIGURE {name} is {figures[name]}, the monitor was given {value}")
    print(f"window {args.from_ns} to {args.to_ns} ns matches the run's figures")

    # check the lanes of the run against the part's count
    lanes = {unit for unit, _ in duty if re.fullmatch(r"lane\d+", unit)}
    print(f"{len(lanes)} lanes in the run, the ID register reports {args.lanes}")
    if len(lanes) != args.lanes:
        fail(f"{args.log} reports {len(lanes)} lanes and the ID register reports {args.lanes} lanes")

    # check every bank
    expected = []
    for item in args.banks:
        unit, _, bank = item.partition(":")
        if not unit or not bank:
            fail(f"bank '{item}' is not unit:bank")
        expected.append((unit, bank))
    for key in duty:
        if key not in expected:
            fail(f"{args.log} reports {key[0]} {key[1]}, which is not an expected bank")
    window_cycles = (args.to_ns - args.from_ns) / args.period_ns
    rows = []
    for unit, bank in expected:
        if (unit, bank) not in duty:
            fail(f"{args.log} has no DUTY line for {unit} {bank}")
        registers, high, total = duty[(unit, bank)]
        if total == 0:
            fail(f"{unit} {bank} counted zero cycles")
        if registers == 0:
            fail(f"{unit} {bank} has no registers")
        if high > total:
            fail(f"{unit} {bank} is high in {high} of {total} cycles")
        if abs(total - window_cycles) > EDGE_SLACK:
            fail(f"{unit} {bank} counted {total} cycles in a window of {window_cycles:.1f} periods")
        rows.append((unit, bank, registers, high / total))

    # write the table
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as out:
        out.write("unit\tbank\tregisters\tduty\n")
        for unit, bank, registers, duty_share in rows:
            out.write(f"{unit}\t{bank}\t{registers}\t{duty_share:.5f}\n")
    print(f"{len(rows)} banks over {total} cycles written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
