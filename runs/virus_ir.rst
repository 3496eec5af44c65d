Power virus and static drop on layout r10 (draft)
=================================================

The specification asks for 2% (24 mV) of static drop on each rail at 1.25 times the
power-virus power, and 1.5% (18 mV) as VDD drop plus VSS rise at every clock buffer. Its
sign-off part judges the drop at the virus's own power, against 1.6%. This record takes
the final netlist of layout r10 (the layout of recording run full10, DEF sha256
``0980445f``) through the virus run of the testbench and the router's static analysis,
at the virus's power and at 1.25 times it. It will be run again on the release layout.

The virus run
-------------

``+test=virus`` runs the BIST, resets the chip and loads every lane's 32 tap words with
values that alternate word by word between -32 and +31 in all four tap fields (``E0`` and
``1F``, complements of each other, spare bits included), so that every tap load flips every
bit of the tap registers. The masks of nodes 0 to 3 are all ones, the lock threshold is 0
and a frame of 512 symbols repeated 15 times keeps the receiver in data once it has
locked. The blanker computes its envelope but never blanks. Samples are uniform
pseudo-random values over the whole 12-bit range at 1.2 MS/s. The window opens eight
samples into data and holds 60 us of back-to-back SPI reads, round robin over a lane word,
a preamble word, a combiner word and a mask word.

Each macro is then at the highest rate that the design gives it: every lane macro makes
its 66 pass accesses in each 96-cycle sample period, the mask and preamble macros are
accessed on every sample, the combiner on every data chirp, and the host takes one macro
read in every SPI frame (3.3 us). Before commit 4260ae7 the run fell short in three ways:
the down-chirp taps changed only every second word, the samples were full-scale values
of random sign (all twelve bits moved together), and on a four-state netlist 936 nets were
unknown for part of the window, because the run read macro words that nothing had written.
The BIST before the window now leaves every word zero.

=========================================== ======== =================== ================
Run (testbench on the final netlist of r10) Power    Unknown nets        Commit
=========================================== ======== =================== ================
vir1, the virus run before the change       42.12    936                 7ea9509
trial, down taps alternating every word     42.3     936                 working copy
trial, uniform samples                      42.5     936                 working copy
vir2, all three changes                     42.74    0                   4260ae7
=========================================== ======== =================== ================

Power is in mW at the typical corner. The changed run passes with the other eleven runs
of the testbench on the RTL, and on the final netlist four-state from unknown, from
registers started at random (two seeds) and at all ones, and from random registers on
the synthesized netlist. On the final netlist from unknown:

.. code-block:: text

   FIGURE virus_start_ns 1194519
   FIGURE virus_end_ns 1260239
   FIGURE sample_cycles 72
   FIGURE lost_samples 0
   Run virus: 1096 checks (2 STATUS reads after decisions), 0 errors
   BENCH PASS

Activity and power
------------------

``make virus-activity`` runs the virus on the final netlist, four-state and without
delays, and reads the window from the run's own figures. A second run stops at the
window's end and has the simulator count every net's activity from its start into SAIF.
The simulator names nets only, so ``scripts/virus_activity.py`` gives each cell pin the
activity of its net (146,346 of 146,346 connected pins) and fails when a net was unknown
in the window. The router then reads that file with the parasitics of r10 at the typical
corner (``flow/ir_drop.tcl`` with ``IR_SAIF``). Run vir2 gives, in mW:

=============== ============ ============= ========== ===========
Group           Internal     Switching     Leakage    Total
=============== ============ ============= ========== ===========
Sequential      14.1         0.79          0.004      14.90
Combinational   1.67         4.56          0.004      6.23
Clock           2.64         5.74          0.000      8.38
Macro           13.0         0.08          0.001      13.10
Pad             0.03         0.16          0.000      0.19
Total           31.4         11.3          0.009      42.74
=============== ============ ============= ========== ===========

Sign-off's power check gave 50.62 mW in full10, for the window of the earlier virus run
simulated by sign-off itself. Nearly all of the difference is in the registers: where a
register's activity is the same in both, sign-off's figures give it about 2.5 uW more
than the router's, which is about the clock pin's own internal power of
``sg13g2_sdfrbpq_1`` (11 fJ per edge at 115.2 MHz). Drop is linear in power, so at 1.25
times sign-off's power the drops below would be 50.62 / 42.74 = 1.18 times larger: 5.0 mV
on the worst rail and 8.4 mV at the worst clock buffer.

Static drop
-----------

``make virus-ir`` solves each rail with ``analyze_power_grid`` fed at the core-facing
TopMetal pins of the six supply pads of each net, with every cell's power scaled by 1.00
and by 1.25 (``IR_SCALE``). ``scripts/virus_ir.py`` holds each solution to 24 mV times
its scale over 1.25, and checks that the drop per unit of scale is the same in both. Run
vir2 gives:

========= ======= ======== ========= ========================================================
Rail      Scale   mW       Drop, mV  Worst pin, (x, y) in um, and its place
========= ======= ======== ========= ========================================================
VDD       1.00    42.74    2.66      ``rebuffer1115`` (576.9, 1081.4), lane channel between
                                     the lane 2 and lane 3 macros, amid lane 3's cells
VSS       1.00    42.74    3.40      ``u_core.gen_lane[2].u_lane._3702_`` (490.2, 1160.2),
                                     west strip, at the west end of the gap between the
                                     lane 3 and lane 4 macros
VDD       1.25    53.42    3.33      the same pin, limit 24 mV
VSS       1.25    53.42    4.25      the same pin, limit 24 mV
========= ======= ======== ========= ========================================================

.. code-block:: text

   scale 1.25 VDD: 3.33 mV (0.278% of 1.2 V), within 24.0 mV, at rebuffer1115 (576.9, 1081.4) of 122278 pins
   scale 1.25 VSS: 4.25 mV (0.354% of 1.2 V), within 24.0 mV, at u_core.gen_lane[2].u_lane._3702_ (490.2, 1160.2) of 122269 pins
   Virus static drop: passed, worst VSS 3.40 mV at 1.00 times, 18% of its limit
   wire9179: VDD drop 2.89 mV, VSS rise 4.25 mV, 7.13 mV in all
   Clock buffer supply drop: passed, worst 7.13 mV of 18.0 mV over 1449 tree cells

The clock-buffer check (``scripts/check_clock_ir.py`` with an 18 mV limit) finds the
worst of the 1,449 tree cells at ``wire9179``, 7.13 mV at 1.25 times. Both rails' maps at
1.25 times are ``build/virus/ir_VDD.png`` and ``ir_VSS.png``: VDD is highest in the
middle lane channel, VSS at the west ends of the gaps between back-to-back lane macros,
where the west edge has no supply pad. Sign-off's analysis in full10 fed each net at its
bond pads and found 2.70 mV on VDD and 2.42 mV on VSS at its 50.62 mW.

``make virus-ir-case`` shows the check failing on the 1.25 times results with one cell's
VDD node set 30 mV down (``tests/cases/virus_ir_hot_cell.sed``).

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is left out, as in
sign-off. The parasitics are the flow's one extraction of r10. The drop inside the
supply pad cells, between the bond pad and the core-facing pins, is not in the solution.
The drop was not solved on the IOVDD and IOVSS rings, which feed no core cell.
