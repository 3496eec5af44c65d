full27: the release run of release 1.4
======================================

Run full27 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 9de473d
with an empty build folder. It synthesized the clock-gated RTL, laid out r15 from synthesis
to a sealed and filled GDS on release 1.3's floorplan, ran the whole sign-off with the
release bars in the four modes at the slow, typical and fast corners, and then every one
of the project's own checks. Its ``6_final.def`` and ``6_final.v`` are byte for byte those
of the working tree's layout that the recording run rec27 signed off (layout r15, runs
record, layout of the clock-gated RTL). The whole command took 70 minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed
         note: latches that are listed: 69
   PASS  crossings    23 of 23 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       32 of 32 items passed
   FAIL  routing      5 of 6 items passed, 427 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  gatesim      24 of 24 items passed, 547 s
   PASS  power        5 of 5 items passed, 585 s
   PASS  ir           2 of 2 items passed, 697 s
   FAIL  mutants      1 of 2 items passed, 718 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  lvs          27 of 27 items passed, 1743 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 28 passed; failed: mutants, routing; not applicable:
     frozen, rebuilt, levels, faults

The release bars allow no open item, so the two rows of ``signoff/pending`` fail the run:
the routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, as in
every release run since full15, and the mutation score over all modules, 25 of 30 where
26 are asked, which the testbench, locked for the clock-gating change, could not raise.
The survivors are those of the row: three proved to change no pin by ``make
mutant-proofs`` as before, and two new ones, argued and not proved. Every other check
passes, 28 in all, among them equivalence of the routed netlist with the synthesized one
(the 121 clones of the clock gates proved as the gates' enables), the RTL match (411 of
18,054 compare points on random runs), crossings with the gated clocks under their master,
and the record of the main figures that rec27 wrote. ``[frozen]`` is gone, since r15 is a
new layout. Sign-off's figures: 39.58 mW on the virus workload, setup +0.377 ns (func and
bist, slow), hold +0.162 ns (fast, every mode), scan shift and capture setup +7.53 ns, IR
drop 0.185% on VDD (2.22 mV), die 4,888,521 um2, 30,138 cells at synthesis and 27,971
logic cells after layout.

One own check failed, the floorplan check on the routed layout, on utilization alone:

.. code-block:: text

   Utilization
     FAIL  55.1% (cells 689499 um2 x 1.00, macros 511863 um2, core 2182288 um2), target 53% +/- 2
   Scan chains
     pass  chain 0: 2652 flops, 22 lockup latches
     pass  chain 1: 2652 flops, 47 lockup latches
   Spare cells
     pass  432 spare cells, inputs tied and outputs open but 0 that tie register reset pins high
   Routing layers
     pass  661413 segments, patches and vias of 39250 signal nets lie on Metal1 to Metal5
   Floorplan check: 1 failed

The die and macro channels are release 1.3's, which r15 keeps, and the clock gates' clones
and the trees behind them added cells. The recording run full25 of r15e filled 55.0% and
passed; the nine 16x buffers that r15 gives the tree branches round macros took it 0.05
points over the band. A die sized for 53% again would mend it and needs a new floorplan.

Every other own check passed:

.. code-block:: text

   Floorplan check: passed          (placed layout: 52.7% with the growth of 1.08)
   106 tie-high nets reach 425 reset pins, longest 131 um
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 4.16 mV of 14.4 mV over 2082 tree cells
   func   slow_1p08V_125C    9560 pins, worst 0.221 ns at clkbuf_0_u_core_gen_lane_3__u_lane__0038_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 2.362 to 2.588 ns (mean 2.477), skew 0.227 ns
   chain 0: 2296 flops checked after rst_n, 356 without a reset in the RTL not checked, 0 mismatches
   chain 1: 2652 flops checked after rst_n, 0 without a reset in the RTL not checked, 0 mismatches
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written
   Virus static drop: passed, worst VDD 5.09 mV at 1.25 times, 21% of its limit
   Clock buffer supply drop: passed, worst 7.22 mV of 18.0 mV over 2082 tree cells (1.25 times)
   netlist timing checks: PASS        (MBIST with delays, slow and fast)
   reset_write slow: PASS
   reset_write fast: PASS
   0 of 4 proofs failed               (the mutant proofs)
   reset network: PASS                (depth 9, 3.049 ns in shift at slow, noise estimate 0.266)

Worst paths
-----------

The worst setup path of func at slow is a read of the preamble macro into its BIST error
register, and the worst hold path at fast ends at a scan lockup latch:

.. code-block:: text

   Startpoint: u_core.u_det_sync.u_pre_sram.u_macro
   Endpoint: u_core.u_det_sync.u_pre_sram.bist_error$_DFF_PN0_
                                10.0910   data arrival time
                                10.4684   data required time
                                 0.3774   slack (MET)          func, slow_1p08V_125C

   Startpoint: u_core.u_det_energy.energy_down[22]$_DFF_PN0_
   Endpoint: scan_lockup_1_38 (negative level-sensitive latch clocked by clk)
                                 0.1616   slack (MET)          func, fast_1p32V_m40C

The paths from a lane's products into its accumulators cross two gates' trees (design
review row G6). They meet sign-off's setup with the rest; the project's own read of the
layout (``scripts/read_layout.tcl``, with sign-off's parasitics and without the 5%
derate) puts the worst of them at +1.124 ns, lane 5's ``product[3][0]`` to ``acc[3][21]``.

Against release 1.3's run full24
--------------------------------

================================  =====================  =====================
Figure                            full24 (r14)           full27 (r15)
================================  =====================  =====================
Power, virus workload             50.44 mW               39.58 mW
Setup, hold                       +0.235 ns, +0.162 ns   +0.377 ns, +0.162 ns
clk skew, insertion at slow       0.337 ns, 1.99-2.33    0.227 ns, 2.36-2.59
Clock-path slew at slow           0.213 ns               0.221 ns
Clock cells                       1,246 tree cells       2,082 tree cells, 188
                                                         of them clock gates
Static drop VDD, VSS              2.66 mV, 2.39 mV       2.22 mV, 1.96 mV
Clock-buffer drop                 5.00 mV                4.16 mV
Reset noise estimate, slow        0.217                  0.266
Reset arrival, shift, slow        2.83 ns                3.05 ns
Longest tie net at reset pins     465 um                 131 um
Core utilization                  54.3%                  55.1%
Scan lockup latches               4                      69
Mutants, all and control          27 of 30, 19 of 20     25 of 30, 19 of 20
Own checks                        all pass               all but the routed
                                                         utilization
================================  =====================  =====================

What did not run
----------------

``make checks-cases`` is not part of ``make signoff`` and ran in the working tree on the
same layout (run cases17, with four cases run again after fixes of their inputs, commit
2ac1fdc). CI ran on that commit (run ci9). The kit's extra DRC rules were not run, as
sign-off leaves them out at this size. Glitch power is not counted, and the virus window
holds no chirp pass of the combiner.
