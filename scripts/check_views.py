#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import pathlib
import re
import sys

MISSING_OBJECT = re.compile(r"not found|missing|unknown|no such|undefined|cannot find|could not find|"
                            r"does not exist|not defined|unresolved|black box", re.IGNORECASE)
ERROR_LINE = re.compile(r"^\s*(\[ERROR\b|Error\b|ERROR\b)")
WARNING_LINE = re.compile(r"^\s*(\[WARNING\b|Warning\b|WARNING\b)")
UNANNOTATED = re.compile(r"^Found (\d+) (partially )?unannotated drivers")
SDC_PORTS = re.compile(r"get_ports\s+(\{[^}]*\}|\S+?)\]")
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def read_log(path, failures):
    if not path.exists():
        failures.append(f"{path.name} is missing, so its session did not run")
        return []
    lines = path.read_text(errors="replace").splitlines()
    if "READ DONE" not in (line.strip() for line in lines):
        failures.append(f"{path.name} does not end its read, so a command failed or the tool stopped")
    for line in lines:
        if ERROR_LINE.match(line) or (WARNING_LINE.match(line) and MISSING_OBJECT.search(line)):
            failures.append(f"{path.name}: {line.strip()}")
    return lines


def read_ports(path, failures):
    views = {}
    if not path.exists():
        failures.append(f"{path.name} is missing")
        return views
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            failures.append(f"{path.name} line {number} cannot be read: {line!r}")
            continue
        view, name, direction = fields
        views.setdefault(view, {})[name] = direction.lower()
    return views


def sdc_ports(path, failures):
    if not path.exists():
        failures.append(f"{path} is missing")
        return set()
    names = set()
    for match in SDC_PORTS.finditer(path.read_text()):
        names.update(match.group(1).strip("{}").split())
    if not names:
        failures.append(f"{path.name} names no port")
    return names


def connected_pins(netlist, failures):
    """The pins of each instance of the netlist that connect to a net."""
    if not netlist.exists():
        failures.append(f"{netlist} is missing")
        return {}
    pins = {}
    for name, body in INSTANCE.findall(netlist.read_text()):
        pins[name.lstrip("\\")] = {pin for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net}
    return pins


def unannotated_drivers(lines, pins):
    """Count the unannotated drivers that the timer lists, less pins that the netlist leaves open."""
    counts, listed, current = [], {0: [], 1: []}, None
    for line in lines:
        match = UNANNOTATED.match(line)
        if match:
            counts.append(int(match.group(1)))
            current = len(counts) - 1
        elif current is not None and line.startswith(" ") and "/" in line:
            listed[current].append(line.strip())
        elif current is not None:
            current = None
    if len(counts) != 2:
        return None
    left = []
    for kind in (0, 1):
        if len(listed[kind]) != counts[kind]:
            return None
        left.append([driver for driver in listed[kind]
                     if driver.rsplit("/", 1)[0] not in pins or driver.rsplit("/", 1)[1] in pins[driver.rsplit("/", 1)[0]]])
    return counts, left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("read_dir", type=pathlib.Path)
    parser.add_argument("sessions", nargs="+", help="layout, then one timer session per corner")
    parser.add_argument("--sdc", nargs="+", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    args = parser.parse_args()
    failures = []
    pins = connected_pins(args.netlist, failures)

    # Logs: every session must finish, without errors or objects it could not find
    print("checking the read logs")
    for session in args.sessions:
        lines = read_log(args.read_dir / f"{session}.log", failures)
        warnings = [line for line in lines if WARNING_LINE.match(line)]
        print(f"  {session}: {len(lines)} lines, {len(warnings)} warnings")
        for line in warnings[:10]:
            print(f"    {line.strip()}")
        if session.startswith("timer_"):
            drivers = unannotated_drivers(lines, pins)
            if drivers is None:
                failures.append(f"{session}.log has no full report of unannotated drivers")
            else:
                counts, left = drivers
                print(f"    {counts[0]} unannotated drivers, {counts[0] - len(left[0])} of them open outputs")
                if left[0] or left[1]:
                    failures.append(f"{session}: {len(left[0])} unannotated and {len(left[1])} partially annotated "
                                    f"drivers on nets, such as {(left[0] + left[1])[0]}")
            for line in lines:
                if line.startswith("worst "):
                    print(f"    {line}")

    # Port lists of the abstract, each timing view and the netlist
    views = {}
    netlists = []
    for session in args.sessions:
        for view, ports in read_ports(args.read_dir / f"{session}.ports", failures).items():
            if view == "netlist":
                netlists.append(ports)
            elif view == "timing view":
                views[f"{session.removeprefix('timer_')} timing view"] = ports
            else:
                views[view] = ports
    if not netlists:
        failures.append("no session listed the netlist's ports")
    elif any(ports != netlists[0] for ports in netlists):
        failures.append("the netlist's ports differ between the corners' sessions")
    else:
        views["netlist"] = netlists[0]
    if "abstract" not in views:
        failures.append("no session listed the abstract's pins")

    # Supplies stand in the abstract alone
    supplies = {name for name, use in views.get("abstract", {}).items() if use in ("power", "ground")}
    print(f"supply pins of the abstract: {' '.join(sorted(supplies)) or 'none'}")
    if not supplies:
        failures.append("the abstract has no supply pin")
    signal = {view: {name: direction for name, direction in ports.items() if name not in supplies}
              for view, ports in views.items()}

    # Every port in every view, with one direction
    every = set().union(*(ports.keys() for ports in signal.values())) if signal else set()
    print(f"comparing {len(every)} signal ports over {', '.join(signal)}")
    for name in sorted(every):
        lacking = [view for view, ports in signal.items() if name not in ports]
        for view in lacking:
            failures.append(f"{name} is missing from the {view}")
        directions = {ports[name] for ports in signal.values() if name in ports}
        if len(directions) > 1:
            failures.append(f"{name} has directions {', '.join(sorted(directions))} in different views")

    # Ports that the constraints name
    for path in args.sdc:
        names = sdc_ports(path, failures)
        print(f"  {path.name}: {len(names)} ports named")
        for name in sorted(names - every):
            failures.append(f"{name} of {path.name} is missing from every view")

    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    if failures:
        print(f"HANDOFF READ FAIL: {len(failures)} fault{'' if len(failures) == 1 else 's'}")
        return 1
    print("HANDOFF READ PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
