# Supply drop at the clock buffers

import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 1.2
LIMIT_MV = 14.4
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)")


def tree_cells(def_path):
    """The buffers, inverters, gates and muxes on the clock nets of a DEF."""
    text = Path(def_path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise SystemExit(f"ERROR: {def_path} has no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components[1], re.M))
    found = set()
    clock_nets = 0
    for net in nets[1].split(";"):
        if not re.search(r"\+\s*USE\s+CLOCK\b", net):
            continue
        clock_nets += 1
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", net):
            if instance != "PIN" and TREE_CELLS.match(masters.get(instance, "")):
                found.add(instance.replace("\\", ""))
    print(f"  {clock_nets} clock nets, {len(found)} tree cells in {def_path}")
    if not found:
        raise SystemExit(f"ERROR: {def_path} marks no clock net with a buffer on it")
    return found


def voltages(path):
    """The lowest and highest voltage at each instance's pins on one supply net."""
    if not Path(path).exists():
        raise SystemExit(f"ERROR: {path} is missing")
    lowest, highest = {}, {}
    with open(path) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            if "Instance" not in row or "Voltage" not in row:
                raise SystemExit(f"ERROR: {path} has no Instance and Voltage columns")
            try:
                value = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit(f"ERROR: {path}: cannot read the voltage of {row}")
            name = row["Instance"].replace("\\", "")
            lowest[name] = min(value, lowest.get(name, value))
            highest[name] = max(value, highest.get(name, value))
    print(f"  {len(lowest)} instances in {path}")
    if not lowest:
        raise SystemExit(f"ERROR: {path} holds no voltage")
    return lowest, highest


def main(def_path, ir_folder, limit_mv=LIMIT_MV):
    print(f"Clock buffer supply drop, limit {limit_mv} mV")
    cells = tree_cells(def_path)
    power, _ = voltages(Path(ir_folder) / "VDD.voltage.csv")
    _, ground = voltages(Path(ir_folder) / "VSS.voltage.csv")
    source = max(power.values())
    if abs(source - SUPPLY_V) > 0.05:
        raise SystemExit(f"ERROR: the highest VDD node is at {source:.3f} V, not near {SUPPLY_V} V")
    missing = sorted(name for name in cells if name not in power or name not in ground)
    if missing:
        raise SystemExit(f"ERROR: {len(missing)} tree cells have no node voltage, such as {', '.join(missing[:3])}")
    sags = sorted(((SUPPLY_V - power[name]) * 1e3 + ground[name] * 1e3, name) for name in cells)
    over = [(sag, name) for sag, name in sags if sag > limit_mv]
    for sag, name in (over or sags[-1:])[-5:]:
        print(f"  {name}: VDD drop {(SUPPLY_V - power[name]) * 1e3:.2f} mV, VSS rise {ground[name] * 1e3:.2f} mV, {sag:.2f} mV in all")
    if over:
        print(f"Clock buffer supply drop: {len(over)} of {len(cells)} tree cells over {limit_mv} mV")
        return 1
    print(f"Clock buffer supply drop: passed, worst {sags[-1][0]:.2f} mV of {limit_mv} mV over {len(cells)} tree cells")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: check_clock_ir.py LAYOUT.def IR_FOLDER [LIMIT_MV]")
    sys.exit(main(sys.argv[1], sys.argv[2], *(float(value) for value in sys.argv[3:])))
