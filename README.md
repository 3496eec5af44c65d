# huqin-plcrx: chirp-spread power-line receiver

huqin-plcrx is the receive half of a narrowband chirp-spread power-line modem, taken from
RTL to a sealed and filled GDS in IHP SG13G2. An off-chip 12-bit ADC delivers 1.2 MS/s on
its own clock. The chip crosses each sample into a 115.2 MHz core, removes DC, blanks
impulse noise, correlates the last 192 samples against an up-chirp and a down-chirp in six
identical lanes, finds the preamble timing from masked subband energies and combines
repeated data chirps into 8-bit soft values that the host reads over SPI. Memory BIST
covers all nine SRAM macros. The chip is flat, about 41,000 standard cells after layout in a
50-pad ring on a 2,211 um square die.

![Layout of the chip](runs/plcrx_layout.png)

## Targets and results

The figures come from the whole sign-off run `full11`, which `make signoff` ran from a
clean checkout of commit 45f3f28 (layout r10, `runs/r10_clock_branches.rst`), and from the
project's own checks in the same command (`runs/full11.rst`). The chip is **not signed
off**: the run ends in SIGNOFF OPEN, not SIGNOFF PASS, and each open item stands in
`signoff/pending` with its figure and cause. Every own check passes.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) | 8.68 ns, 0.3 ns uncertainty, 5% OCV | +0.198 ns worst slack (func) | full11 |
| Hold at slow and fast | 50 ps uncertainty | +0.072 ns worst slack (func, shift and capture, fast) | full11 |
| Scan shift and capture | 25 MHz | +1.85 ns setup, +0.072 ns hold | full11 |
| ADC, SPI and PGA port budgets | 40% of 833.3 ns, 20 ns in, 25 ns out | met against the clock pin, every mode and corner | full11 |
| Static IR drop at the virus's power (2% at 1.25 times) | 1.6% | VDD 0.23% (2.70 mV), VSS 0.20% (2.42 mV) at 50.6 mW | full11 |
| Clock-buffer drop, VDD drop plus VSS rise | 14.4 mV | 4.97 mV worst over 1,449 tree cells | clock-buffer IR script in full11 |
| Clock-path slew at slow | 0.250 ns | 0.210 ns worst (ADC clock pad), every mode | clock slew script in full11 |
| clk skew and insertion at slow | none | 1.122 ns over 5,161 register and macro clock pins, 3.16 to 4.28 ns | clock report script in full11 |
| Stage busy time per sample | at most 80 cycles | 72 cycles (`sample_cycles`) | bench `+test=virus` in full11 |
| Lost samples in the virus run | 0 | 0 (`lost_samples`) | bench `+test=virus` in full11 |
| Core utilization | 53% | 53.7% routed | floorplan check in full11 |
| Keep-out, 250 x 250 um at the north-east core corner | empty | empty | floorplan check in full11 |
| Signal layers | Metal1 to Metal5 | 695,547 wire segments, patches and vias of 41,772 signal nets on Metal1 to Metal5; the 34 bond pads on TopMetal2 | floorplan check on the routed layout in full11 |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 5 um | met | TopMetal2 script in full11 |
| MBIST | passes on every macro | passes on the RTL and on the synthesized and final netlists | bench `+test=bist`, gatesim in full11 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.0% lines, 97.9% branches, 27 of 30 and 19 of 20 | full11 |
| Control outputs after reset, four-state | none unknown | none unknown on the RTL and on the final netlist | four-state check in full11 |
| DRC | no marker | none | full11 |
| LVS | clean | clean (27 of 27) | full11 |
| Scan chains | 2 chains, balanced | 2,649 flops each, 4 lockup latches, 5,297 shifts at 40 ns with no mismatch | scan shift simulation in full11 |

## Status

Closed on run `full11`: setup and hold in all four modes (func, shift, bist and the
project's capture mode) at every corner, clocks, crossings, constraints, power, IR drop,
placement, grid, macros, antennas, DRC, LVS, equivalence, the RTL match, structure, the
testbench on the RTL and on both netlists from random starts, coverage, mutants and the
record of the main figures. The project's own checks all pass: the floorplan and scan
targets on the placed and routed layouts, the TopMetal2 spacing, the clock-path slew, the
clock-buffer drop, the clock report, the scan shift simulation and the four-state check
on the RTL and on the final netlist. `make signoff` exits without error, since the two
open items below are listed.

Open, each with its row in `signoff/pending`:

- The MISO pad drives 10.25 pF, beyond the 10 pF to which the kit characterizes every
  three-state pad. The 10 pF board load is the specification's, and a three-state pad is
  needed so that MISO leaves a shared SPI line free.
- The routing-layer check counts the 34 bond pads on TopMetal2 as signal wiring. This is a
  fault of the check for a padded chip (seen again with sign-off 1.6d in full10 and
  full11). The floorplan check's routing-layer test stands in and passes.

Four mutants survive (three of 30 over all modules, one of 20 in control logic). Each was
read against the RTL, and none was found to change the pins, but none is proved
equivalent. The `dp_step >= 5` to `>= 4` mutant in `corr_seq` only meets odd values, for
which both compare the same. The preamble macro's BIST read enable stuck at 1 only adds
reads that no compare or user takes. The BIST's element bit cleared on an abort, and the
detector's `max_offset` updated in every search cycle, leave every value that reaches a
pin as it was. The last three were also applied by hand to a copy of the RTL, where the
bench passes as it did on the RTL.

Weaknesses that pass their checks: the clk tree is long and uneven (3.16 to 4.28 ns at
slow, up to 37 levels, 1,452 clock-network cells), since it is buffered every 160 um; a
tree without that distance was 1 ns shorter but missed setup by 0.616 ns once its long
wires were buffered (run tim11). Hold keeps only 72 ps at the fast corner. The tree
builder sizes the SPI and ADC clock muxes down from the RTL's mux2_2 to mux2_1, which the
layout keeps since their slew passes. The host-port arbitration logic is written three
times, in `comb`, `det_sync` and `det_energy`. Sign-off's match of the RTL with the
synthesized netlist is not a full proof: 410 of 18,036 compare points (the first are
`u_det_energy.high_high[10]` to `[12]`) rest on 64 random runs of 20,000 cycles with no
difference, and the layout netlist is proved equal to the synthesized one with `scan_en`
low only.

The RTL was frozen at commit 2c3eaa0 (`doc/plan.rst`, section RTL freeze). One change
followed, with a failing test as its reason: a short drop of `bist_en` during the March
now ends that run without `DONE` (commit c6b9e97). The scan-output gate of layout r09
(commit 436a850) is added by the layout flow's scan stitching, not the RTL.

## Building

You need the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout,
Verilator and the tools that `tools/README.rst` lists for synthesis, layout, simulation and
equivalence. The sign-off command `signoff` is required: it is the project's sign-off, and
only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make` | Synthesis, layout to a sealed and filled GDS, and the layout picture |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `gds` | One stage each, redone only when its inputs' content changes |
| `make -f tools/sim.mk bench` | Every testbench run in the simulator |
| `make ci` | The CI steps: bench, flow through global placement, equivalence, early sign-off, floorplan check |
| `make handoff` | GDS, abstract, timing views, netlist, parasitics and constraints in `build/flow/handoff` |
| `make signoff` | The whole sign-off run and the project's own checks |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `plcrx_chip` |
| `tb/` | Testbench and reference model |
| `constraints/` | SDC for the func, shift, bist and capture modes |
| `flow/` | Floorplan, pad ring, macro placement, power grid, scan, clock tree and routing scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits, open items, make targets of the own checks |
| `scripts/` | The project's own checks |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Runs table and run records |
