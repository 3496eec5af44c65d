full18: the release run of release 1.1
======================================

Run full18 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
2ce49ba with an empty build folder. It synthesized the RTL, built layout r13 to a filled
and sealed GDS, ran the whole sign-off with the release bars in the four modes at the slow,
typical and fast corners, and then every one of the project's own checks. Its rebuilt
``6_final.def`` and ``6_final.v`` are byte for byte those of the recording run full17's
layout.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 140 s
   PASS  clocks       32 of 32 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 453 s
   PASS  power        5 of 5 items passed, 480 s
   FAIL  routing      5 of 6 items passed, 481 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  ir           2 of 2 items passed, 565 s
   PASS  rtl          7 of 7 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1148 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1276 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing; not applicable: frozen,
     rebuilt, levels, faults

The release bars allow no open item, so the one row of ``signoff/pending``, the
routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, fails the
release run. Every other check passes, and the record check finds every main figure
within 2% of those that full17 wrote. The release run's DRC left out the kit's extra
rules, as sign-off does for a release of over 10,000 cells. Full17's DRC ran them on the
same layout and passed.

The own checks that followed all passed but the reset check:

.. code-block:: text

   Floorplan check: passed          (placed layout, and routed layout)
     pass  54.3% (cells 673578 um2 x 1.00, macros 511863 um2, core 2182288 um2)
     pass  432 spare cells, inputs tied and outputs open: 54 a21o_2, 54 buf_4, 54 sdfrbpq_1, ...
     pass  695633 segments, patches and vias of 41542 signal nets lie on Metal1 to Metal5
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 5.00 mV of 14.4 mV over 1246 tree cells
   func   slow_1p08V_125C    7817 pins, worst 0.213 ns at clkbuf_7_2_0__009_/A, limit 0.250 ns
   func   slow_1p08V_125C  clk        5152 registers and 27 macro pins, insertion 1.988 to
          2.325 ns (mean 2.128), skew 0.337 ns
   chain 0: 2649 flops checked after rst_n, 0 with a constant reset not checked, 0 mismatches
   chain 1: 2649 flops checked after rst_n, 0 with a constant reset not checked, 0 mismatches
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
       432 unannotated drivers, 432 of them open outputs
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written to build/flow/pinout/integration.rst
   Virus static drop: passed, worst VDD 4.26 mV at 1.25 times, 18% of its limit
   Clock buffer supply drop: passed, worst 6.19 mV of 18.0 mV over 1246 tree cells
   BENCH PASS                         (MBIST on the final netlist)
   0 of 4 proofs failed
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
     shift       2.830   5298  u_core.u_fe_blank.out_blank$_DFFE_PN0P_/RESET_B
     slow_1p08V_125C    2.526  0.217   0.0161  0.0493    1763  0.029  reset_net_0_0_637
   reset network: FAIL: 3_4_place_resized layout figure 0.77 on u_pad_rst_n_driven; 4_1_cts
     layout figure 0.77 on u_pad_rst_n_driven; 5_1_grt layout figure 0.69 on
     u_pad_rst_n_driven; 5_2_route layout figure 0.73 on rst_n

The reset check meets its depth, its arrival in every mode and its own noise estimate,
and fails on the router's noise figure at every stage that printed one
(``r13_reset.rst``, section Noise figures), so ``make signoff`` ends in an error after
the release bars' SIGNOFF FAIL. The whole command took 40 minutes.

Not run
-------

The release run repeats neither the kit's extra DRC rules (full17 ran them), nor MBIST
with the layout's delays (runs bist7 and bist8 on the same layout), nor the own checks'
bad inputs (``make checks-cases``, run cases13 on full17's outputs: each of its 19 cases
failed as it must). No noise check is part of sign-off.
