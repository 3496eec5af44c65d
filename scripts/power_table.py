#!/usr/bin/env python3
# Power of a sign-off run by unit

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Instance names to units, first match wins. Cells inside a unit stay in it by hierarchy,
# clock gates and the layout's repair buffers included, so the names of chip top alone
# decide the layout's own rows.
UNIT_RULES = [
    (r"u_core\.gen_lane\[(\d+)\]\.", "lane{}"),
    (r"u_core\.u_det_energy\.", "det_energy"),
    (r"u_core\.u_det_sync\.", "det_sync"),
    (r"u_core\.u_comb\.", "comb"),
    (r"u_core\.u_corr_seq\.", "corr_seq"),
    (r"u_core\.u_(fe_dc|fe_blank|fe_cdc|adc_if)\.", "front_end"),
    (r"u_core\.u_(spi_target|spi_bridge|regs)\.", "spi_regs"),
    (r"u_core\.u_mbist\.", "mbist"),
    (r"u_core\.(_[^.]+|u_clk_mux_[^.]+|u_rst_sync_[^.]+)(\.|$)", "core_glue"),
    (r"_\d+_$", "chip_top"),
    (r"(clk|delaybuf_|u_pad_(clk|adc_clk|spi_sck)_buffer)", "clock_tree"),
    (r"(reset_buf_|u_pad_(rst_n|spi_cs_n)_driver$)", "reset_tree"),
    (r"(u_pad_|gen_pad_|IO_(BOND|CORNER|FILL)_)", "pads"),
    (r"spare_", "spares"),
    (r"scan_(lockup|out_gate)_", "scan"),
    (r"(rebuffer|hold|max_cap|load_slew|fanout|remap|split)\d", "repair"),
    (r"(FILLER|ANTENNA|TAP|PHY|DECAP)_", "physical"),
]
UNIT_RULES = [(re.compile(pattern), unit) for pattern, unit in UNIT_RULES]
UNIT_ORDER = ["det_energy", "det_sync", "comb", "corr_seq", "front_end", "spi_regs", "mbist", "core_glue",
              "chip_top", "clock_tree", "reset_tree", "pads", "spares", "scan", "repair", "physical"]

REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp")
MACRO_CELL = re.compile(r"RM_IHPSG13_")

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIND_FIGURES = [
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
]
CLASS_FIGURES = [
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
    ("pad_power_mw", "Pad"),
]
TOTAL_TOLERANCE = 0.005


def fail(message):
    raise SystemExit(f"ERROR: {message}")


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or (value < 0 and not signed):
        fail(f"{where}: '{text}' is not a power")
    return value


def read_figures(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text()).get("figures")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    for key in ["power_mw", "workload_ns"] + [key for key, _ in KIND_FIGURES + CLASS_FIGURES]:
        if key not in figures:
            fail(f"{path} has no figure {key}")
        if isinstance(figures[key], bool) or not isinstance(figures[key], (int, float)):
            fail(f"{path}: figure {key} is not a number")
    return figures


def unit_of(instance):
    for pattern, unit in UNIT_RULES:
        match = pattern.match(instance)
        if match:
            return unit.format(*match.groups())
    return None


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    units = {}
    seen = set()
    unknown = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, not {HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(HEADER):
                fail(f"{where}: {len(fields)} fields, not {len(HEADER)}")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                fail(f"{where}: no instance or cell name")
            # Liberty's internal power tables can go below zero, as on an antenna diode
            internal, switching, leakage, total = fields[2:]
            powers = [number(internal, where, True), number(switching, where), number(leakage, where),
                      number(total, where, True)]
            if instance in seen:
                fail(f"{where}: instance {instance} is listed twice")
            seen.add(instance)
            unit = unit_of(instance)
            if unit is None:
                unknown.append(instance)
                continue
            row = units.setdefault(unit, {"instances": 0, "registers": 0, "gates": 0, "register_w": 0.0,
                                          "macro_w": 0.0, "total_w": 0.0})
            row["instances"] += 1
            row["total_w"] += powers[3]
            if REGISTER_CELL.match(cell):
                row["registers"] += 1
                row["register_w"] += powers[3]
            elif CLOCK_GATE_CELL.match(cell):
                row["gates"] += 1
            elif MACRO_CELL.match(cell):
                row["macro_w"] += powers[3]
    if unknown:
        for instance in unknown[:10]:
            print(f"  no rule: {instance}")
        more = f" and {len(unknown) - 1} more" if len(unknown) > 1 else ""
        fail(f"no rule takes instance {unknown[0]}{more}")
    if not units:
        fail(f"{path} lists no instance")
    return units


def read_duty(path, units):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["unit", "bank", "registers", "duty"]:
        fail(f"{path}: header is not 'unit bank registers duty'")
    banks = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 4:
            fail(f"{where}: {len(fields)} fields, not 4")
        unit, bank, registers, duty = fields
        if unit not in units:
            fail(f"{where}: unit {unit} is not a row of the table")
        if not registers.isdigit() or int(registers) == 0:
            fail(f"{where}: '{registers}' is not a register count")
        try:
            duty = float(duty)
        except ValueError:
            fail(f"{where}: '{duty}' is not a duty")
        if not 0.0 <= duty <= 1.0:
            fail(f"{where}: duty {duty} is outside 0 to 1")
        banks.append((unit, bank, int(registers), duty))
    if not banks:
        fail(f"{path} lists no bank")
    return banks


def simple_table(title, header, rows, names=1):
    """A reStructuredText table under a title, its first names columns aligned left and its
    last row the total."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        parts = [text.ljust(width) if column < names else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        return ("   " + "  ".join(parts)).rstrip()

    text = [f".. table:: {title}", "", rule, line(header), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text) + "\n"


def unit_order(units):
    lanes = sorted((name for name in units if name.startswith("lane")), key=lambda name: int(name[4:]))
    return lanes + [name for name in UNIT_ORDER if name in units]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    parser.add_argument("--duty", type=Path, help="enable duty of the register banks (unit bank registers duty)")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # read the run
    if not args.run.is_dir():
        fail(f"{args.run} is not a folder")
    print(f"reading {args.run / 'report.json'}")
    figures = read_figures(args.run / "report.json")
    print(f"reading {args.run / 'power' / 'instances.tsv'}")
    units = read_instances(args.run / "power" / "instances.tsv")
    instances = sum(row["instances"] for row in units.values())
    print(f"  {instances} instances in {len(units)} units")

    # compare the sum with the run's own total
    total_mw = sum(row["total_w"] for row in units.values()) * 1e3
    report_mw = figures["power_mw"]
    print(f"  table total {total_mw:.4f} mW, report.json power_mw {report_mw:.4f} mW")
    if report_mw <= 0:
        fail(f"report.json power_mw is {report_mw}")
    if abs(total_mw - report_mw) > TOTAL_TOLERANCE * report_mw:
        fail(f"the table sums to {total_mw:.4f} mW and report.json gives power_mw {report_mw:.4f} mW, "
             f"more than {TOTAL_TOLERANCE:.1%} apart")

    # the run's own figures
    text = ""
    for title, heading, group in (("kind", "Kind", KIND_FIGURES), ("class", "Class", CLASS_FIGURES)):
        rows = [[label, f"{figures[key]:.3f}", f"{100 * figures[key] / report_mw:.1f}"] for key, label in group]
        rows.append(["Total", f"{report_mw:.3f}", "100.0"])
        text += simple_table(f"Power by {title} over {figures['workload_ns']:.0f} ns", [heading, "mW", "Share %"], rows)
        text += "\n"

    # units
    rows = []
    for name in unit_order(units):
        row = units[name]
        rows.append([name, str(row["instances"]), str(row["registers"]), str(row["gates"]),
                     f"{row['register_w'] * 1e3:.3f}", f"{row['macro_w'] * 1e3:.3f}",
                     f"{row['total_w'] * 1e3:.3f}", f"{100 * row['total_w'] * 1e3 / total_mw:.1f}"])
    rows.append(["total", str(instances), str(sum(row["registers"] for row in units.values())),
                 str(sum(row["gates"] for row in units.values())),
                 f"{sum(row['register_w'] for row in units.values()) * 1e3:.3f}",
                 f"{sum(row['macro_w'] for row in units.values()) * 1e3:.3f}", f"{total_mw:.3f}", "100.0"])
    header = ["Unit", "Instances", "Registers", "Clock gates", "Register mW", "Macro mW", "Total mW", "Share %"]
    text += simple_table("Power by unit", header, rows)

    # register banks beside their duty
    if args.duty:
        print(f"reading {args.duty}")
        banks = read_duty(args.duty, units)
        rows = [[unit, bank, str(registers), f"{100 * duty:.2f}", f"{registers * (1 - duty):.1f}"]
                for unit, bank, registers, duty in banks]
        registers = sum(bank[2] for bank in banks)
        idle = sum(bank[2] * (1 - bank[3]) for bank in banks)
        rows.append(["total", "", str(registers), f"{100 * (1 - idle / registers):.2f}", f"{idle:.1f}"])
        text += "\n" + simple_table("Enable duty of the register banks",
                                    ["Unit", "Bank", "Registers", "Duty %", "Idle edges"], rows, names=2)
        print(f"  {len(banks)} banks, {registers} registers, {idle:.1f} idle register edges per cycle")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
