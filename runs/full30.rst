full30: the release run of release 1.5 on layout r16
====================================================

Run full30 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit b8aac68
with an empty build folder. It synthesized the RTL, laid out r16 from synthesis to a sealed
and filled GDS, ran the whole sign-off with the release bars in the four modes at the
slow, typical and fast corners, and then every one of the project's own checks. The RTL
and the layout scripts are release 1.4's, and the run's ``6_final.def`` and ``6_final.v``
are byte for byte those of full28 and of the working tree's layout that the runs of
``r16_virus.rst`` used. What changed is the testbench's virus run, whose window is now one
whole data chirp with the combiner's pass (``r16_virus.rst``), the fifth mutant proof, and
the record of the main figures that run rec29 renewed for the new window. The whole
command took 67 minutes. An earlier run of commit 932643c (full29) was stopped in its
sign-off run, before that record was renewed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 341 s
   PASS  slack        78 of 78 items passed, 364 s
   PASS  clocks       32 of 32 items passed, 396 s
   FAIL  routing      5 of 6 items passed, 414 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  gatesim      24 of 24 items passed, 414 s
   PASS  power        5 of 5 items passed, 492 s
   PASS  ir           2 of 2 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 800 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  lvs          27 of 27 items passed, 1581 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing; not applicable: frozen,
     rebuilt, levels, faults

The release bars allow no open item, so the one row of ``signoff/pending`` fails the run:
the routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, tried
again here with the same fault. Every other check passes, 29 in all. The mutants pass the
release bars: 26 of 30 over all modules (86.7%, 85% asked) and 19 of 20 in control logic,
with the survivors 1, 3, 6 and 24 over all modules and 94 in control logic, each proved to
change no output by ``make mutant-proofs``. Sign-off's figures: 39.57 mW on the virus
window of one data chirp (159,993 ns), setup +0.380 ns (func and bist, slow), hold
+0.162 ns (fast, every mode), shift and capture setup +7.53 ns, IR drop 0.185% on VDD
(2.22 mV) and 0.164% on VSS (1.96 mV), die 4,888,521 um2, 683,729 um2 of cells, 30,138
cells at synthesis, 27,971 logic cells and 38,400 placed after layout, 99.0% of lines and
97.8% of branches.

Every own check passed:

.. code-block:: text

   Floorplan check: passed          (placed layout: 52.7% with the growth of 1.08)
     pass  54.8% (cells 683729 um2 x 1.00, macros 511863 um2, core 2182288 um2), target 53% +/- 2
     pass  661422 segments, patches and vias of 38455 signal nets lie on Metal1 to Metal5
   Floorplan check: passed          (routed layout)
   106 tie-high nets reach 425 reset pins
   252 tie nets reach 1047 macro pins
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 4.17 mV of 14.4 mV over 2082 tree cells
   func   slow_1p08V_125C    9560 pins, worst 0.221 ns at clkbuf_0_u_core_gen_lane_3__u_lane__0038_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 2.362 to 2.588 ns (mean 2.477), skew 0.227 ns
   chain 0: 2652 bits checked through 2652 flops and 22 lockup latches, 0 wrong
   chain 1: 2652 bits checked through 2652 flops and 47 lockup latches, 0 wrong
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written
   scale 1.25: 43.29 mW
   scale 1.25 VDD: 5.09 mV (0.424% of 1.2 V), within 24.0 mV, at clkbuf_leaf_48__009_ (1288.1, 1231.8)
   scale 1.25 VSS: 3.18 mV (0.265% of 1.2 V), within 24.0 mV, at clkbuf_6_68__f__009_ (876.2, 1099.6)
   Virus static drop: passed, worst VDD 5.09 mV at 1.25 times, 21% of its limit
   Clock buffer supply drop: passed, worst 7.22 mV of 18.0 mV over 2082 tree cells (1.25 times)
   netlist timing checks: PASS        (MBIST with delays, slow and fast)
   reset_write slow: PASS
   reset_write fast: PASS
   0 of 5 proofs failed
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
   reset network: PASS                (noise estimate 0.266 on reset_net_0_0_408 at slow)

Against full28
--------------

====================================  =======================  =========================
Figure                                full28 (release 1.4)     full30 (release 1.5)
====================================  =======================  =========================
Layout                                r16                      r16, the same DEF and
                                                               netlist
Virus window                          66,280 ns in data, no    159,993 ns, one data chirp
                                      combiner pass            with its combiner pass
Power, virus workload                 39.58 mW                 39.57 mW
Sign-off drop, VDD and VSS            2.22 mV, 1.96 mV         the same
Clock-buffer drop                     4.16 mV                  4.17 mV
Virus drop at 1.25 times, VDD, VSS    5.09, 3.18 mV            the same
Mutants, all and control              25 of 30 (fails), 19     26 of 30, 19 of 20
                                      of 20
Mutant proofs                         4                        5
Verdict                               FAIL on routing and      FAIL on routing
                                      mutants
====================================  =======================  =========================

The setup, hold, clock, reset and utilization figures are full28's, since the layout is.

What did not run
----------------

``make checks-cases`` is not part of ``make signoff`` and ran afterwards in full30's
checkout (run cases19, 32 of 32 cases fail as they must); CI ran in a fresh clone of the
same commit (run ci13, 5 of 5 steps pass). The kit's extra DRC rules were not run, as
sign-off leaves them out at this size. Glitch power is not counted. Sign-off's power and
drop cover the data phase of the virus run alone; its search phase was recorded by ``make
virus-ir VIRUS_PHASE=search`` outside this run (run virus29s).
