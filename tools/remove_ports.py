#!/usr/bin/env python3
"""Take scan output ports off a copy of a flat netlist, as the RTL ties them low."""
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]

for name in names:
    # drop the port from the module header and declare it as a wire
    header = re.sub(r",\s*\b%s\b" % re.escape(name), "", header)
    header = re.sub(r"\(\s*\b%s\b\s*,\s*" % re.escape(name), "(", header)
    body = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)\b%s\s*;" % re.escape(name),
                  r"\1wire\2%s;" % name, body, count=1, flags=re.M)

    # tie the core side of its pads low, where the scan chains end
    pattern = re.compile(r"\.c2p\([^()]*\)(,\s*\.pad\(%s(\[\d+\])?\))" % re.escape(name))
    body, count = pattern.subn(r".c2p(1'b0)\1", body)
    print(f"remove_ports: {name} taken off the ports, {count} pad inputs tied low", file=sys.stderr)

sys.stdout.write(header + body)
