Power virus and static drop on layout r12
=========================================

The specification asks for 2% (24 mV) of static drop on each rail at 1.25 times the
power-virus power, and 1.5% (18 mV) as VDD drop plus VSS rise at every clock buffer. Its
sign-off part judges the drop at the virus's own power, against 1.6%. This record takes
the final netlist of layout r12, the layout of release 1.0, through the virus run of the
testbench and the router's static analysis, at the virus's power and at 1.25 times it.
``make virus-ir`` is one of the own checks of ``make signoff``. Its figures below are
those of run vir4 on r12 in the working tree, whose routed DEF and netlist are those of the
release run full15, and full15's own checks repeated it with the same result. The run
was first made on layout r10 (vir1, vir2).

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
the synthesized netlist. On the final netlist of r12 from unknown (vir4):

.. code-block:: text

   FIGURE virus_start_ns 1207852
   FIGURE virus_end_ns 1274132
   FIGURE sample_cycles 72
   FIGURE lost_samples 0
   Run virus: 1106 checks (2 STATUS reads after decisions), 0 errors
   BENCH PASS

Activity and power
------------------

``make virus-activity`` runs the virus on the final netlist, four-state and without
delays, and reads the window from the run's own figures. A second run stops at the
window's end and has the simulator count every net's activity from its start into SAIF.
The simulator names nets only, so ``scripts/virus_activity.py`` gives each cell pin the
activity of its net and fails when a net was unknown in the window. The router then reads
that file with the flow's parasitics at the typical corner (``flow/ir_drop.tcl`` with
``IR_SAIF``). Run vir4 gives, in mW:

=============== ============ ============= ========== ===========
Group           Internal     Switching     Leakage    Total
=============== ============ ============= ========== ===========
Sequential      14.0         0.78          0.004      14.8
Combinational   1.72         4.48          0.004      6.21
Clock           2.33         5.43          0.000      7.76
Macro           13.0         0.08          0.001      13.1
Pad             0.03         0.17          0.000      0.19
Total           31.1         10.9          0.009      42.0
=============== ============ ============= ========== ===========

Sign-off's power check gave 50.61 mW for r12 in full13 and full15, for the same kind of
window simulated by sign-off itself. Nearly all of the difference is in the registers:
where a register's activity is the same in both, sign-off's figures give it about 2.5 uW
more than the router's, which is about the clock pin's own internal power of
``sg13g2_sdfrbpq_1`` (11 fJ per edge at 115.2 MHz), as measured on r10. Drop is linear in
power, so at sign-off's power the drops below would be 50.61 / 42.0 = 1.2 times larger,
still under a quarter of each limit.

Static drop
-----------

``make virus-ir`` solves each rail with ``analyze_power_grid`` fed at the core-facing
TopMetal pins of the six supply pads of each net, with every cell's power scaled by 1.00
and by 1.25 (``IR_SCALE``). ``scripts/virus_ir.py`` holds each solution to 24 mV times
its scale over 1.25, and checks that the drop per unit of scale is the same in both. Run
vir4 gives:

========= ======= ======== ========= ========================================================
Rail      Scale   mW       Drop, mV  Worst pin, (x, y) in um, and its place
========= ======= ======== ========= ========================================================
VDD       1.00    42.0     3.75      ``clkbuf_leaf_1__009_`` (1423.6, 885.0), a clk tree
                                     leaf buffer beside the west edge of the preamble
                                     macro, between the lane column and the east macros
VSS       1.00    42.0     2.47      ``clkbuf_4_0_0__009_`` (994.8, 1085.2), a clk tree
                                     buffer in the channel of lanes 2 and 3, at the edge of
                                     the lane 3 macro
VDD       1.25    52.5     4.69      the same pin, limit 24 mV
VSS       1.25    52.5     3.08      the same pin, limit 24 mV
========= ======= ======== ========= ========================================================

.. code-block:: text

   scale 1.25 VDD: 4.69 mV (0.391% of 1.2 V), within 24.0 mV, at clkbuf_leaf_1__009_ (1423.6, 885.0) of 121286 pins
   scale 1.25 VSS: 3.08 mV (0.257% of 1.2 V), within 24.0 mV, at clkbuf_4_0_0__009_ (994.8, 1085.2) of 121277 pins
   Virus static drop: passed, worst VDD 3.75 mV at 1.00 times, 20% of its limit
   clkbuf_leaf_1__009_: VDD drop 4.69 mV, VSS rise 2.02 mV, 6.70 mV in all
   Clock buffer supply drop: passed, worst 6.70 mV of 18.0 mV over 1364 tree cells

The clock-buffer check (``scripts/check_clock_ir.py`` with an 18 mV limit) finds the
worst of the 1,364 tree cells at ``clkbuf_leaf_1__009_``, 6.70 mV at 1.25 times. Both
rails' maps at 1.25 times are ``virus_vdd.png`` and ``virus_vss.png`` in this folder,
drawn by ``scripts/ir_map.py``. The worst points are clock buffers, which switch on every
edge. On r10 they lay at the west side of the lane column, where the west edge has no
supply pad. Sign-off's own analysis of r12 in full15 fed each net at its bond pads and
found 2.79 mV on VDD and 2.37 mV on VSS at 50.61 mW.

``make virus-ir-case`` shows the check failing on the 1.25 times results with one cell's
VDD node set 30 mV down (``tests/cases/virus_ir_hot_cell.sed``).

Layout r13
----------

Layout r13 of release 1.1 keeps the grid and the virus run. Its own checks in the
recording run full17 repeated ``make virus-ir`` on its final netlist:

.. code-block:: text

   scale 1.00 VDD: 3.41 mV (0.284% of 1.2 V), within 19.2 mV, at clkbuf_7_20_0__009_ (1423.6, 907.7) of 120479 pins
   scale 1.00 VSS: 2.67 mV (0.223% of 1.2 V), within 19.2 mV, at clkbuf_6_2_0__009_ (838.3, 1485.9) of 120470 pins
   scale 1.25 VDD: 4.26 mV (0.355% of 1.2 V), within 24.0 mV, at clkbuf_7_20_0__009_ (1423.6, 907.7) of 120479 pins
   scale 1.25 VSS: 3.34 mV (0.279% of 1.2 V), within 24.0 mV, at clkbuf_6_2_0__009_ (838.3, 1485.9) of 120470 pins
   clkbuf_7_20_0__009_: VDD drop 4.26 mV, VSS rise 1.93 mV, 6.19 mV in all
   Clock buffer supply drop: passed, worst 6.19 mV of 18.0 mV over 1246 tree cells

The worst VDD point is again a clk tree buffer between the lane column and the east
macros. The maps ``virus_vdd.png`` and ``virus_vss.png`` were those of r13 (full17), and
are now those of r16 at 1.25 times the data phase of the virus with the combiner's pass
(run virus29, ``r16_virus.rst``).
Sign-off's own analysis of r13 in full17 found 2.66 mV on VDD and 2.39 mV on VSS at
50.44 mW.

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is left out, as in
sign-off. The parasitics are the flow's one extraction of r12. The drop inside the
supply pad cells, between the bond pad and the core-facing pins, is not in the solution.
The drop was not solved on the IOVDD and IOVSS rings, which feed no core cell.
