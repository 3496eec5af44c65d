#!/usr/bin/env python3
# Macro setup and hold windows from an SDF file

import argparse
import re
import sys

KINDS = {
    "lane": r"u_core\.gen_lane\[\d+\]\.u_lane\.u_sram\.u_macro",
    "mask": r"u_core\.u_det_energy\.u_mask_sram\.u_macro",
    "preamble": r"u_core\.u_det_sync\.u_pre_sram\.u_macro",
    "combiner": r"u_core\.u_comb\.u_comb_sram\.u_macro",
}
GROUPS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN")
CHECK = re.compile(r"\((SETUP|HOLD) \((posedge|negedge) (A_[A-Z]+)(?:\[(\d+)\])?\) \(posedge A_CLK\) \(([-\d.]*):[-\d.]*:([-\d.]*)\)\)")


def kind_of(instance):
    name = instance.replace("\\", "")
    for kind, pattern in KINDS.items():
        if re.fullmatch(pattern, name):
            return kind
    return None


# Macro number in the bench: lanes 0 to N-1, then mask, preamble and combiner
def macro_number(instance, kind, lanes):
    if kind == "lane":
        return int(re.search(r"gen_lane\\?\[(\d+)\\?\]", instance).group(1))
    return lanes + {"mask": 0, "preamble": 1, "combiner": 2}[kind]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--corner", choices=("min", "max"), required=True)
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the part, which the ID register reports")
    parser.add_argument("--plusargs", required=True, help="file for the bench's +window_KIND arguments")
    args = parser.parse_args()

    # Collect the checks of each kind's functional port pins
    limits = {kind: {} for kind in KINDS}
    instances = {kind: 0 for kind in KINDS}
    lane_numbers = set()
    clear_limits = {}
    kind = None
    macro = None
    try:
        sdf = open(args.sdf)
    except OSError as error:
        sys.exit(f"cannot read {args.sdf}: {error}")
    with sdf:
        for line in sdf:
            if "(INSTANCE" in line:
                match = re.search(r"\(INSTANCE\s+([^)]*)\)", line)
                kind = kind_of(match.group(1).strip()) if match else None
                if kind:
                    instances[kind] += 1
                    macro = macro_number(match.group(1), kind, args.lanes)
                    if kind == "lane":
                        lane_numbers.add(macro)
                continue
            if kind is None or "A_CLK" not in line:
                continue
            match = CHECK.search(line)
            if not match:
                continue
            check, transition, pin, bit, low, high = match.groups()
            if pin not in GROUPS or (pin in ("A_DIN", "A_BM") and bit is not None and int(bit) > 31):
                continue
            value = float(low if args.corner == "min" else high)
            if transition == "negedge" and (check, pin) in (("HOLD", "A_ADDR"), ("SETUP", "A_MEN"), ("SETUP", "A_WEN")):
                name = f"address_hold_{macro}_{bit}" if pin == "A_ADDR" else f"enable_setup_{macro}_{pin[2:].lower()}"
                clear_limits[name] = max(value, clear_limits.get(name, value))
            entry = limits[kind].setdefault((pin, check), [value, value])
            entry[0] = min(entry[0], value)
            entry[1] = max(entry[1], value)

    # Hold the lane macros to the part's count, before their numbers name any limit
    print(f"Macro setup and hold on the functional port, {args.corner} values of {args.sdf}")
    print(f"  {len(lane_numbers)} lane macros, the ID register reports {args.lanes} lanes")
    if len(lane_numbers) != args.lanes:
        sys.exit(f"the delay file has {len(lane_numbers)} lane macros and the ID register reports {args.lanes} lanes")
    if sorted(lane_numbers) != list(range(args.lanes)) or instances["lane"] != args.lanes:
        sys.exit(f"the delay file's lane macros are lanes {sorted(lane_numbers)} in {instances['lane']} cells, "
                 f"not lanes 0 to {args.lanes - 1} once each")
    for kind in ("mask", "preamble", "combiner"):
        if instances[kind] > 1:
            sys.exit(f"the delay file has {instances[kind]} {kind} macros")

    # Report each kind and write the widest limit as its window
    status = 0
    windows = [f"+delay_file_lanes={len(lane_numbers)}"]
    print(f"  {'port':<10} {'pin':<8} {'setup (ns)':>18} {'hold (ns)':>18}")
    for kind in KINDS:
        if instances[kind] == 0 or not limits[kind]:
            print(f"  {kind}: no macro or no timing check found")
            status = 1
            continue
        for pin in GROUPS:
            setup = limits[kind].get((pin, "SETUP"))
            hold = limits[kind].get((pin, "HOLD"))
            if setup is None or hold is None:
                print(f"  {kind}: no setup or hold check on {pin}")
                status = 1
                continue
            print(f"  {kind:<10} {pin:<8} {setup[0]:8.4f} to {setup[1]:7.4f} {hold[0]:8.4f} to {hold[1]:7.4f}")
        window = max(abs(v) for pair in limits[kind].values() for v in pair)
        print(f"  {kind}: {instances[kind]} macros, window {window:.4f} ns")
        windows.append(f"+window_{kind}={window:.4f}")

    # The limits of the falling edges, which the clears make, for every address and enable pin
    windows += [f"+{name}={value:.4f}" for name, value in sorted(clear_limits.items())]
    if status:
        sys.exit("the delay file does not give every window")
    with open(args.plusargs, "w") as output:
        output.write(" ".join(windows) + "\n")


if __name__ == "__main__":
    main()
