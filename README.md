# huqin-plcrx: chirp-spread power-line receiver

huqin-plcrx is the receive half of a narrowband chirp-spread power-line modem, taken from
RTL to a sealed and filled GDS in IHP SG13G2. An off-chip 12-bit ADC delivers 1.2 MS/s on
its own clock. The chip crosses each sample into a 115.2 MHz core, removes DC, blanks
impulse noise, correlates the last 192 samples against an up-chirp and a down-chirp in six
identical lanes, finds the preamble timing from masked subband energies and combines
repeated data chirps into 8-bit soft values that the host reads over SPI. Memory BIST
covers all nine SRAM macros. The chip is flat, about 40,000 standard cells after layout in a
50-pad ring on a 2,212 um square die.

![Layout of the chip](runs/plcrx_layout.png)

## Targets and results

The figures come from the whole sign-off run `full4` on the layout r07, built from commit
bc6ec4f (`runs/full4.rst`), and from the project's own checks on that layout. The chip is
**not signed off**: the run does not end in SIGNOFF PASS, and each open item stands in
`signoff/pending` with its figure and cause.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) | 8.68 ns, 0.3 ns uncertainty, 5% OCV | +0.183 ns worst slack (func, bist) | full4 |
| Hold at slow and fast | 50 ps uncertainty | +0.031 ns worst slack (shift and capture, fast) | full4 |
| Scan shift and capture | 25 MHz | +1.43 ns setup, +0.031 ns hold | full4 |
| ADC, SPI and PGA port budgets | 40% of 833.3 ns, 20 ns in, 25 ns out | met against the clock pin, every mode and corner | full4 |
| Static IR drop at the virus's power (2% at 1.25 times) | 1.6% | VDD 0.22% (2.61 mV), VSS 0.19% (2.33 mV) at 50.3 mW | full4 |
| Clock-buffer drop, VDD drop plus VSS rise | 14.4 mV | 4.93 mV worst over 1,066 tree cells | clock-buffer IR script on full4 |
| Stage busy time per sample | at most 80 cycles | 72 cycles (`sample_cycles`) | bench `+test=virus` in full4 |
| Lost samples in the virus run | 0 | 0 (`lost_samples`) | bench `+test=virus` in full4 |
| Core utilization | 53% | 53% routed | r07 |
| Keep-out, 250 x 250 um at the north-east core corner | empty | empty | floorplan check on r07 |
| Signal layers | Metal1 to Metal5 | every routed signal wire on Metal1 to Metal5; the 34 bond pads on TopMetal2 | floorplan check on r07 |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 5 um | 4.01 um at 2 places, 4.45 um at 1 | TopMetal2 script on r07 |
| MBIST | passes on every macro | passes on the RTL and on the synthesized and final netlists | bench `+test=bist`, gatesim in full4 |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass, 98.3% lines, 97.1% branches, 26 of 30 and 18 of 20 | full4 |
| DRC | no marker | 2 markers: TM2.bR (4.45 um strap to ring), Slt.c.TM2 (one 32.8 um pad plate) | drc5 (GDS of bde58e3) |
| LVS | clean | clean (27 of 27) | full4 |
| Clock-path slew at slow | 0.250 ns | 0.272 ns at 3 buffer inputs | clock slew script on full4 |

## Status

Closed on run `full4`: setup and hold in all four modes (func, shift, bist and the
project's capture mode) at every corner, clocks, crossings, constraints, power, IR drop,
placement, grid, macros, antennas, equivalence, the RTL match, structure, the testbench on
the RTL and on both netlists from random starts, coverage and mutants. The project's own
checks pass on r07 for the floorplan and scan targets, the clock-buffer drop and the scan
shift simulation (2,648 and 2,649 flops, 4 lockup latches, 5,297 shifts at 40 ns).

Open, each with its row in `signoff/pending`:

- DRC marks the top TopMetal2 core strap at 4.45 um from the ring (TM2.bR) and one east
  supply pad plate that merges with the pad's pin into a 32.8 um shape (Slt.c.TM2). Full4
  also found fill off the 5 nm grid; the fill is now snapped, and DRC run drc5 on that GDS
  (commit bde58e3) leaves only these two markers.
- Three clock buffer inputs see 0.272 ns of slew at slow against the 0.250 ns clock-path
  limit (`clock_slew`).
- The TopMetal2 spacing script finds three places at 4.01 and 4.45 um where 5 um is needed,
  near the north-east keep-out and the north core edge (`tm2_spacing`).
- The MISO pad drives 10.25 pF, beyond the 10 pF to which the kit characterizes every
  three-state pad; a three-state pad is needed so that MISO leaves a shared SPI line free.
- The routing-layer check counts the 34 bond pads on TopMetal2 as signal wiring. This is a
  fault of the check for a padded chip; the floorplan check's routing-layer test stands in.

The RTL is frozen at commit 2c3eaa0 (`doc/plan.rst`, section RTL freeze).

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
