full28: the release run of release 1.4 on layout r16
====================================================

Run full28 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 174cd8e
with an empty build folder. It synthesized the clock-gated RTL, laid out r16 from synthesis
to a sealed and filled GDS on release 1.3's floorplan (r15 to global routing, then the tie
cells at macro pins grouped on the routed layout, ``runs/r16_ties.rst``), ran the whole
sign-off with the release bars in the four modes at the slow, typical and fast corners, and
then every one of the project's own checks. Its ``6_final.def`` and ``6_final.v`` are
byte for byte those of the working tree's layout that the recording run rec28 signed off. The whole command took 64 minutes.
It follows full27 of commit 9de473d, whose one failing own check was the routed
utilization (``runs/full27.rst``).

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       32 of 32 items passed
   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  power        5 of 5 items passed, 552 s
   FAIL  routing      5 of 6 items passed, 556 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   FAIL  mutants      1 of 2 items passed, 638 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  lvs          27 of 27 items passed, 1655 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 28 passed; failed: mutants, routing; not applicable:
     frozen, rebuilt, levels, faults

The verdict is full27's. The release bars allow no open item, so the two rows of
``signoff/pending`` fail the run: the routing-layer check that counts the 34 bond pads on
TopMetal2 as signal wiring, tried again here with the same fault, and the mutation score
over all modules, 25 of 30 where 26 are asked, which the locked testbench could not raise
(the survivors that the row names). Every other check passes, 28 in all, the record of
the main figures that rec28 wrote among them. Sign-off's figures: 39.58 mW on the virus
workload, setup +0.380 ns (func and bist, slow), hold +0.162 ns (fast, every mode), IR drop
0.185% on VDD (2.22 mV), die 4,888,521 um2, 683,729 um2 of cells, 30,138 cells at
synthesis, 27,971 logic cells and 38,400 placed after layout.

Every own check passed, the floorplan check on the routed layout among them:

.. code-block:: text

   Floorplan check: passed          (placed layout: 52.7% with the growth of 1.08)
   Utilization
     pass  54.8% (cells 683729 um2 x 1.00, macros 511863 um2, core 2182288 um2), target 53% +/- 2
   Routing layers
     pass  661422 segments, patches and vias of 38455 signal nets lie on Metal1 to Metal5
   Floorplan check: passed          (routed layout)
   106 tie-high nets reach 425 reset pins, longest 131.3 um
   252 tie nets reach 1047 macro pins, longest 49.0 um
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written
   Clock buffer supply drop: passed, worst 4.16 mV of 14.4 mV over 2082 tree cells
   func   slow_1p08V_125C    9560 pins, worst 0.221 ns at clkbuf_0_u_core_gen_lane_3__u_lane__0038_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 2.362 to 2.588 ns (mean 2.477), skew 0.227 ns
   chain 0: 2652 bits checked through 2652 flops and 22 lockup latches, 0 wrong
   chain 1: 2652 bits checked through 2652 flops and 47 lockup latches, 0 wrong
   chain 0: 2296 flops checked after rst_n, 356 without a reset in the RTL not checked, 0 mismatches
   chain 1: 2652 flops checked after rst_n, 0 without a reset in the RTL not checked, 0 mismatches
   Virus static drop: passed, worst VDD 5.09 mV at 1.25 times, 21% of its limit
   Clock buffer supply drop: passed, worst 7.22 mV of 18.0 mV over 2082 tree cells (1.25 times)
   netlist timing checks: PASS        (MBIST with delays, slow and fast)
   reset_write slow: PASS
   reset_write fast: PASS
   [proof] DONE (PASS, rc=0)          (each of the four mutant proofs)
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
   shift 3.049 ns at slow; noise estimate 0.266 at slow on reset_net_0_0_408
   reset network: PASS

Worst paths
-----------

The worst paths are r15's, the grouped tie nets being constant: the setup path of func at
slow reads the preamble macro into its BIST error register, and the worst hold path at fast
ends at a scan lockup latch.

.. code-block:: text

   0.3805  u_core.u_det_sync.u_pre_sram.u_macro -> u_core.u_det_sync.u_pre_sram.bist_error$_DFF_PN0_   func, slow
   0.4080  u_core.u_comb.u_comb_sram.u_macro -> u_core.u_comb.u_comb_sram.bist_error$_DFF_PN0_         func, slow
   0.1616  u_core.u_det_energy.energy_down[22]$_DFF_PN0_ -> scan_lockup_1_38                            func, fast
   0.1632  u_core.gen_lane[1].u_lane.segment[3][4]$_DFF_PN0_ -> u_core.gen_lane[1].u_lane.segment[1][4]  func, fast

Against full27
--------------

================================  =====================  =====================
Figure                            full27 (r15)           full28 (r16)
================================  =====================  =====================
Cell area, placed cells           689,499 um2, 39,195    683,729 um2, 38,400
Core utilization, routed          55.1% (fails)          54.8% (passes)
Tie cells at macro pins           1,047, one a pin       252, up to 8 pins
Longest tie net at macro pins     18.6 um (see below)    49.0 um
Setup, hold                       +0.377 ns, +0.162 ns   +0.380 ns, +0.162 ns
Power, virus workload             39.58 mW               39.58 mW
clk skew, clock-path slew, slow   0.227 ns, 0.221 ns     the same
Signal wire                       2.500 m                2.501 m
Own checks                        all but the routed     all pass
                                  utilization
================================  =====================  =====================

Full27's own checks did not report tie nets at macro pins; its figure comes from ``python3
scripts/tie_nets.py`` of commit 7258e87 on r15's routed DEF, run afterwards.

What did not run
----------------

``make checks-cases`` is not part of ``make signoff`` and ran afterwards in full28's
checkout (run cases18); CI ran in a fresh clone of the same commit (run ci10). The kit's
extra DRC rules were not run, as sign-off leaves them out at this size. Glitch power is not
counted, and the virus window holds no chirp pass of the combiner.
