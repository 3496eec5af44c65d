# Timing checks of a netlist run with the layout's delays: the monitor to compile with the run,
# and the classes of the checks that it reported

import argparse
import re
import sys
import tomllib
from pathlib import Path

SCOPE = "plcrx_tb.dut."
TCHK_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
TCHK_SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$")
RESET_EDGE = re.compile(r"^\s*rst_n (falls|rises) at ([0-9.]+) ns$")
MONITOR_SUMMARY = re.compile(r"^netlist monitor: (\d+) scan-data edges at (\d+) registers, (\d+) macro edges in "
                             r"reset windows at (\d+) macros, (\d+) scan-enable edges after reset at (\d+) "
                             r"registers, (\d+) reset checks, (\d+) errors$")
CHECK_KINDS = {"$setup": "SETUP", "$hold": "HOLD", "$recovery": "RECOVERY", "$removal": "REMOVAL", "$width": "WIDTH"}
# A check's first port has an edge in parentheses, or stands bare where both edges share the
# limit, as the writer gave one scan enable setup check of layout r15
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH) (?:\((?:posedge |negedge )?([^()\s]+)\)|([^()\s]+))"
                       r"(?: \((?:posedge |negedge )?[^()\s]+\))? \((-?[0-9.]*)::(-?[0-9.]*)\)\)\s*$")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*([^()\s]*)\)\s*$")
SDF_CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)\s*$')
SDF_CHECK_START = ("(SETUP", "(HOLD", "(RECOVERY", "(REMOVAL", "(WIDTH", "(SETUPHOLD", "(RECREM", "(PERIOD", "(SKEW")
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) ")
LOCKUP = "scan_lockup_*"
MACRO_PREFIX = "RM_IHPSG13_"
RTL_REGISTER = "*$_DFF*"
REGISTER_SUFFIX = re.compile(r"\$_DFF\w*$")
NETLIST_INSTANCE = re.compile(r"^ \w+ (\\\S+|\w+)\s+\((.*?)\);$", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def matches(pattern, name):
    """Glob with '*' as the only wildcard, since instance names hold brackets."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def split_pin(path):
    instance, _, pin = path.rpartition("/")
    if not instance:
        raise CheckError(f"cannot split '{path}' into instance and pin")
    return instance, pin


def read_delays(path):
    """Cell types, check limits in ps by instance, pin and check, and the driver of each pin."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    cells, limits, drivers = {}, {}, {}
    instance = None
    with path.open() as lines:
        for line in lines:
            match = SDF_CHECK.match(line)
            if match:
                if instance is None:
                    raise CheckError(f"{path}: a check outside any cell: {line.strip()}")
                kind, edge_pin, bare_pin, low, high = match.groups()
                pin = edge_pin or bare_pin
                values = [float(value) * 1000.0 for value in (low, high) if value]
                if not values:
                    continue
                limits.setdefault(instance, {}).setdefault(kind, []).append((plain(pin), values[0], values[-1]))
                continue
            if line.lstrip().startswith(SDF_CHECK_START):
                raise CheckError(f"{path}: cannot read the check '{line.strip()}'")
            match = SDF_INTERCONNECT.match(line)
            if match:
                drivers[plain(match[2])] = plain(match[1])
                continue
            match = SDF_CELLTYPE.match(line)
            if match:
                celltype = match[1]
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = plain(match[1])
                cells[instance] = celltype
    if not cells or not drivers:
        raise CheckError(f"{path} holds no cells or no wires")
    return cells, limits, drivers


def read_rtl_resets(path, flops):
    """The registers of the netlist that the RTL resets, from the list of the RTL's registers."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    resets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("async", "none"):
            raise CheckError(f"{path} line {number}: cannot read '{line}'")
        resets[fields[0]] = fields[1] == "async"
    found = {flop: REGISTER_SUFFIX.sub("", flop) for flop in flops}
    unknown = sorted(flop for flop, register in found.items() if register not in resets)
    if unknown:
        raise CheckError(f"{len(unknown)} registers of the netlist are not in {path}, {unknown[0]} first")
    removed = len(set(resets) - set(found.values()))
    reset = sorted(flop for flop, register in found.items() if resets[register])
    print(f"{len(reset)} of {len(flops)} registers reset by the RTL, as {path} lists; {removed} register bits of "
          f"the RTL are not in the netlist")
    return reset


def read_register_nets(path, flops):
    """Nets on the reset and scan enable pins of the named registers, from a flat netlist."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    nets = {}
    wanted = set(flops)
    for match in NETLIST_INSTANCE.finditer(path.read_text()):
        name = match[1].lstrip("\\")
        if name not in wanted:
            continue
        pins = {pin: net.strip() for pin, net in NETLIST_PIN.findall(match[2])}
        if "RESET_B" not in pins or "SCE" not in pins:
            raise CheckError(f"{path}: {name} has no reset or scan enable pin")
        nets[name] = (pins["RESET_B"], pins["SCE"])
    missing = wanted - set(nets)
    if missing:
        raise CheckError(f"{path} lacks {len(missing)} registers of the delay file, {sorted(missing)[0]} first")
    return nets


def net_path(net):
    """Hierarchical reference to a net of the flat netlist."""
    if net.startswith("1'b"):
        return net
    return f"plcrx_tb.dut.{net} " if net.startswith("\\") else f"plcrx_tb.dut.{net}"


def write_monitor(arguments):
    cells, _, drivers = read_delays(arguments.sdf)
    registers = sorted({split_pin(load)[0] for load, driver in drivers.items()
                        if load.endswith("/SCD") and matches(LOCKUP, split_pin(driver)[0])})
    macros = sorted(name for name, celltype in cells.items() if celltype.startswith(MACRO_PREFIX))
    flops = sorted(name for name in cells if matches(RTL_REGISTER, name))
    if not registers or not macros or not flops:
        raise CheckError(f"{arguments.sdf}: {len(registers)} registers behind lockup latches, {len(macros)} macros, "
                         f"{len(flops)} registers of the RTL")
    windows = [entry["within_ns"] for entry in read_classes(arguments.classes) if entry["window"] == "reset-fall"]
    if len(windows) != 1:
        raise CheckError(f"{arguments.classes} gives {len(windows)} reset-fall windows, not one")
    within = windows[0]
    lines = [
        "`timescale 1ns / 1ps",
        f"// Generated by scripts/check_netlist_timing.py from {arguments.sdf.name}: do not edit.",
        "// Fails the run where a timing check of the classes in signoff/netlist_timing_checks.toml could",
        "// change what the chip does.",
        "module netlist_timing_monitor;",
        "  int scan_edges = 0;",
        "  int macro_edges = 0;",
        "  int enable_edges = 0;",
        "  int reset_checks = 0;",
        "  int errors = 0;",
        "  bit risen = 0;",
        "  realtime last_fall = -1.0e12;",
        "  always @(posedge plcrx_tb.rst_n) risen = 1;",
        "  always @(negedge plcrx_tb.rst_n) if (risen) last_fall = $realtime;",
        "",
        "  // Outside test mode a register behind a lockup latch takes D, not its scan input, once",
        "  // rst_n has first risen. In the first reset the gated clocks pass an edge while scan enable",
        "  // is still unknown at the far registers, which the reset holds.",
    ]
    for register in registers:
        path = f"plcrx_tb.dut.\\{register} "
        lines += [
            f"  always @(posedge {path}.CLK) if (plcrx_tb.test_mode === 1'b0 && risen) begin",
            "    scan_edges++;",
            f"    if ({path}.SCE !== 1'b0) begin",
            "      errors++;",
            f"      $error(\"netlist monitor: scan enable %b at {register} outside test mode\", {path}.SCE);",
            "    end",
            "  end",
        ]
    lines += ["", f"  // No macro write outside BIST at an edge within {within} ns of a fall of rst_n"]
    for macro in macros:
        path = f"plcrx_tb.dut.\\{macro} "
        lines += [
            f"  always @(posedge {path}.A_CLK) if (!plcrx_tb.rst_n && risen || $realtime - last_fall <= {within}) begin",
            "    macro_edges++;",
            f"    if ({path}.A_BIST_EN !== 1'b1 && {path}.A_MEN !== 1'b0 && {path}.A_WEN !== 1'b0) begin",
            "      errors++;",
            f"      $error(\"netlist monitor: {macro} writes as rst_n falls\");",
            "    end",
            "  end",
        ]
    lines += [
        "",
        "  // Scan enable never changes once rst_n has first risen, so no check after that lies on SCE",
    ]
    nets = read_register_nets(arguments.netlist, flops)
    enables = sorted({sce for _, sce in nets.values()})
    reset_flops = read_rtl_resets(arguments.registers, flops)
    kept = sorted(set(flops) - set(reset_flops))
    constant = sum(nets[flop][0].startswith("1'b") for flop in kept)
    print(f"{len(kept)} registers without a reset in the RTL are not checked, {constant} of them with a constant "
          f"reset pin")
    resets = {}
    for flop in reset_flops:
        resets.setdefault(nets[flop][0], flop)
    lines += [f"  always @({net_path(net)}) if (risen) enable_edges++;" for net in enables]
    lines += [
        "",
        f"  // Every register that the RTL resets is in reset {within} ns after each later fall of rst_n,",
        "  // so that a value that it takes in that window does not last. A constant reset pin fails.",
        "  task automatic not_in_reset(string name);",
        "    errors++;",
        f"    $error(\"netlist monitor: %s not in reset {within} ns after rst_n fell\", name);",
        "  endtask",
        "  always @(negedge plcrx_tb.rst_n) if (risen) begin",
        f"    #({within});",
        "    if (plcrx_tb.rst_n !== 1'b0) begin",
        "      errors++;",
        f"      $error(\"netlist monitor: rst_n rose again within {within} ns of its fall\");",
        "    end else begin",
        "      reset_checks++;",
    ]
    lines += [f"      if ({net_path(net)} !== 1'b0) not_in_reset(\"{flop.replace(chr(92), '')}\");" for net, flop in resets.items()]
    lines += [
        "    end",
        "  end",
        "",
        "  final",
        "    $display(\"netlist monitor: %0d scan-data edges at %0d registers, %0d macro edges in reset windows at %0d macros, %0d scan-enable edges after reset at %0d registers, %0d reset checks, %0d errors\",",
        f"             scan_edges, {len(registers)}, macro_edges, {len(macros)}, enable_edges, {len(flops)}, reset_checks, errors);",
        "endmodule",
    ]
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"monitor of {len(registers)} registers behind lockup latches, {len(macros)} macros and {len(flops)} registers "
          f"of the RTL in {arguments.output}")
    return 0


def read_classes(path):
    classes = tomllib.loads(path.read_text())["class"]
    for entry in classes:
        for key in ("name", "instances", "pins", "window", "reason"):
            if key not in entry:
                raise CheckError(f"{path}: class {entry.get('name', '?')} has no {key}")
        if entry["window"] not in ("start-up", "reset-fall", "run"):
            raise CheckError(f"{path}: class {entry['name']} has an unknown window {entry['window']}")
        if entry["window"] == "reset-fall" and "within_ns" not in entry:
            raise CheckError(f"{path}: class {entry['name']} has no within_ns")
        unknown = set(entry) - {"name", "instances", "pins", "window", "within_ns", "driven_by",
                                "scan_enable_still", "reason"}
        if unknown:
            raise CheckError(f"{path}: class {entry['name']} has unknown keys {', '.join(sorted(unknown))}")
    return classes


def read_log(path, verdict_word="BENCH"):
    """Edges of rst_n, the verdict, the simulator's count of checks and the monitor's summary."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    edges, summary, monitor, verdict, complaints = [], None, None, None, []
    for line in path.read_text(errors="replace").splitlines():
        if "netlist monitor: " in line and not MONITOR_SUMMARY.match(line):
            complaints.append(line.split("netlist monitor: ", 1)[1].strip())
        match = RESET_EDGE.match(line)
        if match:
            edges.append((match[1], round(float(match[2]) * 1000.0)))
        elif TCHK_SUMMARY.match(line):
            summary = int(TCHK_SUMMARY.match(line)[1])
        elif MONITOR_SUMMARY.match(line):
            monitor = [int(value) for value in MONITOR_SUMMARY.match(line).groups()]
        elif line.startswith(f"{verdict_word} "):
            verdict = line.strip()
    rises = [time for edge, time in edges if edge == "rises"]
    if not rises:
        raise CheckError(f"{path} gives no rise of rst_n")
    if summary is None:
        raise CheckError(f"{path} has no count of timing checks")
    return edges, summary, monitor, verdict, complaints


def read_report(path, scope=SCOPE):
    if not path.exists():
        raise CheckError(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if number == 1:
            if fields != TCHK_HEADER:
                raise CheckError(f"{path}: unexpected header {fields}")
            continue
        if len(fields) != len(TCHK_HEADER) or fields[3] not in CHECK_KINDS or not fields[1].startswith(scope):
            raise CheckError(f"{path} line {number}: cannot read '{line[:120]}'")
        try:
            time, reference, event, limit, short = (int(fields[index]) for index in (0, 4, 5, 6, 7))
        except ValueError:
            raise CheckError(f"{path} line {number}: cannot read '{line[:120]}'") from None
        rows.append({"time": time, "instance": fields[1][len(scope):], "cell": fields[2], "check": fields[3],
                     "reference": reference, "event": event, "limit": limit, "short": short})
    return rows


def check_pins(row, limits, corner):
    """Pins whose limit for the reported check is the reported one, to the ps."""
    entries = limits.get(row["instance"], {}).get(CHECK_KINDS[row["check"]], [])
    index = 1 if corner == "min" else 2
    return sorted({entry[0] for entry in entries if abs(entry[index] - row["limit"]) <= 1.0})


def in_window(entry, row, first_rise, falls):
    if entry["window"] == "run":
        return True
    if entry["window"] == "start-up":
        return row["time"] <= first_rise
    within = round(entry["within_ns"] * 1000.0)
    return any(fall <= row["time"] <= fall + within for fall in falls)


def classify(arguments):
    classes = read_classes(arguments.classes)
    cells, limits, drivers = read_delays(arguments.sdf)
    edges, summary, monitor, verdict, complaints = read_log(arguments.log, arguments.verdict.split()[0])
    rows = read_report(arguments.report, arguments.scope + ".")
    first_rise = min(time for edge, time in edges if edge == "rises")
    falls = [time for edge, time in edges if edge == "falls" and time > first_rise]
    lines, misses = [], []

    def say(text=""):
        print(text)
        lines.append(text)

    say(f"Timing checks of {arguments.report} ({arguments.corner} delays of {arguments.sdf.name})")
    say(f"  rst_n first rises at {first_rise / 1000.0:.3f} ns and falls again at "
        + (", ".join(f"{fall / 1000.0:.3f}" for fall in falls) or "no time") + " ns")
    if summary != len(rows):
        misses.append(f"the simulator counted {summary} checks and the report holds {len(rows)}")
    if verdict != arguments.verdict:
        misses.append(f"bench verdict '{verdict}'")
    if arguments.no_monitor:
        if monitor is not None:
            misses.append("a netlist monitor ran where none was expected")
    elif monitor is None:
        misses.append("the netlist monitor gave no summary")
    else:
        say(f"  netlist monitor: {monitor[0]} scan-data edges at {monitor[1]} registers, {monitor[2]} macro edges "
            f"in reset windows at {monitor[3]} macros, {monitor[4]} scan-enable edges after reset at {monitor[5]} "
            f"registers, {monitor[6]} reset checks, {monitor[7]} errors")
        for complaint in complaints[:5]:
            say(f"    netlist monitor: {complaint}")
        if monitor[7] or not monitor[0] or not monitor[1] or not monitor[3] or not monitor[5] or len(falls) != monitor[6]:
            misses.append("the netlist monitor failed or checked nothing")
    still_enable = monitor is not None and monitor[4] == 0
    if still_enable:
        say("  Scan enable did not change after rst_n first rose, so no later check lies on SCE.")
    counts = {entry["name"]: 0 for entry in classes}
    spans = {}
    outside, split = [], []

    def holder(row, pins):
        """The first class that holds a check on any of the pins, or None."""
        for entry in classes:
            if not any(matches(pattern, row["instance"]) for pattern in entry["instances"]):
                continue
            if not pins or entry["pins"] != ["*"] and not set(pins) <= set(entry["pins"]):
                continue
            if "driven_by" in entry and not all(
                    matches(entry["driven_by"], split_pin(drivers.get(f"{row['instance']}/{pin}", "-/-"))[0])
                    for pin in pins):
                continue
            if entry.get("scan_enable_still") and not (still_enable and row["time"] > first_rise):
                continue
            if not in_window(entry, row, first_rise, falls):
                continue
            return entry["name"]
        return None

    for row in rows:
        pins = check_pins(row, limits, arguments.corner)
        if still_enable and row["time"] > first_rise and len(pins) > 1:
            pins = [pin for pin in pins if pin != "SCE"]
        row["pins"] = pins
        found = holder(row, pins)
        if found is None and len(pins) > 1:
            # A limit that several pins share: placed if a class holds it on each of them
            each = [holder(row, [pin]) for pin in pins]
            if all(each):
                row["classes"] = each
                split.append(row)
                continue
        if found is None:
            outside.append(row)
            continue
        counts[found] += 1
        low, high = spans.get(found, (row["time"], row["time"]))
        spans[found] = (min(low, row["time"]), max(high, row["time"]))
    say()
    say(f"  {'class':<34} {'checks':>6}  first and last (ns)")
    for entry in classes:
        span = spans.get(entry["name"])
        times = f"{span[0] / 1000.0:.3f} to {span[1] / 1000.0:.3f}" if span else "-"
        say(f"  {entry['name']:<34} {counts[entry['name']]:>6}  {times}")
    say(f"  {'a class on each pin it may be on':<34} {len(split):>6}")
    for row in split[:20]:
        say(f"    {row['time'] / 1000.0:.3f} ns {row['check']} on {row['instance']}: "
            + ", ".join(f"{pin} in '{name}'" for pin, name in zip(row["pins"], row["classes"])))
    say(f"  {'in no class':<34} {len(outside):>6}")
    for row in outside[:20]:
        say(f"    {row['time'] / 1000.0:.3f} ns {row['check']} on {row['instance']} pin "
            f"{'/'.join(row['pins']) or 'unknown'}, short by {row['short']} ps")
    if outside:
        misses.append(f"{len(outside)} timing check{'' if len(outside) == 1 else 's'} in no class")
    say()
    say("netlist timing checks: PASS" if not misses else "netlist timing checks: FAIL: " + "; ".join(misses))
    arguments.output.write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="write the netlist monitor")
    monitor.add_argument("--sdf", required=True, type=Path)
    monitor.add_argument("--classes", required=True, type=Path)
    monitor.add_argument("--netlist", required=True, type=Path)
    monitor.add_argument("--registers", required=True, type=Path)
    monitor.add_argument("--output", required=True, type=Path)
    check = commands.add_parser("classify", help="place every reported check in a class")
    check.add_argument("--classes", required=True, type=Path)
    check.add_argument("--sdf", required=True, type=Path)
    check.add_argument("--corner", required=True, choices=["min", "max"])
    check.add_argument("--log", required=True, type=Path)
    check.add_argument("--report", required=True, type=Path)
    check.add_argument("--output", required=True, type=Path)
    check.add_argument("--scope", default=SCOPE.rstrip("."), help="the chip's instance in the bench")
    check.add_argument("--verdict", default="BENCH PASS", help="the bench's last line on a pass")
    check.add_argument("--no-monitor", action="store_true", help="the run has no netlist monitor")
    arguments = parser.parse_args()
    try:
        return write_monitor(arguments) if arguments.command == "monitor" else classify(arguments)
    except (CheckError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"netlist timing checks: FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
