full32: the release run of release 1.6 on layout r16
====================================================

Run full32 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 849a562
with an empty build folder. It synthesized the RTL, laid out r16 from synthesis to a sealed
and filled GDS, ran the whole sign-off with the release bars in the four modes at the
slow, typical and fast corners, and then every one of the project's own checks. The RTL
and the layout are release 1.5's, and the run's ``6_final.def`` and ``6_final.v`` are byte
for byte those of full30. What changed is the timing of ``scan_en``: the capture
constraints leave it free with the tester's window of 0 to 10 ns after the clock edge, so
sign-off times both of its edges at the 5,304 scan enables and the 188 clock gates' test
enables (``r16_scan_enable.rst``). Two own checks are new, ``make report-scan-enable`` and
the scan load, capture and unload with the layout's delays, ``make scan-capture-sdf``
(``scan_capture.rst``), and the record of the main figures was renewed by run rec30 for
the endpoints that capture now times. The whole command took 61 minutes. Run full31 of
commit 2717988 passed the same checks, but its reset check's report still said that no
mode times the edges of ``scan_en`` (``full31.rst``); commit b5a4f0c corrects that note.

.. code-block:: text

   PASS  crossings    24 of 24 items passed, 99 s
   PASS  bench        17 of 17 items passed, 142 s
   PASS  slack        78 of 78 items passed, 187 s
   PASS  clocks       32 of 32 items passed, 365 s
   PASS  constrained  33 of 33 items passed, 366 s
   PASS  sdc          40 of 40 items passed, 366 s
   FAIL  routing      5 of 6 items passed, 422 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  power        5 of 5 items passed, 558 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  lvs          27 of 27 items passed, 1583 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing; not applicable: frozen,
     rebuilt, levels, faults

The release bars allow no open item, so the one row of ``signoff/pending`` fails the run:
the routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, tried
again here with the same fault. Every other check passes, 29 in all. Sign-off's figures
are full30's: 39.57 mW on the virus window, setup +0.380 ns (func and bist, slow), hold
+0.162 ns (fast, every mode), shift and capture setup +7.53 ns, IR drop 0.185% on VDD
(2.22 mV), mutants 26 of 30 and 19 of 20, 99.0% of lines and 97.8% of branches. Sign-off
now times 73,024 endpoints (67,532 in full30) under 19 exceptions (20), and capture's
worst hold is still +0.162 ns at fast, which ``scan_en`` does not set.

Every own check passed. The new ones, and the scan lines:

.. code-block:: text

   capture slow_1p08V_125C  clock gate SCE   188 pins  hold  arrival  3.825 to  7.797 ns  worst slack   1.950 ns
   capture slow_1p08V_125C  scan flop SCE   5304 pins  setup arrival 14.599 to 18.659 ns  worst slack  22.780 ns
   capture slow_1p08V_125C  scan flop SCE   5304 pins  hold  arrival  3.390 to  7.285 ns  worst slack   1.089 ns
   capture fast_1p32V_m40C  clock gate SCE   188 pins  hold  arrival  1.591 to  3.082 ns  worst slack   0.709 ns
   capture fast_1p32V_m40C  scan flop SCE   5304 pins  setup arrival 11.892 to 13.461 ns  worst slack  27.018 ns
   capture fast_1p32V_m40C  scan flop SCE   5304 pins  hold  arrival  1.421 to  2.951 ns  worst slack   0.384 ns
   chain 0: 2652 bits checked through 2652 flops and 22 lockup latches, 0 wrong
   chain 1: 2652 bits checked through 2652 flops and 47 lockup latches, 0 wrong
   SCAN PASS                          (scan shift and test-mode reset)
   pattern 0, scan_en 10.0 ns and scan_in 10.0 ns after the edge, chain 0: 797 bits changed by the capture, 2652 checked, 0 unknown in the reference, 0 wrong
   pattern 1, scan_en 0.0 ns and scan_in 0.0 ns after the edge, chain 1: 1285 bits changed by the capture, 2652 checked, 0 unknown in the reference, 0 wrong
   SCAN PASS                          (scan capture with delays, slow and fast)
   netlist timing checks: PASS        (scan capture, slow and fast, no check reported)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written
   scale 1.25 VDD: 5.09 mV (0.424% of 1.2 V), within 24.0 mV
   Clock buffer supply drop: passed, worst 7.22 mV of 18.0 mV over 2082 tree cells (1.25 times)
   netlist timing checks: PASS        (MBIST with delays, slow and fast)
   reset_write slow: PASS
   reset_write fast: PASS
   0 of 5 proofs failed
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
   reset network: PASS                (noise estimate 0.266 on reset_net_0_0_408 at slow)

The reset check's note now reads: "The tester changes test_mode on entering test, but no
mode times that edge."

The hand-off SDC of capture now carries ``scan_en``'s input delay of 0 to 10 ns against
``clk`` without a case value, and that of shift the same delay under its case value of 1.

Against full30
--------------

====================================  =======================  =========================
Figure                                full30 (release 1.5)     full32 (release 1.6)
====================================  =======================  =========================
Layout                                r16                      r16, the same DEF and
                                                               netlist
``scan_en`` in capture                case value 0, untimed    free, 0 to 10 ns after
                                                               the edge
``scan_en`` hold, scan flops, fast    not timed                +0.384 ns
``scan_en`` hold, clock gates, fast   not timed                +0.709 ns
``scan_en`` setup, slow               not timed                +21.875 ns
Timed endpoints, exceptions           67,532, 20               73,024, 19
Scan capture with delays              not run                  10,608 bits, 0 wrong, at
                                                               slow and fast
Own checks                            every one passes         every one passes, two more
Verdict                               FAIL on routing          FAIL on routing
====================================  =======================  =========================

The power, drop, clock, reset and utilization figures are full30's, since the layout and
the testbench's virus run are.

What did not run
----------------

``make checks-cases`` is not part of ``make signoff`` and ran afterwards in full32's
checkout (run cases21, 34 of 34 cases fail as they must, in 16 minutes); CI ran in a fresh
clone of the same commit (run ci16, 5 of 5 steps pass). The kit's extra DRC rules were not
run, as sign-off leaves them out at this size. Glitch power is not counted. Sign-off's
power and drop cover the data phase of the virus run alone.
