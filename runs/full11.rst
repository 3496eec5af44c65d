full11: make signoff from a clean checkout
==========================================

Run full11 is ``make signoff`` in a fresh clone of commit 45f3f28 with an empty build
folder. It synthesized the RTL, built layout r10 to a filled and sealed GDS, ran the whole
sign-off in the four modes at the slow, typical and fast corners, and then the project's
own checks. The whole command took 57 minutes, while CI ran beside it for 7 of them, and
every check ran. The rebuilt ``6_final.def`` and ``6_final.v`` are byte for byte those of
the recording run full10's layout.

.. code-block:: text

   OPEN  electrical   25 of 37 items passed, 194 s
   PASS  slack        78 of 78 items passed, 216 s
   PASS  clocks       32 of 32 items passed, 406 s
   OPEN  routing      5 of 6 items passed, 474 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  lvs          27 of 27 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN plcrx (not signed off): 28 passed; open: routing, electrical;
     not applicable: frozen, rebuilt, levels, faults

The two open checks are the rows of ``signoff/pending``: the MISO pad's 10.25 pF against
the kit's 10 pF tables, and the routing-layer check that counts the bond pads. The own
checks that followed all passed, so ``make signoff`` exited with status 0:

.. code-block:: text

   Floorplan check: passed          (placed layout, 54.1% with the growth allowance)
     pass  53.7% (cells 661068 um2 x 1.00, macros 511863 um2, core 2182288 um2)
     pass  695547 segments, patches and vias of 41772 signal nets lie on Metal1 to Metal5
   Floorplan check: passed          (routed layout)
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 4.97 mV of 14.4 mV over 1449 tree cells
   func   slow_1p08V_125C    8223 pins, worst 0.210 ns at u_pad_adc_clk.u_cell/p2c,
          limit 0.250 ns, 0 over
   shift  slow_1p08V_125C    8205 pins, worst 0.205 ns at u_pad_clk.u_cell/p2c,
          limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk        5161 registers, insertion 3.162 to 4.284 ns
          (mean 3.498), skew 1.122 ns
   chain 0: 2649 bits checked through 2649 flops and 4 lockup latches, 0 wrong
   chain 1: 2649 bits checked through 2649 flops and 0 lockup latches, 0 wrong
   SCAN PASS
   XCHECK PASS                        (RTL)
   XCHECK PASS                        (final netlist)

============================= ============ ===================================
Figure                        Limit        full11
============================= ============ ===================================
Setup, slow                   0            +0.198 ns (``det_energy.energy_up`` into
                                           ``comb.metric``, func)
Hold                          0            +0.072 ns (lane 5 macro enable, fast,
                                           func, shift and capture)
Power, virus window           none         50.6 mW
IR drop, VDD and VSS          1.6%         0.23% (2.70 mV), 0.20% (2.42 mV)
Clock-buffer drop             14.4 mV      4.97 mV
clk skew at slow, func        none         1.122 ns over 5,161 clock pins
Clock-path slew at slow       0.250 ns     0.210 ns
Coverage, lines and branches  90%          99.0%, 97.9%
Mutants, all and control      85%, 70%     90% (27 of 30), 95% (19 of 20)
============================= ============ ===================================

Against full7 on layout r08, setup gained 11 ps and hold 23 ps, and the clk skew grew by
0.23 ns; the four-state check on the final netlist, which failed in full7, now passes.
