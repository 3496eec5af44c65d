#!/usr/bin/env python3
# Static drop of the virus's power on both rails

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

SUPPLY_V = 1.2
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Drop is linear in current, so runs at two scales must agree this closely per unit of scale
LINEAR_TOLERANCE = 0.02


def fail(message):
    raise SystemExit(f"ERROR: {message}")


def read_power(log_path):
    """The power groups of the report and the scaled total that the drop was solved at."""
    if not log_path.exists():
        fail(f"{log_path} is missing")
    text = log_path.read_text()
    groups = {}
    for name in POWER_GROUPS:
        number = r"([-+\d.e]+)"
        rows = re.findall(rf"^{name}\s+{number}\s+{number}\s+{number}\s+{number}\s", text, re.M)
        if not rows:
            fail(f"{log_path} has no {name} row in its power report")
        groups[name] = float(rows[-1][3]) * 1e3
    scaled = re.search(r"^IR power: ([\d.]+) mW, (\S+) times", text, re.M)
    if not scaled:
        fail(f"{log_path} has no IR power line, so the run took no scale")
    return groups, float(scaled[1]), float(scaled[2])


def worst_pin(csv_path, rail):
    """The pin of a voltage file with the largest drop (VDD) or rise (VSS), in mV."""
    if not csv_path.exists():
        fail(f"{csv_path} is missing")
    worst = None
    count = 0
    with open(csv_path, newline="") as stream:
        reader = csv.DictReader(stream)
        need = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not need <= set(reader.fieldnames):
            fail(f"{csv_path} lacks the columns {sorted(need)}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except ValueError:
                fail(f"{csv_path}: cannot read {row}")
            drop = (SUPPLY_V - volts) * 1e3 if rail == "VDD" else volts * 1e3
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), x, y)
    if worst is None:
        fail(f"{csv_path} holds no pin")
    return worst, count


def read_macros(def_path, lef_paths):
    """Placed macros and standard cells of the layout, in um."""
    sizes = {}
    for lef in lef_paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not components:
        fail(f"{def_path} has no UNITS or COMPONENTS")
    scale = float(units[1])
    macros = []
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components[1], re.M):
        name = name.replace("\\", "")
        x, y = int(x) / scale, int(y) / scale
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            unit = re.sub(r"\.u_\w*sram\.u_macro$", "", name)
            macros.append((unit, x, y, x + width, y + height))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
            cells.append((name, x, y))
    if not macros:
        fail(f"{def_path} places none of the macros of {', '.join(lef_paths)}")
    return macros, cells


def block_of(x, y, macros, cells):
    """Name the floorplan block around a point, and the unit that most cells near it belong to."""
    inside = [m for m in macros if m[1] <= x <= m[3] and m[2] <= y <= m[4]]
    if inside:
        place = f"over the {inside[0][0]} macro"
    else:
        column = [m for m in macros if m[1] <= x <= m[3]]
        below = max((m for m in column if m[4] <= y), key=lambda m: m[4], default=None)
        above = min((m for m in column if m[2] >= y), key=lambda m: m[2], default=None)
        lane_x0 = min(m[1] for m in macros if "gen_lane" in m[0])
        if x < lane_x0:
            place = "west strip, west of the lane column"
        elif below and above:
            place = f"channel between the {below[0]} and {above[0]} macros"
        elif below or above:
            place = f"{'above' if below else 'below'} the {(below or above)[0]} macro"
        else:
            place = "between the lane column and the east macros"

    # Unit of the nearest cells that carry a hierarchical name
    named = sorted((math.hypot(cx - x, cy - y), name) for name, cx, cy in cells if "." in name)[:40]
    units = {}
    for _, name in named:
        unit = re.sub(r"\.[^.]*$", "", name.split("$")[0])
        unit = re.match(r"(u_core\.(?:gen_lane\[\d+\]\.)?u_\w+|u_core|[^.]+)", unit)[1]
        units[unit] = units.get(unit, 0) + 1
    unit = max(units, key=units.get) if units else "no named cell"
    return place, unit


def main():
    parser = argparse.ArgumentParser(description="Static drop of the virus's power on both rails")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--limit-scale", type=float, required=True)
    parser.add_argument("--signoff", help="report.json of a sign-off run, for its figures beside these")
    parser.add_argument("runs", nargs="+", metavar="FOLDER=SCALE")
    args = parser.parse_args()

    print("Virus static drop")
    macros, cells = read_macros(args.def_path, args.lef)
    print(f"  {len(macros)} macros and {len(cells)} cells in {args.def_path}")

    results = []
    for run in args.runs:
        folder, _, scale_text = run.rpartition("=")
        if not folder:
            fail(f"{run} is not FOLDER=SCALE")
        folder, scale = Path(folder), float(scale_text)
        groups, solved_mw, solved_scale = read_power(folder / "ir.log")
        if abs(solved_scale - scale) > 1e-9:
            fail(f"{folder} was solved at {solved_scale} times, not {scale}")
        if abs(solved_mw - groups["Total"] * scale) > 0.01 * solved_mw:
            fail(f"{folder}: {solved_mw:.2f} mW solved, but {scale} times the report's {groups['Total']:.2f} mW")
        limit = args.limit_mv * scale / args.limit_scale
        print(f"  scale {scale:.2f}: {solved_mw:.2f} mW; by group at scale 1 "
              + ", ".join(f"{name.lower()} {groups[name]:.2f}" for name in POWER_GROUPS[:-1]) + " mW")
        for rail in ("VDD", "VSS"):
            (drop, instance, x, y), count = worst_pin(folder / f"ir_{rail}.csv", rail)
            place, unit = block_of(x, y, macros, cells)
            verdict = "over" if drop > limit else "within"
            print(f"  scale {scale:.2f} {rail}: {drop:.2f} mV ({100 * drop / 1e3 / SUPPLY_V:.3f}% of {SUPPLY_V} V), "
                  f"{verdict} {limit:.1f} mV, at {instance} ({x:.1f}, {y:.1f}) of {count} pins")
            print(f"    {place}, amid cells of {unit}")
            results.append((scale, rail, drop, limit))

    # Each rail's drop per unit of scale must agree between runs
    for rail in ("VDD", "VSS"):
        per_unit = [(drop / scale, scale) for scale, name, drop, _ in results if name == rail]
        if len(per_unit) > 1:
            low, high = min(p for p, _ in per_unit), max(p for p, _ in per_unit)
            if high - low > LINEAR_TOLERANCE * high:
                fail(f"{rail} drop per unit of scale ranges from {low:.3f} to {high:.3f} mV, so a scale did not act")

    if args.signoff:
        report = Path(args.signoff)
        if report.exists():
            figures = json.loads(report.read_text()).get("figures", {})
            print(f"  sign-off run {report.parent.name}: {figures.get('power_mw', float('nan')):.2f} mW, "
                  f"worst drop {figures.get('ir_drop_mv', float('nan')):.2f} mV at scale 1")
        else:
            print(f"  no sign-off report at {report} to compare with")

    over = [r for r in results if r[2] > r[3]]
    if over:
        for scale, rail, drop, limit in over:
            print(f"Virus static drop: {rail} at {scale:.2f} times, {drop:.2f} mV, over {limit:.1f} mV")
        return 1
    worst = max(results, key=lambda r: r[2] / r[3])
    print(f"Virus static drop: passed, worst {worst[1]} {worst[2]:.2f} mV at {worst[0]:.2f} times, "
          f"{100 * worst[2] / worst[3]:.0f}% of its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
