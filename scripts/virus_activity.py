#!/usr/bin/env python3
# Pin activity of the virus window

import re
import sys
from pathlib import Path

# Below this share of annotated cell pins the power would rest on default activity
LEAST_ANNOTATED = 0.99


def tokens(text):
    """Parentheses and atoms of a SAIF file; an atom keeps its backslash escapes."""
    return re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+', text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_nets(path, scope):
    """The timescale, duration and the state durations of every net under the scope."""
    items = tokens(Path(path).read_text())
    header = {}
    nets = {}
    stack = []
    section = None
    i = 0
    while i < len(items):
        item = items[i]
        if item == "(":
            keyword = items[i + 1]
            if keyword == "INSTANCE":
                stack.append(unescape(items[i + 2]))
                i += 3
                continue
            if keyword in ("NET", "PORT"):
                section = keyword
                i += 2
                continue
            if keyword in ("TIMESCALE", "DURATION"):
                header[keyword] = items[i + 2:items.index(")", i)]
                i = items.index(")", i) + 1
                continue
            if section and stack == scope:
                name = unescape(keyword)
                values = {}
                j = i + 2
                while items[j] == "(":
                    values[items[j + 1]] = int(items[j + 2])
                    j += 4
                nets[name] = values
                i = j + 1
                continue
            if section:
                j = i + 2
                while items[j] == "(":
                    j += 4
                i = j + 1
                continue
            i += 2
            continue
        if item == ")":
            if section:
                section = None
            elif stack:
                stack.pop()
        i += 1
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise SystemExit(f"ERROR: {path} has no DURATION or TIMESCALE")
    if not nets:
        raise SystemExit(f"ERROR: {path} has no net under {'/'.join(scope)}")
    return header, nets


def read_instances(path):
    """Every cell instance of a flat netlist, with the net on each of its pins."""
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise SystemExit(f"ERROR: {path} holds no module")
    if re.search(r"^\s*module\b", body[1], re.M):
        raise SystemExit(f"ERROR: {path} holds more than one module")
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instances = []
    for statement in body[1].split(";"):
        head = re.match(rf"\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*)\)\s*$", statement, re.S)
        if not head or head[1] in ("wire", "input", "output", "inout", "assign"):
            if re.match(r"\s*assign\b", statement):
                raise SystemExit(f"ERROR: {path} has an assign, which this reader does not follow")
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", head[3], re.S):
            if not connection:
                continue
            if connection.startswith("{"):
                parts = re.findall(identifier, connection[1:-1])
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part.strip().lstrip("\\")
            else:
                if re.search(r"\[\d+:\d+\]|'", connection):
                    raise SystemExit(f"ERROR: {path}: cannot read the connection {connection} of {head[2].strip()}")
                pins[pin] = connection.strip().lstrip("\\")
        instances.append((head[1], head[2].strip().lstrip("\\"), pins))
    if not instances:
        raise SystemExit(f"ERROR: {path} holds no cell instance")
    ports = []
    for low, high, name in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body[1], re.M):
        if low:
            ports.extend(f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1))
        else:
            ports.append(name)
    return instances, ports


def values_text(values):
    return " ".join(f"({key} {values.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))


def main(net_saif, scope_text, netlist, out_saif):
    scope = scope_text.split("/")
    print(f"virus_activity: reading {net_saif} under {scope_text}")
    header, nets = read_nets(net_saif, scope)
    duration = int(header["DURATION"][0])
    print(f"virus_activity: {len(nets)} nets over {duration} x {' '.join(header['TIMESCALE'])}")

    print(f"virus_activity: reading {netlist}")
    instances, ports = read_instances(netlist)

    # Give each cell pin the activity of its net
    annotated = 0
    missing = []
    lines = []
    for cell, name, pins in instances:
        entries = []
        for pin, net in sorted(pins.items()):
            if net in nets:
                annotated += 1
                entries.append(f"({escape(pin)} {values_text(nets[net])})")
            else:
                missing.append(f"{name}/{pin} ({net})")
        if entries:
            lines.append(f"(INSTANCE {escape(name)}\n(PORT\n" + "\n".join(entries) + "\n)\n)")
    total = annotated + len(missing)
    share = annotated / total if total else 0.0
    print(f"virus_activity: {len(instances)} cells, {annotated} of {total} connected pins annotated ({100 * share:.2f}%)")
    for item in missing[:5]:
        print(f"  no activity: {item}")

    # Unknown time leaves toggles uncounted
    unknown = sorted(name for name, values in nets.items() if values.get("TX", 0) > 0)
    print(f"virus_activity: {len(unknown)} nets unknown for part of the window")
    for name in unknown[:5]:
        print(f"  unknown: {name} for {nets[name]['TX']} of {duration}")

    # Write the pin file under the same scope
    with open(out_saif, "w") as stream:
        stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        stream.write("(PROGRAM_NAME \"virus_activity.py\")\n(DIVIDER / )\n")
        stream.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {duration})\n")
        for level in scope:
            stream.write(f"(INSTANCE {escape(level)}\n")
        stream.write("(NET\n")
        for name in ports:
            if name in nets:
                stream.write(f"({escape(name)} {values_text(nets[name])})\n")
        stream.write(")\n")
        stream.write("\n".join(lines) + "\n")
        stream.write(")\n" * len(scope) + ")\n")
    print(f"virus_activity: wrote {out_saif}")

    if share < LEAST_ANNOTATED:
        print(f"virus_activity: failed, {100 * share:.2f}% of the pins annotated, under {100 * LEAST_ANNOTATED:.0f}%")
        return 1
    if unknown:
        print(f"virus_activity: failed, {len(unknown)} nets unknown in the window")
        return 1
    print("virus_activity: passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: virus_activity.py NET.saif SCOPE NETLIST.v PIN.saif")
    sys.exit(main(*sys.argv[1:]))
