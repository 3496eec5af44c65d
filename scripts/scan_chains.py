# Scan chains of a netlist

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdfr\w+")
LOCKUP = re.compile(r"sg13g2_dll\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w+")
INVERTER = re.compile(r"sg13g2_inv_\w+")
GATE = re.compile(r"sg13g2_(nand|nor)2_\d")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\w+")
TIE = re.compile(r"sg13g2_tie\w+")
CONSTANT = re.compile(r"1'[bh][01]")
SPARE_PREFIX = "spare_"
REGISTER_SUFFIX = re.compile(r"\$_DFF\w*$")


def read_netlist(path):
    """Each instance's cell and pins, and the driver of each net."""
    if not Path(path).exists():
        raise SystemExit(f"ERROR: {path} is missing")
    text = Path(path).read_text()
    cells, pins, drivers = {}, {}, {}
    for cell, name, body in INSTANCE.findall(text):
        cells[name] = cell
        pins[name] = dict(PIN.findall(body))
        for pin, net in pins[name].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    print(f"  {len(cells)} instances in {path}")
    return cells, pins, drivers


def source_port(net, cells, pins, drivers):
    """The input port whose pad drives a net through buffers, or None."""
    for _ in range(32):
        if net not in drivers:
            return None
        name, _ = drivers[net]
        if cells[name] == "sg13g2_IOPadIn":
            return pins[name].get("pad")
        if not PASS_THROUGH.fullmatch(cells[name]):
            return None
        net = pins[name]["A"]
    return None


def reset_source(net, cells, pins, drivers):
    """The cell that drives a reset pin through buffers and inverters, or None for a constant."""
    while not CONSTANT.fullmatch(net):
        if net not in drivers:
            raise SystemExit(f"ERROR: reset net {net} has no driver")
        name, _ = drivers[net]
        cell = cells[name]
        if TIE.fullmatch(cell):
            return None
        if GATE.fullmatch(cell):
            # a spare NAND or NOR whose inputs are all constant, as the reset ECO uses
            if all(reset_source(pins[name][pin], cells, pins, drivers) is None for pin in ("A", "B")):
                return None
            return name
        if not (PASS_THROUGH.fullmatch(cell) or INVERTER.fullmatch(cell)):
            return name
        net = pins[name]["A"]
    return None


def plain_name(name):
    return name.lstrip("\\")


def read_rtl_registers(path):
    """Reset of each register bit of the RTL: async or none."""
    if not Path(path).exists():
        raise SystemExit(f"ERROR: {path} is missing")
    resets = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("async", "none"):
            raise SystemExit(f"ERROR: {path} line {number}: cannot read '{line}'")
        resets[fields[0]] = fields[1]
    if not resets:
        raise SystemExit(f"ERROR: {path} lists no register")
    print(f"  {len(resets)} register bits of the RTL in {path}, "
          f"{sum(reset == 'async' for reset in resets.values())} with a reset")
    return resets


def rtl_reset(name, resets):
    """Whether the RTL resets the register that a netlist flop implements."""
    register = REGISTER_SUFFIX.sub("", plain_name(name).rstrip())
    if register == plain_name(name).rstrip() or register not in resets:
        raise SystemExit(f"ERROR: {plain_name(name)} on a chain is no register of the RTL")
    return resets[register] == "async"


def is_spare(name):
    return plain_name(name).startswith(SPARE_PREFIX)


def walk_back(net, cells, pins, drivers):
    """From a scan input pin back to the flop or scan pad that drives it."""
    inverted = False
    lockups = []
    while True:
        if net not in drivers:
            raise SystemExit(f"ERROR: net {net} has no driver on the chain")
        name, _ = drivers[net]
        cell = cells[name]
        if SCAN_FLOP.fullmatch(cell):
            return name, inverted, lockups
        if cell == "sg13g2_IOPadIn":
            return name, inverted, lockups
        if LOCKUP.fullmatch(cell):
            lockups.append(name)
            net = pins[name]["D"]
        elif PASS_THROUGH.fullmatch(cell):
            net = pins[name]["A"]
        elif INVERTER.fullmatch(cell):
            inverted = not inverted
            net = pins[name]["A"]
        elif OUTPUT_GATE.fullmatch(cell):
            select = source_port(pins[name]["B"], cells, pins, drivers)
            if select != "test_mode":
                raise SystemExit(f"ERROR: {cell} {name} gates a chain with {select or 'an internal net'}, "
                                 "not test_mode")
            net = pins[name]["A"]
        else:
            raise SystemExit(f"ERROR: {cell} {name} on a chain is neither buffer, inverter nor lockup latch")


def trace(netlist, chain):
    cells, pins, drivers = netlist
    pad_out = next((n for n, p in pins.items()
                    if cells[n].startswith("sg13g2_IOPadOut") and p.get("pad") == f"scan_out[{chain}]"), None)
    pad_in = next((n for n, p in pins.items()
                   if cells[n] == "sg13g2_IOPadIn" and p.get("pad") == f"scan_in[{chain}]"), None)
    if pad_out is None or pad_in is None:
        raise SystemExit(f"ERROR: no pad for scan_in[{chain}] or scan_out[{chain}]")

    # follow the chain from its output back to its input
    flops, lockups, seen = [], [], set()
    to_output = []
    parity = False
    name, inverted, crossed = walk_back(pins[pad_out]["c2p"], cells, pins, drivers)
    while True:
        parity ^= inverted
        lockups += [(latch, len(flops)) for latch in crossed]
        if name == pad_in:
            break
        if cells[name] == "sg13g2_IOPadIn":
            raise SystemExit(f"ERROR: chain {chain} starts at {name}, not at scan_in[{chain}]")
        if name in seen:
            raise SystemExit(f"ERROR: chain {chain} loops at {name}")
        seen.add(name)
        flops.append(name)
        to_output.append(parity)
        name, inverted, crossed = walk_back(pins[name]["SCD"], cells, pins, drivers)
    flops.reverse()
    to_output.reverse()
    length = len(flops)
    lockups = sorted((length - position, latch) for latch, position in lockups)
    return flops, lockups, parity, to_output


def write_reset_bits(path, flops, parity, to_output, netlist, resets):
    """Per flop from scan_out: the scan_in bit that sets Q, and the reset value at scan_out,
    which the test checks where the RTL resets the register."""
    cells, pins, drivers = netlist
    counts = {"checked": 0, "constant": 0, "kept": 0, "kept_constant": 0}
    lines = []
    for name, inverted in zip(reversed(flops), reversed(to_output)):
        source = reset_source(pins[name]["RESET_B"], cells, pins, drivers)
        checked = rtl_reset(name, resets)

        # The test still checks a flop that the RTL resets when its reset pin is constant,
        # so that such a netlist fails in simulation.
        if checked:
            counts["checked"] += 1
            if source is None:
                counts["constant"] += 1
                print(f"  WARNING: the RTL resets {plain_name(name)}, whose reset pin is constant")
        else:
            counts["kept"] += 1
            counts["kept_constant"] += source is None

        # Load ones at Q, since every RESET_B flop of the kit clears Q
        load = int(not (parity ^ inverted))
        expected = str(int(inverted)) if checked else "x"
        lines.append(f"{load} {expected} {plain_name(name)}")
    path.write_text("\n".join(lines) + "\n")
    return counts


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_chains.py NETLIST RTL_REGISTERS OUTPUT_DIR")
    netlist, output = sys.argv[1], Path(sys.argv[3])
    output.mkdir(parents=True, exist_ok=True)

    # trace each chain from its scan_out pad
    resets = read_rtl_registers(sys.argv[2])
    cells, pins, drivers = read_netlist(netlist)
    pads = {p.get("pad") for p in pins.values()}
    args = []
    chained = set()
    totals = {}
    chain = 0
    while f"scan_in[{chain}]" in pads:
        print(f"chain {chain}")
        flops, lockups, parity, to_output = trace((cells, pins, drivers), chain)
        spares = [name for name in flops if is_spare(name)]
        if spares:
            raise SystemExit(f"ERROR: {len(spares)} spare flops on chain {chain}, first {spares[0]}")
        chained.update(flops)
        print(f"  {len(flops)} flops from {flops[0]} to {flops[-1]}, {len(lockups)} lockup latches,"
              f" {'inverting' if parity else 'not inverting'}")
        for position, latch in lockups:
            print(f"  {latch} after flop {position}")

        # write the bits of the reset test
        reset_file = output / f"scan_reset_{chain}.txt"
        counts = write_reset_bits(reset_file, flops, parity, to_output, (cells, pins, drivers), resets)
        for key, count in counts.items():
            totals[key] = totals.get(key, 0) + count
        print(f"  {counts['checked']} flops reset by the RTL and checked, {counts['constant']} of them with a "
              f"constant reset pin")
        print(f"  {counts['kept']} flops without a reset in the RTL and not checked, {counts['kept_constant']} of "
              f"them with a constant reset pin")
        args += [f"+scan_length_{chain}={len(flops)}", f"+scan_invert_{chain}={int(parity)}",
                 f"+scan_lockups_{chain}={len(lockups)}", f"+scan_reset_{chain}={reset_file.absolute()}"]
        chain += 1
    if chain == 0:
        raise SystemExit(f"ERROR: {netlist} has no scan_in port")

    # every scan flop but the spares must sit on a chain
    scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.fullmatch(cell)}
    spares = {name for name in scan_flops if is_spare(name)}
    print(f"{len(chained)} of {len(scan_flops) - len(spares)} scan flops on {chain} chains,"
          f" {len(spares)} spare scan flops left out")
    print(f"{totals['checked']} flops reset by the RTL ({totals['constant']} with a constant reset pin),"
          f" {totals['kept']} without a reset in the RTL ({totals['kept_constant']} with a constant reset pin,"
          f" {totals['kept'] - totals['kept_constant']} reset by the netlist)")
    missing = scan_flops - spares - chained
    if missing:
        raise SystemExit(f"ERROR: {len(missing)} scan flops are on no chain, first {min(missing)}")
    args.insert(0, f"+scan_chains={chain}")
    (output / "scan_chains.f").write_text("\n".join(args) + "\n")
    print(f"chains written to {output / 'scan_chains.f'}")


main()
