full15: the release run of release 1.0
======================================

Run full15 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
d76406b with an empty build folder. It synthesized the RTL, built layout r12 to a filled
and sealed GDS, ran the whole sign-off with the release bars in the four modes at the slow,
typical and fast corners, and then every one of the project's own checks. The whole
command took 36 minutes and every check ran. Run full14 is plain ``make signoff`` from
another fresh clone of the same commit, beside it. Both rebuilt ``6_final.def`` and
``6_final.v`` byte for byte as those of the recording run full13's layout.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 167 s
   PASS  clocks       32 of 32 items passed, 253 s
   FAIL  routing      5 of 6 items passed, 344 s
         fail top_layer: 34 nets above Metal5: adc_clk on TopMetal2 at 105.000 1104.000 um, ...
   PASS  gatesim      24 of 24 items passed, 485 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1063 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1250 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing; not applicable: frozen,
     rebuilt, levels, faults

The release bars allow no open item, so the one row of ``signoff/pending``, the
routing-layer check that counts the 34 bond pads on TopMetal2 as signal wiring, fails the
release run, and ``make signoff`` exits with status 2. Every other check passes, with the
same figures in full14, which ends in SIGNOFF OPEN with that row as its only open item:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 332 s
   PASS  drc          3 of 3 items passed, 1947 s
   SIGNOFF OPEN plcrx (not signed off): 29 passed; open: routing; not applicable: frozen,
     rebuilt, levels, faults

The release run's DRC left out the kit's extra rules, as sign-off does for a release of
over 10,000 cells. Full14's DRC ran them, and passed too.

The own checks that followed all passed in both runs:

.. code-block:: text

   Floorplan check: passed          (placed layout, and routed layout)
     pass  54.0% (cells 666453 um2 x 1.00, macros 511863 um2, core 2182288 um2)
     pass  682791 segments, patches and vias of 42323 signal nets lie on Metal1 to Metal5
   TopMetal2 spacing: passed, 5 um kept beside every line wider than 5 um over 50 um
   Clock buffer supply drop: passed, worst 5.08 mV of 14.4 mV over 1364 tree cells
   func   slow_1p08V_125C  clk        5152 registers and 27 macro pins, insertion 1.918 to
          2.248 ns (mean 2.117), skew 0.331 ns
   func   slow_1p08V_125C    8054 pins, worst 0.209 ns at clkbuf_3_0_0__009_/A, limit 0.250 ns
   chain 0: 2649 bits checked through 2649 flops and 2 lockup latches, 0 wrong
   chain 1: 2649 bits checked through 2649 flops and 2 lockup latches, 0 wrong
   SCAN PASS
   XCHECK PASS                        (RTL, and final netlist)
   HANDOFF READ PASS
   PINOUT PASS: 50 pads written to build/flow/pinout/integration.rst
   Virus static drop: passed, worst VDD 3.75 mV at 1.00 times, 20% of its limit
   Clock buffer supply drop: passed, worst 6.70 mV of 18.0 mV over 1364 tree cells
   Run bist: 649 checks (0 STATUS reads after decisions), 0 errors
   0 of 4 proofs failed

============================= ================ =================== =====================
Figure                        Limit or target  full11 (r10)        full15 (r12)
============================= ================ =================== =====================
Setup, slow                   0, target +0.10  +0.198 ns           +0.195 ns (lane 1
                                                                   macro read into its
                                                                   BIST compare)
Hold, fast                    0, target +0.10  +0.072 ns           +0.162 ns (shift and
                                                                   capture), +0.167 ns
                                                                   (func and bist)
clk skew at slow              0.35 ns          1.122 ns            0.331 ns
clk insertion at slow         3.0 ns           3.162 to 4.284 ns   1.918 to 2.248 ns
adc_clk, spi_sck skew         0.35 ns          0.045, 0.424 ns     0.086, 0.041 ns
Clock-path slew at slow       0.250 ns         0.210 ns            0.209 ns
MISO pad load                 10 pF            10.25 pF (open)     9.25 pF
Power, virus window           none             50.6 mW             50.6 mW
IR drop, VDD and VSS          1.6%             0.23%, 0.20%        0.23%, 0.20%
Clock-buffer drop             14.4 mV          4.97 mV             5.08 mV
Virus drop at 1.25 times      24 mV, 18 mV     not run             4.69 mV, 6.70 mV
Die area                      4,893,000 um2    4,888,521 um2       4,888,521 um2
Utilization, routed           53%              53.7%               54.0%
Coverage, lines and branches  90%              99.0%, 97.9%        99.0%, 97.9%
Mutants, all and control      85%, 70%         27 of 30, 19 of 20  27 of 30, 19 of 20,
                                                                   survivors proved
Open rows                     none             2                   1, a tool row
============================= ================ =================== =====================

Not run in full15: MBIST on the final netlist with the layout's delays, which is no own
check of ``make signoff``; it ran on the same layout as runs bist5 and bist6
(``bist_netlist.rst``). ``make checks-cases``, which sees each own check fail on its bad
input, was not run in the clean clones. It ran in the working tree on the same layout with
the sign-off data of full13 (run cases12), where each of its 16 cases failed as it must.
