#!/usr/bin/env python3
"""Write a sed script for the registers behind lockup latches of a flat netlist.

Each line of the template that holds LOCKUP_REGISTER is written once for every register whose
scan input a lockup latch drives, with the register's instance name escaped for a sed address;
the other lines are copied. The script fails where the netlist has no such register.
"""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\?\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
LOCKUP = re.compile(r"scan_lockup_\d+_\d+")
PLACEHOLDER = "LOCKUP_REGISTER"


def registers_behind_lockups(text):
    lockup_outputs = set()
    scan_inputs = {}
    for celltype, name, pins in INSTANCE.findall(text):
        nets = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if LOCKUP.fullmatch(name):
            if "Q" not in nets:
                raise SystemExit(f"lockup latch {name} ({celltype}) has no Q pin")
            lockup_outputs.add(nets["Q"])
        elif "SCD" in nets:
            scan_inputs[name] = nets["SCD"]
    return sorted(name for name, net in scan_inputs.items() if net in lockup_outputs)


def sed_escape(name):
    return re.sub(r"([\\.$*\[\]^/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("template", type=Path)
    arguments = parser.parse_args()
    registers = registers_behind_lockups(arguments.netlist.read_text())
    if not registers:
        sys.exit(f"{arguments.netlist}: no register behind a lockup latch")
    lines = []
    for line in arguments.template.read_text().splitlines():
        if PLACEHOLDER in line:
            lines += [line.replace(PLACEHOLDER, sed_escape(name)) for name in registers]
        else:
            lines.append(line)
    print("\n".join(lines))
    print(f"{len(registers)} registers behind lockup latches, {registers[0]} first", file=sys.stderr)


if __name__ == "__main__":
    main()
