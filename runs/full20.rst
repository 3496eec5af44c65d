full20: the release run of release 1.2
======================================

Run full20 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
ecc59cf with an empty build folder. It synthesized the RTL, built layout r13 to a filled
and sealed GDS, ran the whole sign-off with the release bars in the four modes at the slow,
typical and fast corners, and then every one of the project's own checks. Its rebuilt
``6_final.def`` and ``6_final.v`` are byte for byte those of release 1.1 (full18) and the
recording run full17. The whole command took 50 minutes.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 169 s
   PASS  clocks       32 of 32 items passed, 224 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  power        5 of 5 items passed, 509 s
   FAIL  routing      5 of 6 items passed, 583 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  ir           2 of 2 items passed, 593 s
   PASS  rtl          7 of 7 items passed, 829 s
   PASS  drc          3 of 3 items passed, 1266 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1552 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing; not applicable: frozen,
     rebuilt, levels, faults

The release bars allow no open item, so the one row of ``signoff/pending``, the
routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, fails the
release run, as in full15, full18 and full19. Every other check passes, the capture mode
now with clk's 40 ns period from the locked limits, and the record check finds every main
figure within 2% of those that full17 wrote. Sign-off's figures equal full18's: setup +0.361 ns
(func and bist, slow), hold +0.162 ns (fast, every mode), scan shift and capture setup
+7.53 ns, 50.44 mW, IR drop 0.222% on VDD (2.66 mV), die 4,888,521 um2, utilization 54.3%.

Every own check passed, so ``make signoff`` ends in an error on the sign-off command's
FAIL alone:

.. code-block:: text

   Floorplan check: passed          (placed layout, and routed layout)
     pass  432 spare cells, inputs tied and outputs open: 54 a21o_2, 54 buf_4, 54 sdfrbpq_1, ...
     pass  695633 segments, patches and vias of 41542 signal nets lie on Metal1 to Metal5
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 5.00 mV of 14.4 mV over 1246 tree cells
   func   slow_1p08V_125C    7817 pins, worst 0.213 ns at clkbuf_7_2_0__009_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk        5152 registers and 27 macro pins, insertion 1.988 to
          2.325 ns (mean 2.128), skew 0.337 ns
   chain 0: 2649 flops checked after rst_n, 0 with a constant reset not checked, 0 mismatches
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written to build/flow/pinout/integration.rst
   Virus static drop: passed, worst VDD 4.26 mV at 1.25 times, 18% of its limit
   Clock buffer supply drop: passed, worst 6.19 mV of 18.0 mV over 1246 tree cells
   BENCH PASS                         (MBIST on the final netlist, no delays)
   Timing checks of build/bistnet/bist_slow.log.tchk (max delays of slow.sdf)
     netlist monitor: 398892 scan-data edges at 4 registers, 270 macro edges in reset windows at
       9 macros, 0 scan-enable edges after reset at 5298 registers, 2 reset checks, 0 errors
     start-up                              448  7.540 to 9.071
     synchronizer first stage               22  127898.929 to 1577007.629
     scan data behind a lockup latch         1  824486.251 to 824486.251
     in no class                             0
   netlist timing checks: PASS
   Timing checks of build/bistnet/bist_fast.log.tchk (min delays of fast.sdf)
     netlist monitor: 398892 scan-data edges at 4 registers, 270 macro edges in reset windows at
       9 macros, 0 scan-enable edges after reset at 5298 registers, 2 reset checks, 0 errors
     synchronizer first stage               10  142062.663 to 1589504.763
     scan data behind a lockup latch         1  140300.613 to 140300.613
     in no class                             0
   netlist timing checks: PASS
   0 of 4 proofs failed
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
     shift       2.830   5298  u_core.u_fe_blank.out_blank$_DFFE_PN0P_/RESET_B
     slow_1p08V_125C    2.526  0.217   0.0161  0.0493    1763  0.029 func     reset_net_0_0_637
   reset network: PASS

Against full18 and full19
-------------------------

============================== ============================ ===============================
Item                           full18 (release 1.1)         full20 (release 1.2)
============================== ============================ ===============================
Layout                         r13                          r13, byte for byte
Sign-off verdict               FAIL on the routing-layer    the same
                               tool row
Capture-mode clock period      40 ns, the project's entry   40 ns, from the locked limits
Reset check                    FAIL on the router's figure  PASS on depth, arrival and the
                                                            estimate; the router's figure
                                                            reported
Neighbour edges in the         func mode only               every mode, constant neighbours
estimate                                                    named
MBIST with delays              not run (bist7 and bist8     own check, every timing check
                               beside it)                   in a class, with the monitor
make signoff                   error from the reset check   error from the sign-off FAIL
                               and the sign-off FAIL        alone
============================== ============================ ===============================

Full19 ran the same command on commit f312992, whose monitor had neither the reset check of
every register after a fall of ``rst_n`` nor the count of scan enable edges. Its sign-off
report, figures and own checks equal full20's, and its netlist timing checks placed the same
checks in the same classes (``full19.rst``).

Not run
-------

The release run leaves out the kit's extra DRC rules (full17 ran them on the same layout)
and the own checks' bad inputs. ``make checks-cases`` ran in the same checkout afterwards
(run cases15): each of its 23 cases failed as it must, among them the two of the reset
check and the three of the netlist timing checks. CI (``.ci/run`` in a fresh clone of the
same commit, with an empty home folder) passed its 5 steps. No noise check is part of
sign-off. The router's noise probes (``make noise-probes``) are not part of ``make
signoff``.
