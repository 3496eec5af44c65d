# huqin-plcrx: chirp-spread power-line receiver

huqin-plcrx is the receive half of a narrowband chirp-spread power-line modem, taken from
RTL to a sealed and filled GDS in IHP SG13G2. An off-chip 12-bit ADC delivers 1.2 MS/s on
its own clock. The chip crosses each sample into a 115.2 MHz core, removes DC, blanks
impulse noise, correlates the last 192 samples against an up-chirp and a down-chirp in six
identical lanes, finds the preamble timing from masked subband energies and combines
repeated data chirps into 8-bit soft values that the host reads over SPI. Memory BIST
covers all nine SRAM macros. The chip is flat, about 41,500 standard cells after layout, 432 spare cells among them, in a
50-pad ring on a 2,211 um square die.

![Layout of the chip](runs/plcrx_layout.png)

## Release 1.3

Release 1.3 is commit 5102d4d, on layout r14, a metal-only ECO on layout r13 of release 1.2
(`runs/r14_reset_eco.rst`). A test with the layout's delays showed that on r13 a fall of
`rst_n` during a macro write could move the write to another word, since the clears of a
port's address and of its enables reach the macro within 0.2 ns of each other
(`runs/reset_write.rst`). The RTL now leaves the address, data and mask registers of the
nine macro ports out of the reset, and r14 ties their 356 reset pins high from r13's spare
and tie-high cells, with no cell added, removed, moved or resized; `make` rebuilds r13 from
release 1.2's commit and checks it byte for byte before the ECO. Its figures come from run
`full24`, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, which
rebuilt r13, made the ECO, ran the whole sign-off with the release bars and then every one
of the project's own checks (`runs/full24.rst`). Run full21, the same command on an earlier
commit, failed three own checks and the record of the main figures, and the commits after
it mend each at its cause (`runs/full21.rst`); run full22 recorded r14's figures, and its own
checks found one more fault, in the reset check, mended before full24. The chip is **not signed off**: sign-off
ends in SIGNOFF FAIL under the release bars on one open item, the routing-layer check's
fault below, and every own check passes.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) | 8.68 ns, 0.3 ns uncertainty, 5% OCV | +0.235 ns worst slack (func and bist) | full24 |
| Hold at slow and fast | 50 ps uncertainty | +0.162 ns worst slack at fast, every mode | full24 |
| Scan shift and capture | 25 MHz | +7.53 ns setup, +0.162 ns hold | full24 |
| ADC, SPI and PGA port budgets | 40% of 833.3 ns, 20 ns in, 25 ns out | met against the clock pin, every mode and corner | full24 |
| Board load on every output | 9 pF | MISO pad 9.25 pF with its own load, within the kit's 10 pF | full24 |
| Metal-only ECO on r13 | base layers, placement, clock tree, pins, outline and top metals unchanged | 0 cells added, removed, resized or moved; 260 nets rerouted; TopVia1 to TopMetal2 unchanged | frozen check in full24 |
| Fall of `rst_n` during a macro write | no word but the one written changes | no changed word and no address pin inside its hold time in 658 falls swept at slow and fast over the enables' span, lane, mask, preamble and combiner ports; r13 fails the same test on every port | reset-during-write test in full24 |
| Reset depth, `rst_n` pad to any reset pin | 10 cells | 9 cells | reset check in full24 |
| Reset arrival at slow, every mode | 8.68 ns | 2.83 ns in shift and capture (all 4,942 reset pins), 2.57 ns in func and bist (75 pins ahead of the synchronizers) | reset check in full24 |
| Noise on every reset net | 0.3 of the supply | 0.217 worst (slow), by the estimate from the extracted coupling, holding drivers and neighbours' edges in every mode; the router's own figure, 0.69 to 0.77, is reported and does not bind | reset check in full24 |
| Spare cells | about 1% of the cells | 432 in 54 groups of 8 kinds, 162 tie cells, none on a scan chain; the ECO uses 21 spare outputs in 11 groups and leaves 411 spare cells | floorplan and scan checks in full24, ECO plan |
| Static IR drop at the virus's power (2% at 1.25 times) | 1.6% | VDD 0.22% (2.66 mV), VSS 0.20% (2.39 mV) at 50.4 mW | full24 |
| Clock-buffer drop, VDD drop plus VSS rise | 14.4 mV | 5.00 mV worst over 1,246 tree cells | clock-buffer IR script in full24 |
| Virus drop at 1.25 times its power | 24 mV, 18 mV at clock buffers | VDD 4.26 mV, VSS 3.34 mV, clock buffers 6.19 mV | virus IR report in full24 |
| Clock-path slew | 0.250 ns | 0.213 ns worst at slow, every mode | clock slew script in full24 |
| clk skew and insertion at slow | 0.35 ns, 3.0 ns | 0.337 ns over 5,152 registers and 27 macro clock pins, 1.989 to 2.325 ns | clock report script in full24 |
| adc_clk and spi_sck skew at slow | 0.35 ns | 0.038 ns, 0.035 ns | clock report script in full24 |
| Stage busy time per sample | at most 80 cycles | 72 cycles (`sample_cycles`) | bench `+test=virus` in full24 |
| Lost samples in the virus run | 0 | 0 (`lost_samples`) | bench `+test=virus` in full24 |
| Die area | 4,893,000 um2 | 4,888,521 um2 (2,211 um square) | full24 |
| Core utilization | 53% | 54.3% routed | floorplan check in full24 |
| Keep-out, 250 x 250 um at the north-east core corner | empty | empty | floorplan check in full24 |
| Signal layers | Metal1 to Metal5 | 696,096 wire segments, patches and vias of 41,557 signal nets on Metal1 to Metal5; the 34 bond pads on TopMetal2 | floorplan check on the routed layout in full24 |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 5 um | met | TopMetal2 script in full24 |
| MBIST | passes on every macro | passes on the RTL, on the synthesized and final netlists, and on the final netlist with the layout's delays at slow and fast, every timing check in a class with its reason | bench `+test=bist`, gatesim, and the final-netlist runs without and with delays in full24 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.0% lines, 97.9% branches, 27 of 30 and 19 of 20, every survivor proved to change no pin | full24 |
| Control outputs after reset, four-state | none unknown | none unknown on the RTL and on the final netlist | four-state check in full24 |
| Test-mode reset on the final netlist | every register that the RTL resets resets | 4,942 scan flops reset, 0 mismatches; the 356 registers that the RTL does not reset have their reset pins tied high and are not checked | scan shift simulation in full24 |
| DRC | no marker | none | full24 |
| LVS | clean | clean (27 of 27) | full24 |
| Scan chains | 2 chains, balanced | 2,649 flops each, 4 lockup latches, every bit shifted through with no mismatch | scan shift simulation in full24 |

In the same checkout `make checks-cases` (run cases16) showed each of its 28 cases failing
as it must, and CI (`.ci/run` in a fresh clone of 5102d4d with an empty home folder, run
ci7) passed its 5 steps.

Release 1.2 is commit ecc59cf and release 1.1 commit 2ce49ba, both on layout r13, signed off
to the same verdict in runs full20 and full18 (`runs/full20.rst`, `runs/full18.rst`).
Release 1.0 is commit d76406b, layout r12, signed off to the same verdict in runs full14 and
full15 (`runs/full15.rst`). A clean checkout of any of these commits rebuilds its layout
with `make`, since every stage follows from the committed files, and release 1.3's `make`
rebuilds release 1.2's layout itself from that commit, which the checkout must hold.

## Status

Closed: setup and hold in all four modes (func, shift, bist and capture) at every corner,
clocks, crossings, constraints, the 9 pF board load, power, IR drop, placement, grid,
macros, antennas, DRC, LVS, equivalence with the new RTL's synthesis, the RTL match,
structure, the metal-only ECO against r13 (`[frozen]`), the testbench on the RTL and on both
netlists from random starts, coverage, mutants, goals and the record of the main figures
(the recording run full22 wrote r14's into `runs/signoff.csv`). The reset network meets its depth,
delay and noise targets: at most 9 cells from the `rst_n` pad to any reset pin, 2.83 ns to
the last of them in shift and capture at slow, and at most 0.217 of the supply on any reset
net by the estimate from the extracted layout, which binds (`runs/r13_reset.rst`, Noise
figures). Every own check passes: the floorplan and scan targets on the placed and routed
layouts (the spare cells among them), the TopMetal2 spacing, the clock-path slew, the
clock-buffer drop, the clock report with its skew and insertion limits, the scan shift
simulation with the test-mode reset test, the four-state check on the RTL and on the final
netlist, the hand-off views read back, the pinout against the interface specification, the
virus drop at 1.25 times its power, MBIST on the final netlist without delays and with the
layout's delays at slow and fast (every timing check in a class), the reset-during-write
test with the layout's delays at slow and fast, the proofs of the surviving mutants and the
reset check.

Open:

- The routing-layer check counts the 34 bond pads on TopMetal2 as signal wiring. This is a
  fault of the check for a padded chip, with its row in `signoff/pending`, tried again with
  sign-off 1.6d on r12, r13 and r14, last in full24. Its 34 items are exactly the 34 signal
  ports, whose pins lie on the bond pads, and no routed signal wire lies above Metal5. The
  floorplan check's routing-layer test stands in and passes.

Four mutants survive (three of 30 over all modules, one of 20 in control logic), and each
is proved to change no pin. `make mutant-proofs` builds a miter of the RTL against a copy
with the mutant applied (`tests/cases/mutant_*.sed`) and proves that every output of the
harness, and every register but those that the mutant touches, stay equal in every cycle
under the rules that the design gives the harness's inputs. The `dp_step >= 5` to `>= 4`
mutant in `corr_seq` differs only at an even step, where `dp_step[0]` already blocks the
multiply. The BIST's element bit cleared on an abort reaches only the data and expected
bits, which no macro write or compare takes before the element is set again. The
detector's `max_offset` updated in every search cycle differs only while the period's
maximum is zero, when no lock can take it. The preamble macro's BIST read enable stuck at
1 changes only read data that no compare, pass or host read takes while the BIST owns the
port. `make mutant-proofs-case` shows each proof failing on a nearby mutant that changes
the outputs. No bench run was found that kills any of them.

Weaknesses that pass their checks: the clk skew of 0.337 ns uses most of its 0.35 ns
target. The router's own noise figure on reset nets, 0.69 to 0.77 of the supply from
placement on, does not bind, since it hardly follows driver or spacing (`make
noise-probes`, `tools/README.rst`); the project's estimate does not ask when neighbours
switch against the release of the reset, and no mode times the edges of `scan_en`. The
netlist timing-check classes find a check's pin from its limit, so a check whose limit two
pins share is placed only if a class holds it on each of them, and the monitor counts only
literal constants among the reset pins of registers that the RTL does not reset. The ECO cost setup margin: r14's worst path, in the combiner, met setup by
+0.382 ns on r13 and meets it by +0.235 ns, since the router moved two of its nets to make
way for the new constant-high nets and a third gained coupling to them
(`runs/r14_reset_eco.rst`). Six reset tree buffers lost all their loads to the ECO, and
their outputs are left open, as the spare cells' are; three of the constant-high nets reach beyond 150 um, the farthest
register 465 um from its source. The reset-during-write test sweeps the lanes' sample
writes to word 32 and host writes to the last word of the mask, preamble and combiner
ports, not the receiver's own preamble and combiner writes; the kit's macro model takes its
pins at the edge, so the test judges a write in a pin's window by the delay file's limits,
and it places the fall of `rst_n` against `clk` alone. The address, data and mask registers
of the macro ports are unknown after power-up until the first access. CI lays out the RTL
itself to global placement, not the release's ECO, which needs release 1.2's layout rebuilt
first. The host-port arbitration
logic is written three times, in `comb`, `det_sync` and `det_energy`. Sign-off's match of
the RTL with the synthesized netlist is not a full proof: 411 of 18,036 compare points (the
first are `u_det_energy.high_high[10]` to `[12]`) rest on random runs with no difference,
and the layout netlist is proved equal to the synthesized one with `scan_en` low only. The
noise of the board wires to `rst_n` and `spi_cs_n` is not judged.

The RTL was frozen at commit 2c3eaa0 (`doc/plan.rst`, section RTL freeze). Two changes
followed, each with a failing test as its reason: a short drop of `bist_en` during the March
now ends that run without `DONE` (commit c6b9e97), and the address, data and mask registers
of the macro ports are no longer reset (commit bf62e96, after the reset-during-write test
failed on r13). The scan-output gate, the pad buffers, the reset tree and the spare cells
are added by the layout flow, not the RTL.

## Hand-off

`make handoff` writes the views of the routed layout to `build/flow/handoff` and reads
each one back (`doc/integration.rst`, Hand-off views): the GDS with seal ring and fill, the
LEF abstract, Liberty at the slow, typical and fast corners, the final netlist, SPEF for
each corner and the SDC of each mode. `make pinout` writes the pinout of all 50 pads into
the integration notes from the routed layout. `make virus-ir` reports the static drop at
the virus's power and at 1.25 times it (`runs/virus_ir.rst`), and `make bist-netlist` and
`make bist-netlist-sdf` run MBIST on the final netlist, the second with the layout's delays
at slow and fast and every timing check placed in a class (`runs/bist_netlist.rst`).

## Building

You need the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout,
Verilator, Yosys with SymbiYosys, git with this repository's history (the release's layout
starts from release 1.2's commit), and the tools that `tools/README.rst` lists for synthesis,
layout, simulation and equivalence. The sign-off command `signoff` is required: it is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make` | Synthesis, the release's layout to a sealed and filled GDS, and the layout picture |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `gds` | One stage each, redone only when its inputs' content changes; with the default `LAYOUT=eco`, `floorplan` to `cts` rebuild layout r13 from release 1.2's commit and `route` is the reset ECO |
| `make LAYOUT=flow` | The flow's own layout of the RTL from the floorplan on, in `build/rtl-flow`, as CI runs it |
| `make bench` | Every testbench run in the simulator |
| `make ci` | The CI steps: bench, flow through global placement, equivalence, early sign-off, floorplan check |
| `make handoff`, `make pinout` | Hand-off views read back, and the pinout table |
| `make signoff` | The whole sign-off run and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks-cases` | Every own check on a bad input, which it must fail |
| `make reset-write` | Falls of `rst_n` swept over macro writes on the final netlist with the layout's delays, at slow and fast |
| `make noise-probes` | The router's reset noise figure under changed drivers, spacing and loads, outside `make signoff` |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `plcrx_chip` |
| `tb/` | Testbench and reference model |
| `constraints/` | SDC for the func, shift, bist and capture modes |
| `flow/` | Floorplan, pad ring, macro placement, power grid, scan, clock tree, routing and hand-off scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits, open items, make targets of the own checks |
| `scripts/` | The project's own checks and reports |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Runs table and run records |
| `tests/cases/` | Bad inputs of the own checks and the mutant edits |
