# Macro write-through before a scan capture

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w+")
INVERTER = re.compile(r"sg13g2_inv_\w+")
SCAN_FLOP = re.compile(r"sg13g2_sdfr\w+")
TIE = re.compile(r".*_tie(hi|lo)_\d+_net$")
MACRO = re.compile(r"RM_\w+")

# Levels of the macro pins by the number of edges before the load ends. The last load edge
# writes with read enabled and every mask bit set, which puts the written word on A_DOUT
# whatever the word held, and the capture edge leaves the macro idle, so that its output
# stays. A_BIST_EN chooses the port and has no timing check, so it stays low from two edges
# before that write until after the capture.
MACRO_LEVELS = [
    ("A_BIST_EN", 0, (2, 1, 0)),
    ("A_MEN", 1, (1,)),
    ("A_WEN", 1, (1,)),
    ("A_REN", 1, (1,)),
    ("A_BM", 1, (1,)),
    ("A_MEN", 0, (0,)),
]

# The idle capture edge may give way where two enable flops stand side by side on a chain, as
# lanes 5 and 7 of plcrx8 do: the bit that writes one macro would then have to leave the other
# idle one edge later. Such a macro takes the capture edge as another access, whose output
# change comes after the edge and so reaches no captured bit.
YIELDING_LEVELS = {("A_MEN", 0)}


def plain(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    if not Path(path).exists():
        raise SystemExit(f"ERROR: {path} is missing")
    cells, pins, drivers = {}, {}, {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        cells[name] = cell
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins[name].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    print(f"  {len(cells)} instances in {path}")
    return cells, pins, drivers


def bus(net):
    return [part.strip() for part in net.strip("{} \n").split(",") if part.strip()]


def source_flop(net, cells, pins, drivers):
    """The scan flop whose Q drives a net through buffers and inverters, and the inversion."""
    inverted = False
    while True:
        name = drivers.get(net)
        if name is None:
            raise SystemExit(f"ERROR: net {net} has no driver")
        cell = cells[name]
        if SCAN_FLOP.fullmatch(cell) and pins[name].get("Q") == net:
            return name, inverted
        if PASS_THROUGH.fullmatch(cell):
            net = pins[name]["A"]
        elif INVERTER.fullmatch(cell):
            inverted = not inverted
            net = pins[name]["A"]
        else:
            raise SystemExit(f"ERROR: {cell} {plain(name)} drives a macro control pin; only buffers and inverters "
                             "may lie between it and a scan flop")


def read_chain(path):
    """Position from scan_out, scan_in bit that sets Q, for each flop of a chain."""
    if not path.exists():
        raise SystemExit(f"ERROR: {path} is missing")
    flops = {}
    for position, line in enumerate(path.read_text().splitlines()):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("0", "1"):
            raise SystemExit(f"ERROR: {path} line {position + 1}: cannot read '{line}'")
        flops[fields[2]] = (position, int(fields[0]))
    return flops


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_preload.py NETLIST CHAIN_DIR OUTPUT")
    netlist, chain_dir, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    cells, pins, drivers = read_netlist(netlist)

    # find every chain flop with its position
    chains = {}
    chain = 0
    while (chain_dir / f"scan_reset_{chain}.txt").exists():
        for flop, place in read_chain(chain_dir / f"scan_reset_{chain}.txt").items():
            chains[flop] = (chain, *place)
        chain += 1
    if not chains:
        raise SystemExit(f"ERROR: no chain in {chain_dir}")

    # trace the control pins of every macro back to their registers
    wanted = {}
    yielding = set()
    macros = sorted(name for name, cell in cells.items() if MACRO.fullmatch(cell))
    if not macros:
        raise SystemExit(f"ERROR: {netlist} has no macro")
    for macro in macros:
        registers = set()
        for pin, value, edges in MACRO_LEVELS:
            if pin not in pins[macro]:
                raise SystemExit(f"ERROR: {plain(macro)} has no pin {pin}")
            for net in bus(pins[macro][pin]):
                if TIE.fullmatch(net) or net.startswith("1'b"):
                    continue
                flop, inverted = source_flop(net, cells, pins, drivers)
                registers.add(flop)
                for edge in edges:
                    if (pin, value) in YIELDING_LEVELS:
                        yielding.add((plain(flop), edge))
                    if wanted.setdefault((plain(flop), edge), value ^ inverted) != value ^ inverted:
                        raise SystemExit(f"ERROR: {plain(flop)} must be both 0 and 1 {edge} edges before the load ends")
        print(f"  {plain(macro)}: {len(registers)} registers")

    # the scan_in bit that holds each register at its level, found at the place that many
    # edges nearer scan_out once the load ends
    bits = {}
    order = sorted(wanted.items(), key=lambda item: (item[0] in yielding, chains.get(item[0][0], ()), item[0][1]))
    for (name, edge), level in order:
        if name not in chains:
            raise SystemExit(f"ERROR: {name} drives a macro port and is on no chain")
        chain, position, load = chains[name]
        if position < edge:
            raise SystemExit(f"ERROR: {name} lies {position} places from scan_out, too near for a bit {edge} edges early")
        bit = load if level else 1 - load
        if bits.setdefault((chain, position - edge), (bit, edge, name))[0] != bit:
            if (name, edge) not in yielding:
                raise SystemExit(f"ERROR: chain {chain} needs both 0 and 1 at place {position - edge}")
            print(f"  {name} is left to its neighbour's bit at the capture edge: chain {chain} place "
                  f"{position - edge} holds the bit that {bits[(chain, position - edge)][2]} needs")
    lines = [f"{chain} {place} {bit} {edge} {name}" for (chain, place), (bit, edge, name) in sorted(bits.items())]
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} load bits for {len({name for name, _ in wanted})} registers of {len(macros)} macros, "
          f"written to {output}")


main()
