r08: grid clearances, clock-path slew and the flow's constraints
================================================================

Run full4 on layout r07 left four misses in the layout: the top TopMetal2 core strap ran
4.45 um below the ring (TM2.bR), one east VDD plate merged into a 32.8 um shape
(Slt.c.TM2), the TopMetal2 spacing script found three places under 5 um, and three leaf
buffer inputs of the clk tree saw 0.272 ns against the 0.250 ns clock-path limit.

Power grid
----------

The strap offset was a fixed 12 um, so the last strap's distance from the ring followed
the core height. The offset is now computed from the core height in ``flow/pdn.tcl`` so
that the remainder is shared between both ends (14.85 um on this die, at least 9.5 um from
the ring on either side). The east plate met the grid's own TopMetal2 link to the pad,
which filled the 5 um gap between two plate pieces. The plates now keep 5 um from the
net's own links as well. DRC run drc6 on the new grid found no marker besides the two
pending rows that it no longer needed, and the TopMetal2 spacing script passes.

Clock tree
----------

The tree was built with ``CTS_ARGS`` alone, which replaces the stock buffer distance. Three
steps were tried, each timed by sign-off's timing checks on the routed layout:

========================================= ========== ======== ======== ========== ======
Tree                                      Latency,   Tree     Worst    Setup,     Port
                                          ns         cells    slew, ns ns         skew
========================================= ========== ======== ======== ========== ======
r07: no slew aim, no distance             1.84-2.41  1,059    0.272    +0.183     pass
aim 0.22 ns, buffers every 160 um         2.72-3.36  1,416    0.261    +0.129     pass
the same, and tree wires over 250 um      3.08-3.74  1,447+17 0.223    +0.187     pass
buffered after the tree (r08)
aim 0.22 ns, no distance, wires over      2.00-2.61  1,152+97 0.226    -0.616     fail
250 um buffered
========================================= ========== ======== ======== ========== ======

With the aim and the distance alone, the ADC clock's leaf inverter still drove a 575 um
wire to the clock mux (0.261 ns) and the core clock pad reached 0.253 ns. A buffer beside
each clock pad did not help: the nearest free site to the clk pad lies beyond the lowest
lane macro, 122 um away, and the pad then read 0.257 ns. Three rows kept free under that
macro did not help either, because the rows below a macro are cut away with it (0.265 ns),
so both were dropped.
``repair_clock_nets -max_wire_length 250`` after the tree mends both. Without the 160 um
distance the tree was 1 ns shorter, but the wire buffers then skewed it: the lane 5 macro's
read into its BIST compare missed setup by 0.616 ns and a port register's clock arrived
0.688 ns from the mean, over sign-off's 0.5 ns. r08 keeps the longer tree.

Constraints in the flow
-----------------------

The clock-tree hook reads the capture constraints to repair hold in scan capture and then
reads the functional ones again. ``read_sdc`` adds to what is loaded, so the output delays
of ``afe_en``, ``sts_irq``, ``sts_lock`` and ``scan_out`` against clk and the test ports'
case values stayed in force for the rest of the flow. The hook now removes them first. The
flow's final report read -2.43 ns in r07 and -3.32 ns in the first run with the new tree.
It reads +0.22 ns in r08, close to sign-off's figure.

Sign-off then failed setup by 0.217 ns from ``rst_n`` to the MISO bond pad's pin, whose
only bound was the asynchronous inputs' 8.68 ns, through the pad's 4.8 ns into 10 pF. The
bond pin now has the port's 75 ns bound less its 25 ns output budget.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.21679 ns (at least 0), rst_n to
        IO_BOND_u_pad_spi_miso.u_cell/pad; 1 of 11661 endpoints miss

Result
------

Layout r08 is built by commits ba62588 to 8a654f5, which differ only in the stage records,
the testbench and the documents, and is the layout that run full5 checks.

============================= ========== ==========
Figure                        r07        r08
============================= ========== ==========
Die, um                       2,212      2,211
Standard cells                39,955     40,841
Standard-cell area, um2       650,742    657,820
Setup, ns (sign-off)          +0.183     +0.187
Hold, ns (sign-off)           +0.031     +0.049
Clock-path slew at slow, ns   0.272      0.223
DRC markers                   2          0 (drc6)
TopMetal2 spacing script      3 places   pass
Flow's final WNS, ns          -2.43      +0.22
============================= ========== ==========

The die is 1 um smaller because the BIST abort fix changed the synthesized area. The
setup and hold of r08 are those of sign-off's timing checks on the same layout built in a
working copy (tim10), and full5 gives the whole run. In r07 the clk pad's edge and the
MISO path still met their limits, so neither miss showed there.
