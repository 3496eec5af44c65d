full1: first whole sign-off run
===============================

The first whole sign-off run read the layout of commit 87f55bb: the routed, sealed and
filled chip from run r03b, with its synthesized netlist. It ran every check in the four
modes and took 35 minutes, most of it in DRC. It ended in SIGNOFF FAIL with 23 checks
passed and 7 failed.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       32 of 32 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          27 of 27 items passed
   FAIL  crossings    16 of 20 items passed
   FAIL  electrical   21 of 37 items passed
   FAIL  sdc          32 of 40 items passed
   FAIL  routing      5 of 6 items passed
   FAIL  gatesim      16 of 24 items passed
   FAIL  drc          3 of 9 items passed
   ERROR record       0 of 1 items passed
   figures: ... power_mw=49.656 period_ns=8.68 setup_slack_ns=0.26434 hold_slack_ns=0.044638

Timing closed in every mode and corner: worst setup +0.264 ns at slow in func and bist,
worst hold +0.045 ns at fast in shift and capture. Static IR drop at the virus's power was
0.23% on VDD and 0.19% on VSS, against 1.6%.

Causes and fixes
----------------

The port budgets had been written from the mean clock arrival at the registers, while
sign-off judges a padded chip's ports against the clock pin's edge, so every input read
1.35 to 1.93 ns late. The constraints now count from the clock pin. The status and scan
outputs then missed setup by up to 1.48 ns, because the clock pad, the tree and an output
pad into 10 pF take more than one core period at slow. They are levels that the host reads
without a clock, so in func and bist they are now bounded to two core periods.

The reset change that let the ADC domain and the SPI holding registers take the clk
domain's reset added 51 crossings with no entry. They are now listed, with a recovery bound
of 50 ns on the SPI frame reset.

The gate-level runs read preamble words beyond the 192 that the receiver writes, which
start random there. The testbench now presets the words that it compares.

The test-mode input pad drove its long net with a 1.245 ns edge against 1.2 ns, because
case analysis keeps a constant net out of repair. The flow now buffers it at the pad.

DRC found fill off the 5 nm grid, two 800 um windows under 25% of Metal2, five TopMetal2
shapes wider than 30 um without slits and one NWell gap. The fill was redrawn on the
grid in run r04.

The routing-layer check counts the 34 bond pads, on TopMetal2, as signal wiring. Every
routed signal wire is on Metal1 to Metal5, which the floorplan check confirms on the routed
DEF. The MISO pad's 10 pF board load plus its own load is 10.25 pF, beyond the 10 pF to
which the kit characterizes every three-state pad. Both stay open in the pending list.

Not run: the clock-buffer IR script and the TopMetal2 spacing script, which need the run's
node voltages and the final GDS respectively.
