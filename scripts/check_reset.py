# Reset network report

import argparse
import math
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
SPEF_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0}
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0}
DATA_FIELDS = {"mode": 2, "corner": 2, "liberty": 2, "depth": 2, "deepest": 3, "reset_pins": 4, "arrival": 4,
               "net": 6, "load": 6, "slew": 6, "held": 3}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


class ReadError(Exception):
    pass


def fail(message):
    raise ReadError(message)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def plain(name):
    return name.replace("\\", "")


def read_data(path):
    """The reset trace, arrival, driver transitions and constant nets written by check_reset.tcl."""
    if not path.exists():
        fail(f"{path} is missing")
    data = {"liberty": [], "nets": {}, "edges": {}, "held": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        if len(fields) != DATA_FIELDS.get(key, -1):
            fail(f"{path} line {number}: cannot read '{line[:80]}'")
        if key in ("mode", "corner"):
            data[key] = fields[1]
        elif key == "liberty":
            data["liberty"].append(fields[1])
        elif key == "depth":
            data["depth"] = int(fields[1])
        elif key == "deepest":
            data["deepest"] = (fields[1].split(), fields[2])
        elif key == "reset_pins":
            data["reset_pins"] = (int(fields[1]), int(fields[2]), int(fields[3]))
        elif key == "arrival":
            data["arrival"] = (fields[1], None if fields[2] == "-" else float(fields[2]), int(fields[3]))
        elif key == "net":
            name, driver, cell, output, slew = fields[1:6]
            data["nets"][plain(name)] = {"driver": driver, "cell": cell, "output": output, "slew": float(slew),
                                         "loads": []}
        elif key == "load":
            data["nets"][plain(fields[1])]["loads"].append((fields[2], fields[3], fields[4], float(fields[5])))
        elif key == "slew":
            if fields[3] not in ("0", "1", "X", "U", "R", "F"):
                fail(f"{path} line {number}: unknown logic value {fields[3]}")
            data["edges"][plain(fields[1])] = (float(fields[2]), fields[3], plain(fields[4]), fields[5])
        elif key == "held":
            data["held"][plain(fields[1])] = fields[2].split()
    for key in ("mode", "corner", "depth", "deepest", "reset_pins", "arrival"):
        if key not in data:
            fail(f"{path} has no {key} line")
    if not data["nets"] or not data["edges"] or not data["liberty"]:
        fail(f"{path} lists no reset net, transition or Liberty file")
    return data


def read_liberty(path):
    """The groups and attributes of a Liberty file."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [unquote(item) for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[token] = arguments
                position = close + 1
        else:
            fail(f"{path}: cannot read Liberty at '{' '.join(tokens[position:position + 6])}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(argument):
    return [float(item) for item in " ".join(argument).replace(",", " ").split()]


class Library:
    """Cells, delay templates and units of one Liberty file."""

    def __init__(self, path):
        group = read_liberty(path)
        self.path = path
        time_unit = group.value("time_unit", "1ns").replace(" ", "")
        if time_unit not in TIME_UNITS:
            fail(f"{path}: time unit {time_unit} is not known")
        self.time = TIME_UNITS[time_unit]
        load_unit = group.value("capacitive_load_unit", ["1", "pf"])
        if load_unit[1].lower() not in CAPACITANCE_UNITS:
            fail(f"{path}: capacitance unit {load_unit} is not known")
        self.capacitance = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
        self.templates = {template.arguments[0]: template for template in group.children("lu_table_template")}
        self.cells = {cell.arguments[0]: cell for cell in group.children("cell")}

    def is_tie(self, cell_name):
        """Whether every output of a cell is a constant 0 or 1."""
        cell = self.cells.get(cell_name)
        if cell is None:
            return False
        outputs = [pin for pin in cell.children("pin") if pin.value("direction") == "output"]
        return bool(outputs) and all(pin.value("function", "").strip() in ("0", "1") for pin in outputs)

    def table(self, table):
        """Input slews, loads and delays of a delay table, in ns and pF."""
        template = self.templates.get(table.arguments[0]) if table.arguments else None
        variables, indices = [], []
        for number in (1, 2):
            variable = table.value(f"variable_{number}") or (template and template.value(f"variable_{number}"))
            index = table.value(f"index_{number}") or (template and template.value(f"index_{number}"))
            variables.append(variable)
            indices.append(numbers(index) if index else [])
        values = [numbers([row]) for row in table.value("values", [])]
        if set(variables) != {"input_net_transition", "total_output_net_capacitance"}:
            return None
        if variables[0] == "total_output_net_capacitance":
            indices.reverse()
            values = [list(column) for column in zip(*values)]
        slews = [value * self.time for value in indices[0]]
        loads = [value * self.capacitance for value in indices[1]]
        delays = [[value * self.time for value in row] for row in values]
        if len(delays) != len(slews) or any(len(row) != len(loads) for row in delays) or len(loads) < 2:
            fail(f"{self.path}: a delay table does not match its indices")
        return slews, loads, delays


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < at:
        index += 1
    share = (at - points[index - 1]) / (points[index] - points[index - 1])
    return values[index - 1] + share * (values[index] - values[index - 1])


def holding_resistance(library, cell_name, output, slew, load):
    """Largest slope of delay against load, in ohm, over the arcs to a cell's output."""
    cell = library.cells.get(cell_name)
    if cell is None:
        fail(f"{library.path} has no cell {cell_name}")
    pins = [pin for pin in cell.children("pin") if output in pin.arguments]
    slopes = []
    for pin in pins:
        for timing in pin.children("timing"):
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                read = library.table(table)
                if read is None:
                    continue
                slews, loads, delays = read
                column = [interpolate(slews, [row[index] for row in delays], slew) for index in range(len(loads))]
                index = 1
                while index < len(loads) - 1 and loads[index] < load:
                    index += 1
                slopes.append((column[index] - column[index - 1]) / (loads[index] - loads[index - 1]))
    if not slopes:
        fail(f"{library.path}: {cell_name}/{output} has no delay table against load")
    return max(slopes) * 1000.0


def spef_node_net(node, net_of_index, pin_net, port_net):
    if ":" in node:
        prefix, rest = node.split(":", 1)
        if prefix in net_of_index:
            return net_of_index[prefix]
        return pin_net.get(node)
    return port_net.get(node)


def read_spef(path, victims):
    """Coupling, ground capacitance, wire resistance and coupled nets of the victims."""
    if not path.exists():
        fail(f"{path} is missing")
    names = {}
    capacitance_unit = resistance_unit = None
    pin_net, port_net, net_of_index = {}, {}, {}
    sections = {}
    net = None
    part = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                index = line.split()[1]
                net = plain(names.get(index, index))
                net_of_index[index] = net
                part = None
                if net in victims:
                    sections[net] = {"ground": 0.0, "couplings": [], "resistance": 0.0}
                continue
            if line.startswith("*CONN"):
                part = "conn"
                continue
            if line.startswith("*CAP"):
                part = "cap"
                continue
            if line.startswith("*RES"):
                part = "res"
                continue
            if line.startswith("*END"):
                net = part = None
                continue
            if part == "conn":
                fields = line.split()
                if fields[0] == "*I":
                    pin_net[fields[1]] = net
                elif fields[0] == "*P":
                    port_net[fields[1]] = net
                continue
            if part in ("cap", "res") and net in sections:
                fields = line.split()
                if part == "res":
                    sections[net]["resistance"] += float(fields[3])
                elif len(fields) == 3:
                    sections[net]["ground"] += float(fields[2])
                else:
                    sections[net]["couplings"].append((fields[1], fields[2], float(fields[3])))
                continue
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                units = SPEF_UNITS if fields[0] == "*C_UNIT" else RESISTANCE_UNITS
                if fields[2].upper() not in units:
                    fail(f"{path}: unit {fields[2]} of {fields[0]} is not known")
                if fields[0] == "*C_UNIT":
                    capacitance_unit = float(fields[1]) * units[fields[2].upper()]
                else:
                    resistance_unit = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*") and net is None and re.match(r"\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if capacitance_unit is None or resistance_unit is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")
    missing = sorted(set(victims) - set(sections))
    if missing:
        fail(f"{path} has no parasitics for {len(missing)} reset nets, such as {missing[0]}")
    parasitics = {}
    for net, section in sections.items():
        coupled = {}
        for first, second, value in section["couplings"]:
            nets = [spef_node_net(node, net_of_index, pin_net, port_net) for node in (first, second)]
            if None in nets:
                fail(f"{path}: cannot find the nets of coupling {first} {second} on {net}")
            other = nets[1] if nets[0] == net else nets[0]
            if other != net:
                coupled[other] = coupled.get(other, 0.0) + value * capacitance_unit
        parasitics[net] = {"ground": section["ground"] * capacitance_unit, "coupled": coupled,
                           "resistance": section["resistance"] * resistance_unit}
    return parasitics


def cells_of(libraries):
    """The library of every cell, first file first."""
    cell_library = {}
    for library in libraries:
        for name in library.cells:
            cell_library.setdefault(name, library)
    return cell_library


def net_edges(runs, name):
    """Fastest edge of a net over the modes, the mode that gives it, the fastest slew that the
    timer puts on it where it is constant, and why a mode cannot tell."""
    fastest, fastest_mode, quiet, doubts = None, None, None, []
    for run in runs:
        if name not in run["edges"]:
            doubts.append(f"no driver in {run['mode']}")
            continue
        slew, value = run["edges"][name][:2]
        if value in ("0", "1"):
            if slew > 0.0 and (quiet is None or slew < quiet):
                quiet = slew
        elif slew <= 0.0:
            doubts.append(f"value {value} without a slew in {run['mode']}")
        elif fastest is None or slew < fastest:
            fastest, fastest_mode = slew, run["mode"]
    return fastest, fastest_mode, quiet, doubts


def constant_kind(runs, name, cell_library):
    """Kind of a net that the timer holds at 0 or 1 in every mode, with its driver or ports, or None."""
    driver, cell = runs[0]["edges"][name][2:]
    library = cell_library.get(cell)
    if driver.startswith("spare_"):
        return "spare", f"({driver})"
    if library is not None and library.is_tie(cell):
        return "tie", f"({cell} {driver})"
    ports = []
    for run in runs:
        if name not in run["held"]:
            return None
        ports += [port for port in run["held"][name] if port not in ports]
    return "case", " and ".join(ports)


def coupled_share(coupling, total, resistance, transition):
    """Share of the supply that a coupled edge leaves on a net that its driver holds."""
    tau = resistance * total * 1e-3
    slowing = (tau / transition) * (1.0 - math.exp(-transition / tau)) if tau > 0.0 else 1.0
    return coupling / total * slowing


def estimate_noise(data, runs, parasitics, libraries):
    """Share of the supply that coupled neighbours can put on each reset net, and the
    neighbours that have no edge in any mode."""
    cell_library = cells_of(libraries)
    estimates, neighbours = {}, {}
    for name, net in data["nets"].items():
        wires = parasitics[name]
        coupling = sum(wires["coupled"].values())
        ground = wires["ground"] + sum(load[3] for load in net["loads"])
        total = coupling + ground
        library = cell_library.get(net["cell"])
        if library is None:
            fail(f"no Liberty file holds {net['cell']}, the driver of {name}")
        resistance = holding_resistance(library, net["cell"], net["output"], net["slew"], total) + wires["resistance"]

        # Fastest edge of each coupled net over every mode
        switching, held = [], []
        for other, value in wires["coupled"].items():
            if value <= 0.0:
                continue
            if other not in neighbours:
                fastest, mode, quiet, doubts = net_edges(runs, other)
                kind = constant_kind(runs, other, cell_library) if fastest is None and not doubts else None
                neighbours[other] = {"fastest": fastest, "mode": mode, "quiet": quiet, "doubts": doubts,
                                     "kind": kind, "victim": name, "coupling": value}
            neighbour = neighbours[other]
            if value > neighbour["coupling"]:
                neighbour["victim"], neighbour["coupling"] = name, value
            if neighbour["fastest"] is not None:
                switching.append((neighbour["fastest"], neighbour["mode"]))
            elif neighbour["kind"] and neighbour["kind"][0] == "case" and neighbour["quiet"]:
                held.append((neighbour["quiet"], None))

        estimate = {"coupling": coupling, "ground": ground, "resistance": resistance, "transition": None,
                    "mode": None, "share": 0.0, "share_with_case": 0.0}
        if coupling > 0.0 and switching:
            estimate["transition"], estimate["mode"] = min(switching)
            estimate["share"] = coupled_share(coupling, total, resistance, estimate["transition"])
        if coupling > 0.0 and switching + held:
            estimate["share_with_case"] = coupled_share(coupling, total, resistance, min(switching + held)[0])
        estimates[name] = estimate
    return estimates, neighbours


def read_stage_figures(path):
    """Noise figures per stage, as the layout tool's logs give them."""
    if not path.exists():
        fail(f"{path} is missing")
    floor, stages, errors = None, [], []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "floor":
            floor = float(fields[1])
        elif fields[0] == "stage":
            figure = None if fields[2] == "-" else float(fields[2])
            stages.append((fields[1], figure, fields[3], 0 if figure is None else int(fields[4])))
        elif fields[0] == "error":
            errors.append(fields[1])
        else:
            fail(f"{path}: cannot read '{line[:80]}'")
    if floor is None or not stages and not errors:
        fail(f"{path} gives no stage")
    return floor, stages, errors


def main():
    parser = argparse.ArgumentParser(description="Depth, arrival and noise of the reset network")
    parser.add_argument("--layout", required=True, help="routed DEF, named in the report")
    parser.add_argument("--data", required=True, type=Path, help="folder of check_reset.tcl's outputs")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+", help="slow corner first")
    parser.add_argument("--spef", required=True, type=Path, help="folder of CORNER.spef")
    parser.add_argument("--stages", required=True, type=Path, help="noise figures of the stage logs")
    parser.add_argument("--depth-limit", type=int, default=10)
    parser.add_argument("--delay-limit", type=float, default=8.68)
    parser.add_argument("--noise-limit", type=float, default=0.3)
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    lines, misses = [], []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        slow = arguments.corners[0]
        runs = {corner: [read_data(arguments.data / f"{mode}.{corner}.tsv") for mode in arguments.modes]
                for corner in arguments.corners}
        first = runs[slow][0]
        say(f"Reset network of {arguments.layout}")

        # Depth
        depths = {run["depth"] for corner_runs in runs.values() for run in corner_runs}
        if len(depths) != 1:
            fail(f"the modes and corners trace different depths {sorted(depths)}")
        depth = first["depth"]
        cells, endpoint = first["deepest"]
        verdict = "PASS" if depth <= arguments.depth_limit else "FAIL"
        say()
        say(f"Depth: {depth} cells after the pad on the deepest path to a reset pin, limit {arguments.depth_limit}: {verdict}")
        say("  Cells after the pad are counted; the pad and the endpoint register are not. The paths run through")
        say("  combinational cells and the clear-to-output arcs of registers, whatever the mode.")
        say(f"  deepest path ends at {endpoint}")
        say(f"  through {' '.join(cells[:6])}{' ...' if len(cells) > 6 else ''}")
        say(f"  {first['reset_pins'][1]} of {first['reset_pins'][0]} reset pins lie behind the pad, "
            f"over {len(first['nets'])} nets")
        if first["reset_pins"][2]:
            say(f"  {first['reset_pins'][2]} branches that came back to a net on their own path were cut there")
        if verdict == "FAIL":
            misses.append(f"depth {depth} over {arguments.depth_limit}")

        # Arrival
        say()
        say(f"Arrival from the port at {slow}, limit {arguments.delay_limit:.2f} ns")
        say(f"  {'mode':<8} {'latest':>8}  {'pins':>5}  worst pin")
        for run in runs[slow]:
            mode = run["mode"]
            pin, arrival, count = run["arrival"]
            if arrival is None:
                say(f"  {mode:<8} {'-':>8}  {0:>5}  no reset pin is timed")
                misses.append(f"{mode}: no reset pin timed")
                continue
            state = "" if arrival <= arguments.delay_limit else "  over"
            say(f"  {mode:<8} {arrival:8.3f}  {count:>5}  {pin}{state}")
            if state:
                misses.append(f"{mode} arrival {arrival:.3f} ns over {arguments.delay_limit:.2f} ns")
        say("  The timer does not follow the clear-to-output arcs of the synchronizers, so modes in which they")
        say("  are not bypassed reach only the reset pins ahead of them.")

        # Own estimate at each corner, with the edges of every mode
        say()
        say(f"Noise, own estimate on every reset net after the pad, limit {arguments.noise_limit} of the supply")
        results, neighbours, unnamed = {}, {}, {}
        for corner in arguments.corners:
            data = runs[corner][0]
            print(f"  reading {arguments.spef / (corner + '.spef')}", flush=True)
            parasitics = read_spef(arguments.spef / f"{corner}.spef", set(data["nets"]))
            libraries = [Library(path) for path in data["liberty"]]
            results[corner], coupled = estimate_noise(data, runs[corner], parasitics, libraries)
            for name, neighbour in coupled.items():
                if neighbour["doubts"] or neighbour["fastest"] is None and neighbour["kind"] is None:
                    cause = "; ".join(neighbour["doubts"]) or "no tie cell, spare cell or case value holds it"
                    unnamed.setdefault(name, f"{cause} at {corner}")
                known = neighbours.setdefault(name, dict(neighbour))
                if neighbour["coupling"] > known["coupling"]:
                    known["victim"], known["coupling"] = neighbour["victim"], neighbour["coupling"]
        say(f"  {'corner':<16} {'all Cc':>7} {'worst':>6}  {'Cc pF':>7} {'Cg pF':>7} {'R ohm':>7} {'tr ns':>6} "
            f"{'edge in':<8} net")
        coupling = {corner: sum(item["coupling"] for item in estimates.values()) for corner, estimates in results.items()}
        for corner, estimates in results.items():
            ranked = sorted(estimates.items(), key=lambda item: -item[1]["share"])
            over = [item for item in ranked if item[1]["share"] > arguments.noise_limit]
            for position, (name, estimate) in enumerate(ranked[:max(1, min(len(over), 4))]):
                transition = f"{estimate['transition']:6.3f}" if estimate["transition"] else f"{'-':>6}"
                header = f"{corner:<16} {coupling[corner]:7.3f}" if position == 0 else f"{'':<16} {'':>7}"
                say(f"  {header} {estimate['share']:6.3f}  {estimate['coupling']:7.4f} {estimate['ground']:7.4f} "
                    f"{estimate['resistance']:7.0f} {transition} {estimate['mode'] or '-':<8} {name}")
            if over:
                misses.append(f"{corner} own estimate {ranked[0][1]['share']:.2f} on {ranked[0][0]} "
                              f"({len(over)} net{'' if len(over) == 1 else 's'} over)")
        worst_corner = max(coupling, key=coupling.get)
        outside = sum(1 for item in neighbours.values() if item["mode"] and item["mode"] != arguments.modes[0])
        constant = {name: item for name, item in neighbours.items() if item["fastest"] is None}
        say(f"  Most coupling at {worst_corner}. Cc is the coupling to other nets, Cg the ground and load pin")
        say("  capacitance, R the driver's holding resistance plus the wire's, and tr the fastest edge that a")
        say(f"  coupled net has in any of the modes {', '.join(arguments.modes)} at that corner. Every coupled net")
        say("  is taken to switch at once with that edge, and Cc includes the nets that never switch.")
        say(f"  {len(neighbours)} nets couple to the reset nets. {outside} of them "
            f"{'has its' if outside == 1 else 'have their'} fastest edge outside {arguments.modes[0]}, "
            f"and {len(constant)} have no")
        say("  edge in any mode. A net has an edge in a mode when the timer's logic simulation leaves its driver")
        say("  without a constant value. Where the simulation holds the driver at 0 or 1, from a case value or a")
        say("  tie cell, the net has no edge in that mode, whatever slew the timer puts on it. A net that switches")
        say("  without a slew, or has no driver in a mode, fails the check.")
        worst = max(((corner, name, estimate) for corner, estimates in results.items()
                     for name, estimate in estimates.items()), key=lambda item: item[2]["share_with_case"])
        say("  The tester changes test_mode on entering test, but no mode times that edge. Taken to switch at the")
        say("  slew that the timer still gives them, the nets held by case analysis give a worst estimate of")
        say(f"  {worst[2]['share_with_case']:.3f} on {worst[1]} at {worst[0]}, which does not bind.")
        say("  Not computed: when the neighbours switch against the release of the reset, and how short a glitch")
        say("  a reset pin ignores. The port's net outside the pad is driven from the board and is not estimated.")

        # Neighbours without an edge
        say()
        say("Coupled nets without an edge in any mode")
        groups = {}
        for name, item in sorted(neighbours.items()):
            if item["fastest"] is None and item["kind"]:
                kind, cause = item["kind"]
                key = (kind, cause if kind == "case" else "")
                groups.setdefault(key, []).append((name, item, cause))
        if not groups and not unnamed:
            say("  none")
        titles = {"case": "held by case analysis on {} in every mode", "spare": "driven by a spare cell",
                  "tie": "driven by a tie cell outside the spare groups"}
        for (kind, ports), members in sorted(groups.items()):
            largest = max(item["coupling"] for name, item, cause in members)
            say(f"  {len(members)} {kind} net{'' if len(members) == 1 else 's'}, {titles[kind].format(ports)}, "
                f"up to {largest:.4f} pF on one reset net:")
            names = [name if kind == "case" else f"{name} {cause}" for name, item, cause in members]
            row = "   "
            for entry in names:
                if len(row) + len(entry) > 104:
                    say(row)
                    row = "   "
                row += " " + entry
            say(row)
        for name, cause in sorted(unnamed.items()):
            item = neighbours[name]
            say(f"  {name}, {item['coupling']:.4f} pF on {item['victim']}, of no named kind: {cause}")
        say("  A case net is found from its port along the arcs whose outputs the simulation holds constant.")
        if unnamed:
            misses.append(f"{len(unnamed)} coupled net{'' if len(unnamed) == 1 else 's'} of no named kind without "
                          f"an edge, such as {min(unnamed)}")

        # Figures of the layout tool, for information
        say()
        say("Noise, the layout tool's figure per stage, for information")
        floor, stages, errors = read_stage_figures(arguments.stages)
        for stage, figure, net, count in stages:
            if figure is None:
                say(f"  {stage:<20} none printed")
                continue
            say(f"  {stage:<20} {figure:.2f} on {net}, {count} net{'' if count == 1 else 's'} flagged")
        for error in errors:
            say(f"  {error}")
            misses.append(error)
        say("  This figure does not bind the check. It barely moved when a reset net's driver or spacing was")
        say(f"  changed (make noise-probes), and it printed nothing under {floor:.2f}, so it is no estimate of the")
        say("  glitch on a held net. The own estimate above binds at every corner.")
    except ReadError as error:
        say(f"ERROR: {error}")
        misses.append(f"could not read: {error}")

    say()
    say("reset network: PASS" if not misses else "reset network: FAIL: " + "; ".join(misses))
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
