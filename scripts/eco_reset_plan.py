#!/usr/bin/env python3
"""Plan of the metal-only reset ECO: which reset pins leave the reset tree, and what ties them high.

Compares the registers of the new synthesis with those of the start layout. A register whose
reset the RTL no longer has keeps its cell, and its RESET_B pin moves from the reset tree to a
constant-high net: an existing tie-high net, or the output of a spare inverter, NAND or NOR
whose inputs are already tied low. Registers are grouped by place, each group at most the
fanout that the net may take, and each group takes the nearest source with room for it.

usage: eco_reset_plan.py --synth NEW.v --def START.def --fanout N --output PLAN [--report FILE]

The plan has one line per constant-high net: NET SOURCE_INSTANCE SOURCE_PIN REGISTER..., where
NET is an existing tie-high net that gains loads, or '+' for a new net on a spare output.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

REGISTER = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+?\$_(\w+?)_)\s*\(", re.M)
FLOP = re.compile(r"sg13g2_s?df\w+$")
HIGH_SPARES = re.compile(r"spare_(\d+)_(inv_2|inv_4|nand2|nor2)$")
# Reset types of the synthesized register names: N0/N1 carry an asynchronous clear or preset
RESET_TYPE = re.compile(r"^DFFE?_P(N[01])?P?$")


class PlanError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def base_name(name):
    """A register's name in the RTL: without the synthesized kind, and without the number that
    the layout gives a copy."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_(_\d+)?$", "", unescape(name))


def synth_registers(path):
    """Base name -> True where the register has an asynchronous reset, from synthesis."""
    registers = {}
    text = open(path).read()
    for cell, name, kind in REGISTER.findall(text):
        match = RESET_TYPE.match(kind)
        if not match:
            raise PlanError(f"{path}: register {name} of kind {kind} is not understood")
        base = base_name(name)
        if base in registers:
            raise PlanError(f"{path}: register {base} twice")
        registers[base] = match.group(1) is not None
    if not registers:
        raise PlanError(f"{path}: no registers")
    return registers


def read_def(path):
    """Components with cell and place, and each net's connections, from a DEF."""
    comps, nets = {}, {}
    section, current, pending = None, None, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components":
                pending += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", pending)
                    if match:
                        name, cell, rest = match.groups()
                        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                        comps[unescape(name)] = (cell, int(place.group(1)), int(place.group(2))) if place else (cell, None, None)
                    pending = ""
            elif section == "nets":
                if text.startswith("- "):
                    current = unescape(text.split()[1])
                    nets[current] = []
                    connections = True
                if current is not None:
                    if text.startswith("+"):
                        connections = False
                    if connections:
                        nets[current] += [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                    if text.endswith(";"):
                        current = None
    if not comps or not nets:
        raise PlanError(f"{path}: no components or no nets")
    return comps, nets


def split(points, size):
    """Groups of at most size registers, by halving the longer side of their box."""
    if len(points) <= size:
        return [points]
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(points, key=lambda p: (p[axis], p[0]))
    half = len(ordered) // 2
    return split(ordered[:half], size) + split(ordered[half:], size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--group", type=int, default=6, help="registers in a group, at most")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    new = synth_registers(arguments.synth)
    comps, nets = read_def(arguments.def_file)
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    # registers of the start layout, copies included, with their reset pins' nets
    start = defaultdict(list)
    for inst, (cell, _, _) in comps.items():
        if "$_DFF" in inst and FLOP.match(cell):
            start[base_name(inst)].append(inst)
    added = sorted(set(new) - set(start))
    removed = sorted(set(start) - set(new))
    if added or removed:
        raise PlanError(f"the register sets differ: {len(added)} only in synthesis (first {added[:1]}), "
                        f"{len(removed)} only in the layout (first {removed[:1]}); a metal-only change keeps them")

    def constant_source(net):
        drivers = [(i, p) for i, p in nets.get(net, []) if comps.get(i, ("",))[0] == "sg13g2_tiehi"]
        return drivers[0] if drivers else None

    moves = []
    copies = 0
    for base, reset in sorted(new.items()):
        copies += len(start[base]) - 1
        for inst in start[base]:
            net = pin_net.get((inst, "RESET_B"))
            if net is None:
                raise PlanError(f"{inst} has no net on RESET_B")
            tied = constant_source(net) is not None
            if reset and tied:
                raise PlanError(f"{inst}: the RTL resets it, but its RESET_B is tied high; a metal-only change can't give it a reset")
            if not reset and not tied:
                moves.append(inst)
    if not moves:
        raise PlanError("no register loses its reset")

    # sources: spare outputs that are constant high, and existing tie-high nets with room
    sources = []
    for inst, (cell, x, y) in comps.items():
        if HIGH_SPARES.match(inst):
            if (inst, "Y") in pin_net:
                continue
            sources.append({"inst": inst, "pin": "Y", "net": "+", "x": x, "y": y, "room": arguments.fanout})
        elif cell == "sg13g2_tiehi":
            net = pin_net.get((inst, "L_HI"))
            if net is None:
                continue
            loads = len(nets[net]) - 1
            if loads < arguments.fanout:
                sources.append({"inst": inst, "pin": "L_HI", "net": net, "x": x, "y": y,
                                "room": arguments.fanout - loads})
    if not sources:
        raise PlanError("no constant-high source")

    # group the registers of each unit by place, and give each group the nearest source with room
    units = defaultdict(list)
    for inst in moves:
        cell, x, y = comps[inst]
        units[re.sub(r"\.[^.]+$", "", base_name(inst))].append((inst, x, y))
    groups = []
    for unit, points in sorted(units.items()):
        groups += [(unit, group) for group in split(points, arguments.group)]
    plan, lengths, kinds = [], [], Counter()
    spare_groups = defaultdict(set)
    for unit, group in groups:
        cx = sum(p[1] for p in group) / len(group)
        cy = sum(p[2] for p in group) / len(group)
        fits = [s for s in sources if s["room"] >= len(group)]
        if not fits:
            raise PlanError(f"no source has room for a group of {len(group)} in {unit}")
        best = min(fits, key=lambda s: (abs(s["x"] - cx) + abs(s["y"] - cy), s["inst"]))
        best["room"] = 0 if best["net"] == "+" else best["room"] - len(group)
        plan.append((best["net"], best["inst"], best["pin"], [p[0] for p in group]))
        lengths.append(max(abs(best["x"] - p[1]) + abs(best["y"] - p[2]) for p in group) / 1000.0)
        kinds["spare" if best["net"] == "+" else "tie-high"] += 1
        match = HIGH_SPARES.match(best["inst"])
        if match:
            spare_groups[int(match.group(1))].add(match.group(2))

    with open(arguments.output, "w") as handle:
        for net, inst, pin, loads in plan:
            handle.write(" ".join([net, inst, pin] + loads) + "\n")
    lines = [f"{len(new)} registers in synthesis, {copies} more copies in the layout; "
             f"{len(moves)} registers lose their reset in {len(units)} units; "
             f"{len(plan)} constant-high nets: {kinds['spare']} on spare outputs, {kinds['tie-high']} on tie-high nets; "
             f"farthest register {max(lengths):.1f} um from its source (Manhattan), median "
             f"{sorted(lengths)[len(lengths) // 2]:.1f} um"]
    for unit, points in sorted(units.items()):
        lines.append(f"  {unit}: {len(points)} registers")
    total_spares = len({HIGH_SPARES.match(i).group(1) for i in comps if HIGH_SPARES.match(i)})
    lines.append(f"spare outputs used by group (of {total_spares} groups, each with inv_2, inv_4, nand2 and nor2 held high):")
    for group in sorted(spare_groups):
        lines.append(f"  group {group}: {len(spare_groups[group])} used ({', '.join(sorted(spare_groups[group]))}), "
                     f"{4 - len(spare_groups[group])} left")
    used = sum(len(v) for v in spare_groups.values())
    lines.append(f"spare outputs held high: {used} used, {4 * total_spares - used} left")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        open(arguments.report, "w").write(report)


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        sys.exit(f"ERROR: {error}")
