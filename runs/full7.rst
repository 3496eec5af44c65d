full7: make signoff from a clean checkout
=========================================

Run full7 is ``make signoff`` in a fresh clone of commit d6c34c5 with an empty build
folder. It synthesized the RTL, built layout r08 to a filled and sealed GDS, ran the whole
sign-off in the four modes at the slow, typical and fast corners, and then the project's
own checks. The whole command took 42 minutes, and every check ran.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 148 s
   PASS  clocks       32 of 32 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 356 s
   OPEN  routing      5 of 6 items passed, 480 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 523 s
   PASS  lvs          27 of 27 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1821 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN plcrx (not signed off): 28 passed; open: routing, electrical;
     not applicable: frozen, rebuilt, levels, faults

The two open checks are the rows of ``signoff/pending``: the MISO pad's 10.25 pF against
the kit's 10 pF tables, and the routing-layer check that counts the bond pads. The own
checks that followed all passed but one:

.. code-block:: text

   Floorplan check: passed
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 4.90 mV of 14.4 mV over 1473 tree cells
   func   slow_1p08V_125C    8271 pins, worst 0.223 ns at ..., limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk        5161 registers, insertion 3.467 to 4.358 ns
          (mean 3.673), skew 0.891 ns
   chain 0: 2649 bits checked through 2649 flops and 4 lockup latches, 0 wrong
   chain 1: 2649 bits checked through 2649 flops and 0 lockup latches, 0 wrong
   SCAN PASS
   XCHECK PASS                        (RTL)
   448 errors
   XCHECK FAIL                        (final netlist, listed as xcheck_netlist)

``make signoff`` therefore exits with an error. The floorplan check on the routed layout
(``make check-floorplan-final``) came into the own checks one commit later and was run on
full7's layout by itself: 683,276 segments, patches and vias of 41,339 signal nets, all on
Metal1 to Metal5, and 53.6% utilization.

============================= ============ ===================================
Figure                        Limit        full7
============================= ============ ===================================
Setup, slow                   0            +0.187 ns (lane 5 macro read into its
                                           BIST compare)
Hold                          0            +0.049 ns (shift, fast)
Power, virus window           none         50.4 mW (7.96 mW in the clock tree)
IR drop, VDD and VSS          1.6%         0.22% (2.65 mV), 0.20% (2.36 mV)
Clock-buffer drop             14.4 mV      4.90 mV
clk skew at slow, func        none         0.891 ns over 5,161 clock pins
Clock-path slew at slow       0.250 ns     0.223 ns
Coverage, lines and branches  90%          99.0%, 97.9%
Mutants, all and control      85%, 70%     90% (27 of 30), 95% (19 of 20)
============================= ============ ===================================

Its figures equal those of full5, the same command on commit 8a654f5, apart from the
simulator's run time. Full5 failed its record check only, against the figures of r07.
