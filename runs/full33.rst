full33: the release run of release 1.7 on layout r35
====================================================

Run full33 is ``make signoff SIGNOFF_FLAGS="--release -j 10"`` in a fresh clone of commit
83bb5c6 with an empty build folder. It synthesized the RTL, laid out r35 from synthesis to
a sealed and filled GDS, ran the whole sign-off with the release bars in the four modes at
the slow, typical and fast corners, and then every one of the project's own checks. Its
synthesized netlist equals that of the working build byte for byte, and so do the
``final.def`` and ``final.v`` that sign-off exported from its layout, against those of
rec33 on r35. Its sign-off figures equal rec33's, which its record check compares.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 219 s
   PASS  slack        78 of 78 items passed, 293 s
   PASS  clocks       32 of 32 items passed, 469 s
   PASS  power        5 of 5 items passed, 508 s
   FAIL  routing      5 of 6 items passed, 529 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  ir           2 of 2 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  lvs          27 of 27 items passed, 1367 s
   PASS  rtl          7 of 7 items passed, 1569 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing; not applicable: frozen,
     rebuilt, levels, faults

The release bars allow no open item, so the one row of ``signoff/pending`` fails the run:
the routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, tried
again here with the same fault. Every other check passes, 29 in all. Sign-off's figures:
38.68 mW on the virus window, setup +0.253 ns (func and bist, slow), hold +0.164 ns (fast,
every mode), shift and capture setup +7.54 ns, IR drop 0.193% on VDD (2.31 mV), mutants
26 of 30 and 19 of 20, 99.0% of lines and 97.8% of branches, 73,032 timed endpoints under
19 exceptions.

Every own check passed, with the figures of rec33 on the same layout. Some of their lines:

.. code-block:: text

   func   slow_1p08V_125C    9217 pins, worst 0.207 ns at clkbuf_0_u_core__1449_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk   5157 registers and 27 macro pins, insertion 2.146 to 2.378 ns, skew 0.231 ns
   capture fast_1p32V_m40C  clock gate SCE   193 pins  hold  worst slack   0.897 ns
   capture fast_1p32V_m40C  scan flop SCE   5303 pins  hold  worst slack   0.513 ns
   SCAN PASS                          (scan shift and test-mode reset, scan capture with delays)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written
   scale 1.25 VDD: 4.55 mV (0.379% of 1.2 V), within 24.0 mV
   Clock buffer supply drop: passed, worst 6.35 mV of 18.0 mV over 1911 tree cells (1.25 times)
   netlist timing checks: PASS        (MBIST and scan capture with delays, slow and fast)
   reset_write slow: PASS
   reset_write fast: PASS
   0 of 5 proofs failed
   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
   reset network: PASS                (noise estimate 0.222 on reset_net_0_0_260 at slow)

Against full32
--------------

====================================  =======================  =========================
Figure                                full32 (release 1.6)     full33 (release 1.7)
====================================  =======================  =========================
Layout                                r16                      r35
RTL                                   before f868b79           combiner limits at or past
                                                               FRAME, one copy of BLANK
SPI input delay launched from         rising SCK edge          falling SCK edge
``spi_mosi`` setup, slow              not read                 +1.680 ns (5 ns inside)
``spi_cs_n`` recovery, slow           not read                 +3.574 ns
Power, virus window                   39.57 mW                 38.68 mW
Setup, slow                           +0.380 ns                +0.253 ns
Hold, fast                            +0.162 ns                +0.164 ns
clk skew, slow                        0.227 ns                 0.231 ns
Clock-path slew, slow                 0.221 ns                 0.207 ns
Reset depth, noise                    9 cells, 0.266           9 cells, 0.222
Cells after layout, area              683,729 um2              681,705 um2
Verdict                               FAIL on routing          FAIL on routing
====================================  =======================  =========================

What did not run
----------------

``make checks-cases`` is not part of ``make signoff``. It ran in the working checkout at
the same commit on the same layout (run cases22, 24 minutes): 38 of its 39 cases failed as
they must. The reset noise case did not: it named the worst reset net of layout r15,
which on r35 stays under the limit at four times its coupling. Commit d87df7d takes the net
from the layout's last reset check instead, and that case then failed as it must on r35
(run cases22b, own estimate 0.53 on ``reset_net_0_0_260``). The MBIST monitor case, which
failed as it must here, missed its line on ``plcrx8`` (cases8b) and was widened in commit
03e99c1 (runs mon22, mon8). CI ran in a fresh clone of
83bb5c6 (run ci21, 10 of 10 steps for both parts, 495 s). The kit's extra DRC rules were
not run, as sign-off leaves them out at this size. Glitch power is not counted. Sign-off's
power and drop cover the data phase of the virus run alone.
