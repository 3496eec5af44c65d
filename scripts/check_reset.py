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
    """The reset trace, arrival and driver transitions written by check_reset.tcl."""
    if not path.exists():
        fail(f"{path} is missing")
    data = {"liberty": [], "nets": {}, "slews": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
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
            data["slews"][plain(fields[1])] = float(fields[2])
        else:
            fail(f"{path} line {number}: cannot read '{line[:80]}'")
    for key in ("mode", "corner", "depth", "deepest", "reset_pins", "arrival"):
        if key not in data:
            fail(f"{path} has no {key} line")
    if not data["nets"] or not data["slews"] or not data["liberty"]:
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


def estimate_noise(data, parasitics, libraries):
    """Share of the supply that coupled neighbours can put on each reset net."""
    cell_library = {}
    for library in libraries:
        for name in library.cells:
            cell_library.setdefault(name, library)
    estimates = {}
    for name, net in data["nets"].items():
        wires = parasitics[name]
        coupling = sum(wires["coupled"].values())
        ground = wires["ground"] + sum(load[3] for load in net["loads"])
        total = coupling + ground
        library = cell_library.get(net["cell"])
        if library is None:
            fail(f"no Liberty file holds {net['cell']}, the driver of {name}")
        resistance = holding_resistance(library, net["cell"], net["output"], net["slew"], total) + wires["resistance"]
        switching = [data["slews"][other] for other, value in wires["coupled"].items()
                     if value > 0.0 and data["slews"].get(other, 0.0) > 0.0]
        estimate = {"coupling": coupling, "ground": ground, "resistance": resistance,
                    "transition": min(switching) if switching else None, "share": 0.0}
        if coupling > 0.0 and switching:
            tau = resistance * total * 1e-3
            transition = estimate["transition"]
            slowing = (tau / transition) * (1.0 - math.exp(-transition / tau)) if tau > 0.0 else 1.0
            estimate["share"] = coupling / total * slowing
        estimates[name] = estimate
    return estimates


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
        runs = {mode: read_data(arguments.data / f"{mode}.{slow}.tsv") for mode in arguments.modes}
        first = runs[arguments.modes[0]]
        say(f"Reset network of {arguments.layout}")

        # Depth
        depths = {run["depth"] for run in runs.values()}
        if len(depths) != 1:
            fail(f"the modes trace different depths {sorted(depths)}")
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
        for mode, run in runs.items():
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

        # Figures of the layout tool
        say()
        say(f"Noise, layout tool's figure per stage, limit {arguments.noise_limit}")
        floor, stages, errors = read_stage_figures(arguments.stages)
        for stage, figure, net, count in stages:
            if figure is None:
                say(f"  {stage:<20} none printed")
                continue
            state = "" if figure <= arguments.noise_limit else "  over"
            say(f"  {stage:<20} {figure:.2f} on {net}, {count} net{'' if count == 1 else 's'} flagged{state}")
            if state:
                misses.append(f"{stage} layout figure {figure:.2f} on {net}")
        for error in errors:
            say(f"  {error}")
            misses.append(error)
        say(f"  The layout tool printed no figure under {floor:.2f} when a reset net's driver, load and length were")
        say("  varied, so a stage without a figure does not show that its reset nets stay under the limit. The")
        say("  estimate below covers them.")

        # Own estimate at each corner
        say()
        say(f"Noise, own estimate on every reset net after the pad, limit {arguments.noise_limit}")
        results = {}
        for corner in arguments.corners:
            data = runs[arguments.modes[0]] if corner == slow else read_data(
                arguments.data / f"{arguments.modes[0]}.{corner}.tsv")
            print(f"  reading {arguments.spef / (corner + '.spef')}", flush=True)
            parasitics = read_spef(arguments.spef / f"{corner}.spef", set(data["nets"]))
            libraries = [Library(path) for path in data["liberty"]]
            results[corner] = estimate_noise(data, parasitics, libraries)
        say(f"  {'corner':<16} {'all Cc':>7} {'worst':>6}  {'Cc pF':>7} {'Cg pF':>7} {'R ohm':>7} {'tr ns':>6}  net")
        coupling = {corner: sum(item["coupling"] for item in estimates.values()) for corner, estimates in results.items()}
        for corner, estimates in results.items():
            ranked = sorted(estimates.items(), key=lambda item: -item[1]["share"])
            over = [item for item in ranked if item[1]["share"] > arguments.noise_limit]
            for position, (name, estimate) in enumerate(ranked[:max(1, min(len(over), 4))]):
                transition = f"{estimate['transition']:6.3f}" if estimate["transition"] else f"{'-':>6}"
                header = f"{corner:<16} {coupling[corner]:7.3f}" if position == 0 else f"{'':<16} {'':>7}"
                say(f"  {header} {estimate['share']:6.3f}  {estimate['coupling']:7.4f} {estimate['ground']:7.4f} "
                    f"{estimate['resistance']:7.0f} {transition}  {name}")
            if over:
                misses.append(f"{corner} own estimate {ranked[0][1]['share']:.2f} on {ranked[0][0]} "
                              f"({len(over)} net{'' if len(over) == 1 else 's'} over)")
        worst_corner = max(coupling, key=coupling.get)
        say(f"  Most coupling at {worst_corner}. Cc is the coupling to other nets, Cg the ground and load pin")
        say("  capacitance, R the driver's holding resistance plus the wire's, tr the fastest edge among the")
        say("  drivers of the coupled nets, and every neighbour is taken to switch at once.")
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
