# huqin-plcrx: chirp-spread power-line receiver

huqin-plcrx is the receive half of a narrowband chirp-spread power-line modem, taken from
RTL to a sealed and filled GDS in IHP SG13G2. An off-chip 12-bit ADC delivers 1.2 MS/s on
its own clock. The chip crosses each sample into a 115.2 MHz core, removes DC, blanks
impulse noise, correlates the last 192 samples against an up-chirp and a down-chirp in six
identical lanes, finds the preamble timing from masked subband energies and combines
repeated data chirps into 8-bit soft values that the host reads over SPI. Memory BIST
covers all nine SRAM macros, and 67 register banks sit behind clock gates. The chip is flat,
about 38,400 standard cells after layout, 432 spare cells among them, in a 50-pad ring on a
2,211 um square die.

![Layout of the chip](runs/plcrx_layout.png)

## Release 1.5

Release 1.5 is commit b8aac68, on layout r16 of release 1.4, unchanged. Its power-virus
run (`+test=virus`), the hand-off's power-virus stimulus, now holds every macro at its
highest rate in one window. It loads taps that alternate for full toggle, sends
full-scale pseudo-random samples from the testbench's own generator, keeps the blanker
computing without blanking, reads every macro kind over SPI back to back, and takes the
receiver through two search periods into data. Sign-off's window is one whole data chirp
of 192 samples, with the combiner's pass and its two macro accesses beside the six lanes'
66 accesses a sample, the mask read and the preamble search's read and write back. A
search phase of one period is recorded beside it, since search and data exclude each
other (`doc/plan.rst`, Power virus). The testbench fails a phase that holds fewer than 192
lane passes or preamble word updates, or a data phase without a combiner pass, and
compares the soft values, combiner and preamble words with its model afterwards. Release
1.4's window held no chirp pass of the combiner (design review, row G1, now closed). On
the corrected workload the power is **39.57 mW**, against 39.58 mW on release 1.4's
window, since the combiner adds one edge to each of its banks and two macro accesses a
chirp, and the drops are unchanged (`runs/r16_virus.rst`).

The same run reads `PEAK` in the sample period before the locking pass takes effect,
where the interface specification now says that it still holds the previous lock's value.
That read catches the mutant with `scan_en` inverted at the preamble search's peak gate,
and the mutants reach 26 of 30 over all modules. A fifth proof shows that the combiner's
`old_value` clear constant with bit 31 inverted changes no output (`make mutant-proofs`).

Its figures come from run `full30`, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, which rebuilt the layout, ran the whole sign-off with the release
bars and then every one of the project's own checks (`runs/full30.rst`). The chip is **not
signed off**: sign-off ends in SIGNOFF FAIL under the release bars on one open item, the
routing-layer check's fault, below. Every own check passes.

| Virus workload, typical corner | Release 1.4 (full28) | Release 1.5 (full30) |
|---|---|---|
| Window | 66,280 ns in data, no combiner pass | 159,993 ns, one data chirp with its combiner pass |
| Total power | 39.58 mW | 39.57 mW |
| Clock, sequential, combinational | 7.54, 13.44, 5.37 mW | 7.54, 13.46, 5.39 mW |
| Macros, pads | 13.08, 0.16 mW | 13.05, 0.14 mW |
| Detector, preamble search, combiner | 1.420, 0.360, 0.450 mW | 1.415, 0.357, 0.447 mW |
| Combiner banks' enable duty | 0 | one edge each in 18,432 cycles |
| Static drop at the virus's power, VDD and VSS | 2.22 mV, 1.96 mV | 2.22 mV, 1.96 mV |
| Drop at 1.25 times, VDD, VSS, clock cells | 5.09, 3.18, 7.22 mV | data phase 5.09, 3.18, 7.22 mV; search phase 5.09, 3.18, 7.21 mV |

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the virus workload, one data chirp | 40.0 mW | 39.57 mW | full30 |
| Core clock, setup at slow (1.08 V, 125 C) | 8.68 ns, 0.3 ns uncertainty, 5% OCV | +0.380 ns worst slack (func and bist) | full30 |
| Hold at slow and fast | 50 ps uncertainty | +0.162 ns worst slack at fast, every mode | full30 |
| Scan shift and capture | 25 MHz | +7.53 ns setup, +0.162 ns hold | full30 |
| Clock gates' setup and hold | as the kit's Liberty gives them | met in every mode and corner, among sign-off's timing checks | full30 |
| ADC, SPI and PGA port budgets | 40% of 833.3 ns, 20 ns in, 25 ns out | met against the clock pin, every mode and corner | full30 |
| Board load on every output | 9 pF | MISO pad 9.25 pF with its own load, within the kit's 10 pF | full30 |
| Fall of `rst_n` during a macro write | no word but the one written changes | no changed word and no address pin inside its hold time, at slow and fast, lane, mask, preamble and combiner ports | reset-during-write test in full30 |
| Reset depth, `rst_n` pad to any reset pin | 10 cells | 9 cells | reset check in full30 |
| Reset arrival at slow, every mode | 8.68 ns | 3.05 ns in shift and capture (all 4,948 reset pins), 2.42 ns in func and bist (75 pins ahead of the synchronizers) | reset check in full30 |
| Noise on every reset net | 0.3 of the supply | 0.266 worst (slow, reset_net_0_0_408), by the estimate from the extracted coupling, holding drivers and neighbours' edges in every mode; the router's own figure, 0.72 to 0.77, is reported and does not bind | reset check in full30 |
| Tie nets at register reset pins | beside their registers | 106 tie-high nets to 425 reset pins (356 port registers, 69 lockup latches), longest 131 um | `make tie-nets` in full30 |
| Tie nets at macro pins | - | 252 tie cells to 1,047 constant macro pins, up to 8 pins within 25 um, longest net 49 um | `make tie-nets` in full30 |
| Spare cells | about 1% of the cells | 432 in 54 groups of 8 kinds, 162 tie cells, none on a scan chain, none used | floorplan and scan checks in full30 |
| Static IR drop at the virus's power (2% at 1.25 times) | 1.6% | VDD 0.19% (2.22 mV), VSS 0.16% (1.96 mV) at 39.6 mW | full30 |
| Clock-buffer drop, VDD drop plus VSS rise | 14.4 mV | 4.17 mV worst over 2,082 tree cells, the 188 clock gates among them | clock-buffer IR script in full30 |
| Virus drop at 1.25 times its power, each phase | 24 mV, 18 mV at clock buffers | VDD 5.09 mV, VSS 3.18 mV, clock buffers and gates 7.22 mV in the data phase; 5.09, 3.18 and 7.21 mV in the search phase (run virus29s) | virus IR report in full30 |
| Clock-path slew, every tree pin, gates included | 0.250 ns | 0.221 ns worst at slow, every mode | clock slew script in full30 |
| clk skew and insertion at slow, gated registers included | 0.35 ns, 3.0 ns | 0.227 ns over 5,158 registers and 27 macro clock pins (5,304 in shift), 2.362 to 2.588 ns | clock report script in full30 |
| adc_clk and spi_sck skew at slow | 0.35 ns | 0.068 ns, 0.020 ns | clock report script in full30 |
| Stage busy time per sample | at most 80 cycles | 72 cycles (`sample_cycles`) | bench `+test=virus` in full30 |
| Lost samples in the virus run | 0 | 0 (`lost_samples`) | bench `+test=virus` in full30 |
| Die area | 4,893,000 um2 | 4,888,521 um2 (2,211 um square, as release 1.3) | full30 |
| Core utilization | 53% | 54.8% routed (cells 683,729 um2, macros 511,863 um2), within the floorplan check's band of 53% +/- 2; 52.7% on the placed layout with the growth of 1.08 | clock report and floorplan check on the routed layout in full30 |
| Cells | - | 30,138 at synthesis (34,123 for release 1.3), 27,971 logic cells and 38,400 placed after layout | full30 |
| Keep-out, 250 x 250 um at the north-east core corner | empty | empty | floorplan check in full30 |
| Signal layers | Metal1 to Metal5 | 661,422 wire segments, patches and vias of 38,455 signal nets on Metal1 to Metal5; the 34 bond pads on TopMetal2 | floorplan check on the routed layout in full30 |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 5 um | met | TopMetal2 script in full30 |
| MBIST | passes on every macro | passes on the RTL, on the synthesized and final netlists, and on the final netlist with the layout's delays at slow and fast, every timing check in a class with its reason | bench `+test=bist`, gatesim, and the final-netlist runs without and with delays in full30 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.0% lines, 97.8% branches, 26 of 30 and 19 of 20; the four survivors proved to change no output | full30, `make mutant-proofs` in full30 |
| Control outputs after reset, four-state | none unknown | none unknown on the RTL and on the final netlist | four-state check in full30 |
| Test-mode reset on the final netlist | every register that the RTL resets resets | 4,948 scan flops reset, 0 mismatches; the 356 registers that the RTL does not reset are not checked | scan shift simulation in full30 |
| DRC | no marker | none | full30 |
| LVS | clean | clean (27 of 27) | full30 |
| Scan chains | 2 chains, balanced | 2,652 flops each, 69 lockup latches, every bit shifted through with no mismatch | scan shift simulation in full30 |

In full30's checkout, after the release run, `make checks-cases` (run cases19) showed all 32
of its cases failing as they must, and CI (`.ci/run` in a fresh clone of b8aac68 with an
empty home folder, run ci13) passed its 5 steps.

Release 1.4 is commit 174cd8e, on the same layout r16, the flow's layout of the clock-gated
RTL on release 1.3's die with the constant macro pins' tie cells grouped after routing
(`runs/r15_clock_gating.rst`, `runs/r16_ties.rst`). Its release run full28 ended in the
same verdict with one more open item, 25 of 30 mutants, since its testbench was locked
for the clock-gating change (`runs/full28.rst`); it was first cut at commit 9de473d on
layout r15, whose release run full27 failed the routed utilization (55.1%).
Release 1.3 is commit 5102d4d, on layout r14, a metal-only ECO on layout r13, signed off to
the same verdict on one open item in run full24 (`runs/full24.rst`); its `make` rebuilds
release 1.2's layout from that commit first, so its checkout must hold the history.
Release 1.2 is commit ecc59cf and release 1.1 commit 2ce49ba, both on layout r13 (runs
full20 and full18), and release 1.0 is commit d76406b, layout r12 (runs full14 and full15).
A clean checkout of any of these commits rebuilds its layout with `make`, since every stage
follows from the committed files.

## Status

Closed: setup and hold in all four modes (func, shift, bist and capture) at every corner,
the clock gates' own checks among them, clocks, crossings, constraints, the 9 pF board
load, power under the 40.0 mW target on the virus window of one data chirp, IR drop,
placement, grid, macros, antennas, DRC, LVS, equivalence, the RTL match, structure, the
testbench on the RTL and on both netlists from random starts, coverage, the mutants over
all modules and of control logic, goals and the record of the main figures (the recording
run rec28 wrote r16's into `runs/signoff.csv`, and rec29 renewed its bench and power
figures for the new virus window). Every own check
passes: the floorplan and scan targets on the placed layout and on the routed layout (the
utilization and the spare cells among them), the tie nets at reset and macro pins, the
TopMetal2 spacing, the clock-path slew, the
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
  sign-off 1.6d on r12 to r16, last in full30. Its 34 items are exactly the 34 signal
  ports, whose pins lie on the bond pads, and no routed signal wire lies above Metal5. The
  floorplan check's routing-layer test stands in and passes.

Weaknesses that pass their checks: the virus run's search phase has only the layout
tool's own power and drop, since sign-off's window is the data phase. The `PEAK` read
that catches the peak gate's mutant rests on the timing that the interface specification
gives a pass (its decisions take effect one to two sample periods after its ADC edge). The
registers left on the
free clock (the sequencer, front end, SPI bridge, status registers, MBIST and each lane's
result and port registers) take about 5.7 mW, and the tree 6.9 mW. The clock tree is built
in two steps by `flow/clock_tree.tcl`, and routing added up to 0.17 ns to its skew in the
trials; it is sensitive to the placement, since three layouts whose placement the tie cells
moved (r16a, r16c, r16d) missed the 0.35 ns limit by up to 0.015 ns, which is why r16 groups
the ties after routing; the script that sizes tree drivers whose nets cross a macro looks for vertical
crossings only. The scan chains take 69 lockup latches where they pass from one gate's
registers to another's. The router's own noise figure on reset nets does not bind, since it
hardly follows driver or spacing (`make noise-probes`, `tools/README.rst`); the project's
estimate does not ask when neighbours switch against the release of the reset, and no mode
times the edges of `scan_en`. The netlist timing-check classes find a check's pin from its
limit, so a check whose limit two pins share is placed only if a class holds it on each of
them, and the monitor judges the registers behind lockup latches only after `rst_n` first
rises. The reset-during-write test sweeps the lanes' sample writes to word 32 and host
writes to the last word of the mask, preamble and combiner ports, not the receiver's own
preamble and combiner writes; the kit's macro model takes its pins at the edge, so the test
judges a write in a pin's window by the delay file's limits, and it places the fall of
`rst_n` against `clk` alone. The address, data and mask registers of the macro ports are
unknown after power-up until the first access. The host-port arbitration logic is written
three times, in `comb`, `det_sync` and `det_energy`, and the read-data gate of each too.
Sign-off's match of the RTL with the synthesized netlist is not a full proof: 411 of 18,054
compare points rest on random runs with no difference, and the layout netlist is proved
equal to the synthesized one with `scan_en` low only. The noise of the board wires to
`rst_n` and `spi_cs_n` is not judged.

The RTL was frozen at commit 2c3eaa0 (`doc/plan.rst`, section RTL freeze). Three changes
followed, each with a reason from a test or a report: a short drop of `bist_en` during the
March now ends that run without `DONE` (commit c6b9e97), the address, data and mask
registers of the macro ports are no longer reset (commit bf62e96, after the
reset-during-write test failed on r13), and 66 more register banks sit behind clock gates
(commit a0b0d68, after the power run on r14). The scan-output gate, the pad buffers, the
reset tree, the clock gates' clones and the spare cells are added by the layout flow, not
the RTL.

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
Verilator, Yosys with SymbiYosys, and the tools that `tools/README.rst` lists for synthesis,
layout, simulation and equivalence. The sign-off command `signoff` is required: it is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make` | Synthesis, the layout to a sealed and filled GDS, and the layout picture |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `gds` | One stage each, redone only when its inputs' content changes |
| `make bench` | Every testbench run in the simulator |
| `make ci` | The CI steps: bench, flow through global placement, equivalence, early sign-off, floorplan check |
| `make handoff`, `make pinout` | Hand-off views read back, and the pinout table |
| `make signoff` | The whole sign-off run and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks-cases` | Every own check on a bad input, which it must fail |
| `make power-table POWER_RUN=DIR` | Power of a sign-off run by unit and class, from its `power/instances.tsv` |
| `make enable-duty` | Share of sign-off's virus window's cycles in which each register bank's enable is high, on the RTL |
| `make virus-ir`, `make virus-ir VIRUS_PHASE=search` | The virus run's activity on the final netlist in sign-off's data window, or in the search phase, and the static drop of each rail at its power and at 1.25 times it |
| `make mutant-proofs` | Proofs that the surviving mutants change no output, each beside a nearby mutant that must fail (`make mutant-proofs-case`) |
| `make tie-nets` | Routed length of the tie nets at register reset pins and at macro pins |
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
