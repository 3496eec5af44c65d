# Routed length of the tie nets at register reset pins, and of those at macro pins

import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    raise SystemExit(f"ERROR: {message}")


def routed_length(text, net, dbu):
    """Length in um of a net's routed wires: the sum of its segments, vias counting zero."""
    total = 0.0
    for piece in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", text)[1:]:
        piece = re.sub(r"\+\s*(USE|SHAPE|SOURCE|WEIGHT)\s+\S+", "", piece)
        piece = re.sub(r"\bRECT\s*\([^)]*\)", "", piece)
        piece = re.sub(r"\bVIRTUAL\s*\([^)]*\)", "", piece)
        previous = None
        for x, y in POINT.findall(piece):
            try:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            except (TypeError, ValueError):
                fail(f"net {net}: cannot read the point ( {x} {y} )")
            if previous is not None:
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / dbu


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: tie_nets.py LAYOUT.def COUNT")
    def_path, count = Path(sys.argv[1]), int(sys.argv[2])
    if not def_path.is_file():
        fail(f"no layout at {def_path}")
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{def_path} has no UNITS, COMPONENTS or NETS section")
    dbu = int(units[1])
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components[1], re.M))

    # Take each net whose driver is a tie-high cell and whose loads are reset pins, and each
    # net whose driver is a tie cell and whose loads are macro pins
    found = []
    macro_nets = []
    for entry in nets[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        drivers = [inst for inst, pin in pins if pin == "L_HI" and masters.get(inst, "").startswith("sg13g2_tiehi")]
        resets = [inst for inst, pin in pins if pin == "RESET_B"]
        if drivers and resets:
            if "ROUTED" not in entry and "FIXED" not in entry:
                fail(f"tie net {head[1]} has no routed wire")
            found.append((routed_length(entry, head[1], dbu), head[1], len(resets)))
        ties = [inst for inst, pin in pins if pin in ("L_HI", "L_LO") and masters.get(inst, "").startswith("sg13g2_tie")]
        macro_pins = [inst for inst, pin in pins if masters.get(inst, "").startswith("RM_IHPSG13_")]
        if ties and macro_pins:
            if "ROUTED" not in entry and "FIXED" not in entry:
                fail(f"tie net {head[1]} has no routed wire")
            macro_nets.append((routed_length(entry, head[1], dbu), head[1], len(macro_pins)))
    if not found:
        fail(f"{def_path} has no tie-high net at a reset pin")
    found.sort(reverse=True)
    print(f"{len(found)} tie-high nets reach {sum(loads for _, _, loads in found)} reset pins in {def_path}")
    for length, net, loads in found[:count]:
        print(f"  {length:8.1f} um  {loads} reset pins  {net}")
    macro_nets.sort(reverse=True)
    print(f"{len(macro_nets)} tie nets reach {sum(loads for _, _, loads in macro_nets)} macro pins")
    for length, net, loads in macro_nets[:count]:
        print(f"  {length:8.1f} um  {loads} macro pins  {net}")


if __name__ == "__main__":
    main()
