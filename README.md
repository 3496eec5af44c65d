# huqin-plcrx: chirp-spread power-line receiver

huqin-plcrx is the receive half of a narrowband chirp-spread power-line modem, taken from
RTL to a sealed and filled GDS in IHP SG13G2. An off-chip 12-bit ADC delivers 1.2 MS/s on
its own clock. The chip crosses each sample into a 115.2 MHz core, removes DC, blanks
impulse noise, correlates the last 192 samples against an up-chirp and a down-chirp in six
identical lanes, finds the preamble timing from masked subband energies and combines
repeated data chirps into 8-bit soft values that the host reads over SPI. Memory BIST
covers all nine SRAM macros, and 67 register banks sit behind clock gates. The chip is flat,
38,265 standard cells on layout r35, 432 spare cells among them, in a 50-pad ring on a
2,211 um square die.

<img src="runs/plcrx_layout.png" alt="Layout of the chip" width="360">

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the virus workload, one data chirp | 40.0 mW | 38.68 mW | rec33 |
| Core clock, setup at slow (1.08 V, 125 C) | 8.68 ns, 0.3 ns uncertainty, 5% OCV | +0.253 ns (func, bist) | rec33 |
| Hold at slow and fast | 50 ps uncertainty | +0.164 ns at fast, every mode | rec33 |
| Scan shift and capture | 25 MHz | +7.54 ns setup, +0.164 ns hold | rec33 |
| `scan_en` at its 5,496 pins, changing 0 to 10 ns after the edge | +0.10 ns setup and hold | +22.5 ns setup (slow), +0.513 ns hold (fast) | `make report-scan-enable`, rec33 |
| Scan capture with the layout's delays, inputs at 10 and 0 ns | every bit right, slow and fast | 10,606 bits, 0 wrong | `make scan-capture-sdf`, rec33 |
| Clock gates' setup and hold | as the kit's Liberty gives them | met, every mode and corner | rec33 |
| ADC, SPI and PGA port budgets | 40% of 833.3 ns; SPI in 20 ns after the falling SCK edge; 25 ns out | met at the clock pin, every mode and corner; `spi_mosi` +1.680 ns, `spi_cs_n` recovery +3.574 ns at slow | rec33 |
| Board load on every output | 9 pF | MISO pad 9.25 pF with its own load, under the kit's 10 pF | rec33 |
| Fall of `rst_n` during a macro write | no word but the one written changes | no word changed, slow and fast | reset-during-write test, rec33 |
| Reset depth, `rst_n` pad to any reset pin | 10 cells | 9 cells | reset check, rec33 |
| Reset arrival at slow, every mode | 8.68 ns | 3.11 ns (shift, capture), 2.00 ns (func, bist) | reset check, rec33 |
| Noise on every reset net | 0.3 of the supply | 0.222, the project's estimate | reset check, rec33 |
| Tie nets at register reset pins | beside their registers | 126 um longest | `make tie-nets`, rec33 |
| Spare cells | about 1% of the cells | 432 in 54 groups, none used | floorplan and scan checks, rec33 |
| Static IR drop at the virus's power (2% at 1.25 times) | 1.6% | VDD 0.19% (2.31 mV), VSS 0.16% (1.93 mV) | rec33 |
| Clock-buffer drop, VDD drop plus VSS rise | 14.4 mV | 4.24 mV | clock-buffer IR script, rec33 |
| Virus drop at 1.25 times its power | 24 mV, 18 mV at clock buffers | VDD 4.55 mV, VSS 3.84 mV, clock cells 6.35 mV | virus IR report, rec33 |
| Clock-path slew, every tree pin, gates included | 0.250 ns | 0.207 ns at slow, every mode | clock slew script, rec33 |
| clk skew and insertion at slow, gated registers included | 0.35 ns, 3.0 ns | 0.231 ns (0.249 ns in shift and capture), 2.146 to 2.395 ns | clock report, rec33 |
| adc_clk and spi_sck skew at slow | 0.35 ns | 0.049 ns, 0.048 ns | clock report, rec33 |
| Stage busy time per sample | at most 80 cycles | 72 cycles (`sample_cycles`) | bench `+test=virus`, rec33 |
| Lost samples in the virus run | 0 | 0 (`lost_samples`) | bench `+test=virus`, rec33 |
| Die area | 4,893,000 um2 | 4,888,521 um2 | rec33 |
| Core utilization | 53% | 54.7% routed, 52.7% placed | clock report and floorplan check, rec33 |
| Keep-out, 250 x 250 um at the north-east core corner | empty | empty | floorplan check, rec33 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, bond pads on TopMetal2 | floorplan check, rec33 |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 5 um | met | TopMetal2 script, rec33 |
| MBIST | passes on every macro | passes on the RTL and both netlists, with delays at slow and fast | bench, gatesim, netlist runs, rec33 |
| Testbench, coverage, mutants | pass, 90%, 85% and 70% | pass, 99.0% lines, 97.8% branches, 26 of 30 and 19 of 20 | rec33, `make mutant-proofs` |
| Control outputs after reset, four-state | none unknown | none, RTL and final netlist | four-state check, rec33 |
| Test-mode reset on the final netlist | every register that the RTL resets resets | 4,947 scan flops, 0 mismatches | scan shift simulation, rec33 |
| DRC | no marker | none | rec33 |
| LVS | clean | clean (27 of 27) | rec33 |
| Scan chains | 2 chains, balanced | 2,651 and 2,652 flops, no mismatch | scan shift simulation, rec33 |

Run rec33 is `make signoff` with the recording flag on layout r35 of commit f7f694b
([runs/r35_clock_reset.rst](runs/r35_clock_reset.rst)); the flow of later commits rebuilds
r35 byte for byte.

## Release

The current release is 1.7, commit 83bb5c6, on layout r35. Its release run full33
([runs/full33.rst](runs/full33.rst)) rebuilds r35 from a fresh clone, with the figures of
rec33, and ends in SIGNOFF FAIL under the release bars on the routing-layer tool row alone;
every own check passes, so the chip is **not signed off**. CI in a fresh clone (ci21, both
parts) passes. Every case of `make checks-cases` fails as it must (cases22, cases22b,
cases8b, mon22, mon8) since commits d87df7d and 03e99c1, which mend two cases that named
one layout's net or register. [runs/releases.rst](runs/releases.rst) gives every release.

## What is open

- Sign-off's routing-layer check counts the 34 bond pads on TopMetal2 as signal wiring, a
  fault of the check on a padded chip. Its `tool:` row is in `signoff/pending`, it was tried
  again in rec33, full33 and rt1 (the routing group alone, on both parts), and the
  floorplan check's routing-layer test stands in and passes.

## Derivative plcrx8

`plcrx8` has eight lanes, a 256-tap chirp, 16 subbands and 11 macros, from the same RTL on a
2,373 um die of its own, and every make target takes `PART=plcrx8`. Layout p21 of commit
f7f694b ends sign-off run p8s8 in SIGNOFF OPEN, the routing tool row
(`plcrx8:routing:top_layer`) being the only open item, and every own check passes (+0.317 ns
setup, +0.160 ns hold, 49.50 mW, 53.1% routed, clk skew 0.307 ns;
[runs/plcrx8/README.rst](runs/plcrx8/README.rst)).

## Known limitations

These pass their checks. [doc/limitations.rst](doc/limitations.rst) gives their detail.

- The virus run's search phase has only the layout tool's power and drop.
- The `PEAK` read that catches a mutant rests on the specified pass timing.
- The registers on the free clock take about 5.7 mW, the tree 6.9 mW.
- The clock tree's skew is sensitive to the placement.
- The hold delay on `spi_mosi` for scan capture is four delay gates sized by hand.
- The tests of FRAME and BLANK writes during a pass sweep one window and one setting pair.
- Tree drivers are sized for vertical macro crossings only.
- The scan chains take 69 lockup latches where they pass between clock gates' registers.
- The router's own noise figure on reset nets does not bind.
- The reset noise estimate ignores neighbours switching at the reset's release.
- The `scan_en` tree's hold margin rests on the flow's hold repair, not on a scripted tree.
- The scan capture test with delays runs one seed and two patterns.
- A timing check whose limit two pins share needs a class on each pin.
- Registers behind lockup latches are judged only after `rst_n` first rises.
- The reset-during-write test omits the receiver's own preamble and combiner writes.
- That test judges pin windows by the delay file, and times `rst_n` against `clk` only.
- Macro port address, data and mask registers are unknown until first accessed.
- The host-port arbitration and its read-data gate are written three times.
- The RTL match with the synthesized netlist is not a full proof.
- The layout netlist is proved equal to synthesis with `scan_en` low only.
- The board wires' noise on `rst_n` and `spi_cs_n` is not judged.

## Building, testing and sign-off

You need the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout,
Verilator, Yosys with SymbiYosys, and the tools that [tools/README.rst](tools/README.rst)
lists for synthesis, layout, simulation and equivalence. The sign-off command `signoff` is
required, and only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make` | Synthesis, layout to a sealed and filled GDS, layout picture |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `route`, `gds` | One stage each, redone when its inputs' content changes |
| `make bench` | Every testbench run in the simulator |
| `make ci` | CI: bench, flow to global placement, equivalence, early sign-off, floorplan check, both parts |
| `make signoff` | Whole sign-off and own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make checks-cases` | Every own check on a bad input, which it must fail |
| `make virus-ir [VIRUS_PHASE=search]` | Static drop at the virus's power (data or search phase) and 1.25 times it |
| `make mutant-proofs` | Proofs that the surviving mutants change no output |
| `make scan-capture-sdf` | Scan load, capture and unload with the layout's delays, slow and fast |
| `make reset-write` | Falls of `rst_n` swept over macro writes, with delays at slow and fast |

The test command is `make ci`, and `.ci/run` installs what it needs and calls it. The other
own checks' targets stand in `signoff/*.mk`.

## Hand-off

`make handoff` writes the GDS with seal ring and fill, LEF, Liberty and SPEF at three corners,
the final netlist and each mode's SDC to `build/flow/handoff` and reads each back, and `make
pinout` writes the 50 pads into the integration notes (`doc/integration.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `plcrx_chip` |
| `tb/` | Testbench and reference model |
| `constraints/` | SDC of the four modes |
| `flow/` | Layout scripts, floorplan to hand-off |
| `eco/` | Route ECO of plcrx8's layout p09, which runs at commit 98b0931, outside make and CI |
| `tools/` | Tool-specific make includes and scripts |
| `signoff/` | Sign-off configuration, locked limits, open items, own checks |
| `scripts/` | Own checks and reports |
| `doc/` | Plan, interface, design review, integration notes, limitations |
| `runs/` | Runs table, run records, release history |
| `tests/cases/` | Bad inputs of the own checks, mutant edits |
