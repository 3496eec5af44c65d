full4: sign-off of the final layout
===================================

The whole sign-off run full4 read layout r07 of commit bc6ec4f with its synthesized
netlist, in the four modes at the slow, typical and fast corners, and recorded its figures
in ``runs/signoff.csv``. Every check ran.

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  clocks       32 of 32 items passed
   PASS  crossings    23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          27 of 27 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  electrical   25 of 37 items passed
   OPEN  routing      5 of 6 items passed

============================= ============ ===================================
Figure                        Limit        full4
============================= ============ ===================================
Setup, slow                   0            +0.183 ns (mask macro read into its BIST compare)
Hold                          0            +0.031 ns (shift and capture, fast)
Power, virus window           none         50.3 mW
IR drop, VDD and VSS          1.6%         0.22% (2.61 mV), 0.19% (2.33 mV)
Clock-buffer drop             14.4 mV      4.93 mV
clk skew at slow, func        none         0.884 ns over 5,306 registers
Clock-path slew at slow       0.250 ns     0.272 ns at 3 buffer inputs
TopMetal2 spacing             5 um         4.01 um (2 places), 4.45 um (1)
============================= ============ ===================================

DRC found five rules broken besides the bond pads' Pad.fR markers, which the run notes and
does not count. Three are fill shapes off the 5 nm drawing grid on Metal1, Metal3 and
Metal4 (928, 568 and 580 markers), because the fill places its pattern cells from an
origin of each open area's own. The merge now flattens the fill and snaps it to the grid,
which changes the GDS alone; run drc5 checks that GDS (below). The other two are in the power
grid. TM2.bR marks the top TopMetal2 core strap, 4.45 um below the ring along
1,168 um, because the strap pitch of the 2,212 um die no longer ends clear of the ring.
Slt.c.TM2 marks an east supply pad, where the split plate merges with the pad's own
TopMetal2 pin into a shape 32.8 um wide. These two are in ``signoff/pending`` with the MISO
pad's load and the routing-layer check's bond pads. The clock-path slew and the TopMetal2
spacing are the project's own checks, also listed there.

The next layout must move the top TopMetal2 strap 1 um further from the ring, keep the
east plates' pieces clear of the pad pin's outline, and hold the clock-path slew on the
net that drives clkbuf_leaf_268 to 270.

drc5
----

Run drc5 repeated DRC alone on the GDS of commit bde58e3, whose fill is flattened and
snapped to the grid, with the same database and DEF as full4. The three off-grid rules
are gone, the density rules still pass, and only the two power-grid markers remain, both
on the pending list:

.. code-block:: text

   OPEN  drc          3 of 5 items passed
         fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00'
         fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...'

