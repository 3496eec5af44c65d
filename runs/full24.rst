full24: the release run of release 1.3
======================================

Run full24 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 5102d4d
with an empty build folder. It rebuilt layout r13 from release 1.2's commit ecc59cf in a
folder of its own, checked the rebuilt DEF and netlist against release 1.2's checksums
(both matched), synthesized the RTL, made the reset ECO of layout r14, ran the whole
sign-off with the release bars in the four modes at the slow, typical and fast corners, and
then every one of the project's own checks. Its ``6_final.def`` and ``6_final.v`` are byte
for byte those of the recording run full22. The whole command took 61 minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  frozen       11 of 11 items passed
   PASS  clocks       32 of 32 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  routing      5 of 6 items passed, 571 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  power        5 of 5 items passed, 598 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  rtl          7 of 7 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1407 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1726 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 30 passed; failed: routing; not applicable: rebuilt,
     levels, faults

The release bars allow no open item, so the one row of ``signoff/pending``, the
routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, fails the
release run, as in every release run since full15. Every other check passes, 30 in all:
the ``[frozen]`` check against r13's rebuilt DEF among them (0 cells added, removed,
resized or moved, 260 nets rerouted, TopVia1 to TopMetal2 unchanged), equivalence with the
new RTL's synthesis (5,298 registers with their clocks and resets), and the record of the
main figures that full22 wrote. Sign-off's figures: setup +0.235 ns (func and bist, slow),
hold +0.162 ns (fast, every mode), scan shift and capture setup +7.53 ns, 50.44 mW, IR drop
0.222% on VDD (2.66 mV), die 4,888,521 um2, utilization 54.3%.

Every own check passed, so ``make signoff`` ends in an error on the sign-off command's
FAIL alone:

.. code-block:: text

   Floorplan check: passed          (placed layout, and routed layout)
     pass  432 spare cells, inputs tied and outputs open but 21 that tie register reset pins high
     pass  696096 segments, patches and vias of 41557 signal nets lie on Metal1 to Metal5
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 5.00 mV of 14.4 mV over 1246 tree cells
   func   slow_1p08V_125C    7817 pins, worst 0.213 ns at clkbuf_7_2_0__009_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk        5152 registers and 27 macro pins, insertion 1.989 to
          2.325 ns (mean 2.129), skew 0.337 ns
   4942 flops reset by the RTL (0 with a constant reset pin), 356 without a reset in the RTL
     (356 with a constant reset pin, 0 reset by the netlist)
   chain 0: 2429 flops checked after rst_n, 220 without a reset in the RTL not checked, 0 mismatches
   chain 1: 2513 flops checked after rst_n, 136 without a reset in the RTL not checked, 0 mismatches
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written to build/flow/pinout/integration.rst
   Virus static drop: passed, worst VDD 3.41 mV at 1.00 times, 18% of its limit
   ir_map: 120293 pins, worst 4.26 mV (0.355% of 1.2 V)      (VDD at 1.25 times)
   ir_map: 120284 pins, worst 3.34 mV (0.279% of 1.2 V)      (VSS at 1.25 times)
   Clock buffer supply drop: passed, worst 6.19 mV of 18.0 mV over 1246 tree cells
   BENCH PASS                         (MBIST on the final netlist, no delays)
   Timing checks of build/bistnet/bist_slow.log.tchk (max delays of slow.sdf)
     start-up                              417  7.540 to 8.937
     synchronizer first stage               22  127898.929 to 1577007.629
     scan data behind a lockup latch         1  824486.251 to 824486.251
     in no class                             0
   netlist timing checks: PASS
   Timing checks of build/bistnet/bist_fast.log.tchk (min delays of fast.sdf)
     synchronizer first stage               10  142062.663 to 1589504.763
     scan data behind a lockup latch         1  140300.613 to 140300.613
     a class on each pin it may be on        1
       830976.861 ns $setup on u_core.u_spi_bridge.u_sync_request.stage1$_DFF_PN0_: D in
       'synchronizer first stage', SCD in 'scan data with scan enable low'
     in no class                             0
   netlist timing checks: PASS
   RESET_WRITE slow lane: 145 steps, lead 9.014 to 6.147 ns, 0 missed, 0 changed words, 0 in hold time
   RESET_WRITE slow mask: 106 steps ... preamble: 104 steps ... combiner: 112 steps, the same
   RESET_WRITE fast lane: 60 steps, mask: 44, preamble: 42, combiner: 45, the same
   reset_write slow: PASS
   reset_write fast: PASS
   0 of 4 proofs failed
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
     shift       2.831   4942  u_core.u_fe_blank.out_blank$_DFFE_PN0P_/RESET_B
     slow_1p08V_125C    2.339  0.217   0.0161  0.0493    1763  0.029 func     reset_net_0_0_637
   reset network: PASS

The RESET_WRITE lines are shortened here; in the log each kind has a line of its own, with
``0 steps with 0 changed words, 0 steps with the address in its hold time``.

Against full20
--------------

============================== ============================ ===============================
Item                           full20 (release 1.2)         full24 (release 1.3)
============================== ============================ ===============================
Layout                         r13                          r14, metal-only ECO on r13
                                                            rebuilt byte for byte
Address, data and mask         reset by ``rst_n``           not reset; reset pins tied high
registers of the macro ports                                by 21 spare and 51 tie-high
                                                            outputs
Reset-during-write test        not run (fails on r13 in     PASS at slow and fast, 658
                               runs resetwr5 to resetwr11)  falls swept
Setup, func and bist, slow     +0.361 ns                    +0.235 ns
Hold, fast                     +0.162 ns                    +0.162 ns
Reset pins behind ``rst_n``    5,298                        4,942, 2.831 ns in shift
Timed endpoints                67,876                       66,464
Power, IR drop on VDD          50.44 mW, 0.222%             50.44 mW, 0.222%
clk skew, clock-path slew      0.337 ns, 0.213 ns           0.337 ns, 0.213 ns
Sign-off verdict               FAIL on the routing-layer    the same
                               tool row
make signoff                   error from the sign-off      the same
                               FAIL alone
============================== ============================ ===============================

Not run
-------

The release run leaves out the kit's extra DRC rules and the own checks' bad inputs. ``make
checks-cases`` ran in the same checkout afterwards (run cases16, 19 minutes): each of its
28 cases failed as it must, among them the new ones of the spare cell check, the scan reset
test, the netlist monitor, the reset-during-write test and the ECO's plan and start. CI (``.ci/run`` in a
fresh clone of the same commit, with an empty home folder) passed its 5 steps in 280 s (run
ci7); CI lays out the RTL itself to global placement and does not make the ECO. No noise
check is part of sign-off, and the router's noise probes (``make noise-probes``) are not
part of ``make signoff``.
