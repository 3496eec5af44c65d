#!/usr/bin/env python3
# Reset-write watch list from the netlist's macros

import argparse
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
LANE = re.compile(r"u_core\.gen_lane\[(\d+)\]\.u_lane\.u_sram\.u_macro")

# Port of each kind: instance, macro cell, and the pins packed as the bench's rw_pins (byte
# mask, data, address zero-extended to 9 bits, write enable, memory enable)
KINDS = {
    "mask": ("u_core.u_det_energy.u_mask_sram.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist"),
    "preamble": ("u_core.u_det_sync.u_pre_sram.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
    "combiner": ("u_core.u_comb.u_comb_sram.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist"),
}
LANE_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PINS = {
    "lane": "{{{0}A_BM[31:0], {0}A_DIN[31:0], 3'b000, {0}A_ADDR, {0}A_WEN, {0}A_MEN}}",
    "mask": "{{{0}A_BM, {0}A_DIN, 1'b0, {0}A_ADDR, {0}A_WEN, {0}A_MEN}}",
    "preamble": "{{{0}A_BM, {0}A_DIN, {0}A_ADDR, {0}A_WEN, {0}A_MEN}}",
    "combiner": "{{{0}A_BM, {0}A_DIN, {0}A_ADDR, {0}A_WEN, {0}A_MEN}}",
}
ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory[word]"


def fail(message):
    raise SystemExit(f"ERROR: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the part, which the ID register reports")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # Find every macro of the netlist
    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    print(f"reading the macros of {args.netlist}")
    lanes = {}
    ports = {}
    unknown = []
    for cell, name in MACRO.findall(args.netlist.read_text()):
        name = name.lstrip("\\")
        lane = LANE.fullmatch(name)
        kind = next((kind for kind, (instance, _) in KINDS.items() if instance == name), None)
        if lane:
            if cell != LANE_CELL:
                fail(f"{name} is a {cell}, not a {LANE_CELL}")
            lanes[int(lane.group(1))] = name
        elif kind:
            if cell != KINDS[kind][1]:
                fail(f"{name} is a {cell}, not a {KINDS[kind][1]}")
            if kind in ports:
                fail(f"{args.netlist} has two {kind} macros named {name}")
            ports[kind] = name
        else:
            unknown.append(f"{name} ({cell})")

    # Hold the macros to the part's count
    print(f"  {len(lanes)} lane macros, {', '.join(kind for kind in KINDS if kind in ports) or 'no other port'}")
    if len(lanes) != args.lanes:
        fail(f"the netlist has {len(lanes)} lane macros and the ID register reports {args.lanes} lanes")
    if sorted(lanes) != list(range(args.lanes)):
        fail(f"the lane macros are lanes {sorted(lanes)}, not 0 to {args.lanes - 1}")
    if unknown:
        fail(f"{', '.join(unknown)} is no macro port that the bench knows")
    for kind in KINDS:
        if kind not in ports:
            fail(f"{args.netlist} has no {kind} macro {KINDS[kind][0]}")

    # Number the macros: lanes 0 to N-1, then mask, preamble and combiner
    macros = [("lane", f"lane {lane}", lanes[lane]) for lane in range(args.lanes)]
    macros += [(kind, kind, ports[kind]) for kind in KINDS]
    port = {number: f"dut.\\{name} ." for number, (_, _, name) in enumerate(macros)}

    # Write the watch list
    lines = [f"// Reset-write watch list of {args.lanes} lanes", "",
             f"localparam int RW_LANES = {args.lanes};", "localparam int RW_MACROS = RW_LANES + 3;", "",
             "wire [RW_MACROS-1:0] rw_clk;", "wire [RW_PINS-1:0] rw_pins [RW_MACROS];"]
    for number, (kind, title, _) in enumerate(macros):
        lines += ["", f"// {title.capitalize()}", f"assign rw_clk[{number}] = {port[number]}A_CLK;",
                  f"assign rw_pins[{number}] = {PINS[kind].format(port[number])};"]
    lines += ["", "// Read a macro word by reference", "function automatic logic [63:0] rw_word(int macro, int word);",
              "  case (macro)"]
    for number, (kind, _, _) in enumerate(macros):
        value = f"{port[number]}{ARRAY}" if kind == "lane" else f"{{32'd0, {port[number]}{ARRAY}}}"
        lines.append(f"    {number}: return {value};")
    lines += ["    default: return 'x;", "  endcase", "endfunction", "",
              "// Write a macro word by reference",
              "function automatic void rw_set_word(int macro, int word, logic [63:0] value);", "  case (macro)"]
    for number, (kind, _, _) in enumerate(macros):
        lines.append(f"    {number}: {port[number]}{ARRAY} = value{'' if kind == 'lane' else '[31:0]'};")
    lines += ["    default: ;", "  endcase", "endfunction"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"watch list of {len(macros)} macros written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
