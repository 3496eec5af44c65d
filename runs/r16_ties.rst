r16: tie cells at macro pins in groups
======================================

Release 1.4's first clean release run, full27 of commit 9de473d on layout r15, failed one
own check: the floorplan check on the routed layout, whose utilization band is 53% +/- 2.
Its cells took 689,499 um2 and the macros 511,863 um2 of a 2,182,288 um2 core, 55.05%.
The die, core, pad ring and macro places are release 1.3's and stay, so the cells had to
shrink by at least 1,100 um2, without a change of the tree, the margins or the design.

Where the area was
------------------

A count of r15's routed DEF by cell (a script outside the repository, over the kit's LEF
sizes) gave 1,318 tie cells, 9,566 um2. Of these, 1,047 each drove one macro pin alone,
7,600 um2:

=====================================  =========  ==============================
Macro and pins                         Tie cells  Polarity
=====================================  =========  ==============================
64x64 lanes: ``A_BIST_BM``             384        high
64x64 lanes: ``A_BM``                  270        78 high, 192 low (unused bits)
64x64 lanes: ``A_DIN``                 192        low (unused bits)
512x32 preamble, combiner: bit masks   128        high
256x32 mask: bit masks                 64         high
``A_DLY``, all nine                    9          high
=====================================  =========  ==============================

The pins stand along each macro's pin edge, 11.4 um apart from bit to bit on the lanes,
and a bit's two mask pins 1 um apart. Synthesis ties them through buffers, and the layout
tool's first repair gives every pin a tie cell of its own (its log counts 1,028 tie cells
added there). A tie cell beside a run of a few such pins is the
usual practice and costs nothing in timing.

``flow/tie_groups.tcl`` gives each run of pins of one macro and one polarity along the pin
edge one tie cell: at most 8 pins (``TIE_GROUP_PINS``) within 25 um (``TIE_GROUP_SPAN_UM``)
of the run's first pin, two to three bits of a lane. The group's tie cell takes the place
of its first pin's, and its net is kept from later repairs, which would split it again
(the later repairs of r16a report 246 such tie outputs left as they are). It found 1,047 pins on 1,047 tie cells and left them on 252.

The tries
---------

Each try is a full layout in its own build folder, judged by a partial sign-off run
(slack, electrical, clocks) and the project's clock-path slew and clock report scripts on
that run's extraction. Skew is clk's over its registers and macro clock pins at slow.

====== ============================================ ========= ======== ======= ========= ===========
Layout Change                                       Cells,    Setup,   Hold,   clk skew  Clock slew
                                                    um2       ns       ns      ns        ns
====== ============================================ ========= ======== ======= ========= ===========
r15    release 1.4's first layout (full27)          689,499   +0.377   +0.162  0.227     0.221
r16a   ties grouped after the first repair, on      685,740   +0.318   +0.155  0.365     0.259
       the global placement (run so_r16a)                                      (fails)   (fails)
r16c   r16a, and the root buffer behind a clock     688,861   +0.216   +0.153  0.350     0.205
       gate moved beside the gate after the tree                               (fails)
       where the gate's output exceeds 0.16 ns
r16d   r16a, that move before the trees from the    690,762   +0.255   +0.162  0.356     0.209
       pads, which then balance the moved trees                                (fails)
r16    r15 to global routing, then the ties         683,729   +0.380   +0.162  0.227     0.221
       grouped on the routed layout (run so_r16g)
====== ============================================ ========= ======== ======= ========= ===========

In r16a the grouping moved the detailed placement, and the tree that the builder made on it
missed both clock limits. Lane 0's product gate drove its tree's root buffer 172 um away,
with 0.259 ns of routed slew at the buffer, and the latest registers (the mask detector's
trail and the MBIST and SPI bridge registers on two small leaf buffers, 2.64 ns) ended
0.365 ns after the earliest (lane 2's accumulator behind its gate, 2.28 ns). A clock gate
has one size, so r16c and r16d moved the root buffer beside the gate: that cured the slew,
but the gated trees then came earlier, and the skew stayed at 0.350 to 0.356 ns. r16d also
left a lane macro output at 66.1 fF against its 64 fF limit (electrical check), and its
cells grew back to 55.1% of the core. A try with a smaller skew limit for the tree builder
did not reach the builder and gave r16a again, and a try of the stock flow's power
recovery after global routing stopped in its own power report, which asks for one scene
where the flow loads several corners; neither is counted above. None of these moves was kept.

Layout r16 keeps r15 to the byte up to global routing (the stage logs' database checksums
agree) and groups the ties after the repair on extracted wires (``flow/route_eco.tcl``):
no other cell moves, and the router takes the 252 new nets again with 0 violations, 0
antenna violations and 0 wiring faults. Its clock tree, skew, slew, setup and hold are
r15's, and the 795 tie cells that went leave room for fill.

.. code-block:: text

   Ties: 1047 macro pins on 252 tie cells, 1047 before; pins at most 24.9 um from their group's first
   Ties: 0 antenna violations, 0 wiring faults after routing
   func   slow_1p08V_125C  clk   5158 registers and 27 macro pins, insertion 2.362 to 2.588 ns (mean 2.477), skew 0.227 ns
   func   slow_1p08V_125C  utilization 54.8% (cells 683729 um2, macros 511863 um2)
   252 tie nets reach 1047 macro pins
         49.0 um  6 macro pins  u_core.gen_lane\[1\].u_lane.u_sram.u_macro_sg13g2_tiehi_90_net

``make tie-nets`` now reports the tie nets at macro pins as well as those at reset pins;
the longest of r16 is 49 um of routed wire, the reset pins' longest stays 131 um. The
rebuild of r16 from commit 7258e87 (folder r16h) gave the same DEF and netlist as r16g.
