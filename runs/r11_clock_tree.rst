r11: clock tree rebuilt from its levels
=======================================

The clk tree of layout r10 had 28 levels of cells between the pad and most registers, up
to 37 in places, 3.16 to 4.28 ns of insertion and 1.12 ns of skew at slow (run full11).
Half the period sat in the tree, and the 5% derate on its uncommon part left hold 72 ps at
the fast corner. The tree report of ``scripts/report_clock_tree.tcl``, which the flow now
prints after the tree, showed two causes:

- The tree builder had been told to place a buffer every 160 um. It then split each branch
  of its H-tree into several stages, and the first levels ran 550 um west and back before
  the first branch, so that most paths crossed 22 stages before their leaf buffer.
- The post-tree rebuffering of wires over 250 um put 24 buffers into 14 tree nets. Each
  added a level to its branch alone, and lanes 4 and 5 and the lane 2 macro came 0.8 ns
  after the rest. r10's tree read 1.03 ns of skew after that step, and the same settings
  on r11's placement read 0.24 ns before it (try1 below).

Trees on the placed layout
--------------------------

Each trial below built the tree on r11's placed layout with the flow's settings but the
ones named, timed on estimated wires at slow over every register and macro clock pin that
clk alone reaches (5,172 pins). The script was scratch and is not kept.

====== ================================================= ====== ======= ============== ======
Trial  Tree                                              Levels Buffers Insertion, ns  Skew
====== ================================================= ====== ======= ============== ======
try1   buffer every 160 um (r10)                         37     1,400   3.375 to 3.615 0.240
try2   buffer every 300 um                               23     1,328   2.469 to 2.704 0.235
try4   every 300 um, 16x root and tree buffers           18     1,145   2.596 to 2.948 0.351
try5   every 400 um, no inverters                        13     1,057   2.430 to 2.657 0.227
try3   the builder's own spacing                         12     1,061   2.117 to 2.275 0.158
try8   own trunk of three 16x buffers from the pad to    14     1,253   2.251 to 2.418 0.167
       the sinks' centroid (982, 1146 um), builder below
try9   the same trunk and a 16x root                     13     1,258   2.302 to 2.452 0.151
try10  the builder's own spacing and a 16x root          12     1,069   1.973 to 2.147 0.173
====== ================================================= ====== ======= ============== ======

A trunk of our own to the centroid of the sinks cost 0.3 ns against the builder's: the
builder roots the tree 280 um into the core and reaches its first branch point in three
stages, as the trunk did, but it balances the whole tree below, the clock gate and the
test clock muxes included. A list of nets for the builder to start from (its ``-clk_nets``)
leaves the branches behind the gate unbalanced, so the trunk was not kept. Layout r11 takes
try10.

The tree as built
-----------------

The report after the tree of r11 (stage log of the tree, estimated wires, slow):

.. code-block:: text

   level  1      1 cells      0 sinks  wire      190 um  longest net    190 um
   level  5      3 cells      0 sinks  wire     1580 um  longest net   1082 um
   level  9    139 cells      0 sinks  wire    20570 um  longest net    379 um
   level 10    813 cells   5045 sinks  wire    46385 um  longest net    664 um
   level 12     47 cells    152 sinks  wire     1715 um  longest net     87 um
   region combiner     504 pins  arrival 2.130 to 2.265 ns, mean 2.217
   region detector     737 pins  arrival 2.106 to 2.275 ns, mean 2.224
   region lane0        494 pins  arrival 2.170 to 2.269 ns, mean 2.228
   region lane5        482 pins  arrival 2.164 to 2.274 ns, mean 2.224
   latest sink u_core.u_regs.pre_age\[0\]$_DFFE_PN1P_/CLK at level 12, 2.280 ns

Each region, the six lanes with their macros, the detector and combiner at the east end of
the channels, the front end and the control registers, has its mean within 0.11 ns of the
others. The latest branch is the configuration registers' behind the clock gate. On the
routed layout (tim22 below) each lane macro's clock pin arrives inside the span of its
lane's registers (2.195 to 2.232 ns against 2.060 to 2.305 ns), and the detector's and
combiner's macros inside theirs.

Layouts
-------

Each layout was built from the tree onwards and timed by sign-off (``--only
timing,electrical``), with the project's clock report and clock-path slew check on its
parasitics:

======= ===================================================== ======== ======== ====== ===============
Run     Change                                                Setup    Hold     Skew   Clock slew
======= ===================================================== ======== ======== ====== ===============
tim19   try10's tree, no rebuffering after it                 +0.197   -0.012   0.252  0.259 clk pad
tim20   one round of repair on extracted wires after routing  +0.217   +0.168   \-     \-
tim21   a buffer at each clock pad                            +0.350   +0.168   0.228  0.254 clk pad
tim22   that buffer beside the lowest lane macro, rst_n       +0.333   +0.120   0.245  0.212
        buffered at its pad
======= ===================================================== ======== ======== ====== ===============

The shorter tree brought the clocks 1.2 ns earlier, and a scan input that met hold by
0.1 ns on the flow's estimates missed by 0.012 ns at sign-off in tim19. The flow now
repairs once more on extracted wires after detailed routing, with a hold margin of 0.15 ns
for the fast corner's lighter wires at sign-off (``flow/route_eco.tcl``). Its first try
stopped with an internal error in the third round of that repair, so the stage runs one
round in each mode. The clk pad's own output then drove a wire that ran round the lowest
lane macro to a buffer above it (0.254 ns). The pad's buffer now stands beside the macro's
east end, at 1285, 370 um, and the slew is the tree's own. The reset pad got the buffer
that the test-mode pad has, since the router's noise estimate put 0.69 of the supply on its
361 um net in r10.

Before and after
----------------

Figures of r10 are from run full11 and those of r11 from tim22, at slow in func unless
given:

========================= ================ ================
Figure                    r10              r11
========================= ================ ================
Tree levels, most         37               12
clk insertion             3.162 to 4.284   2.060 to 2.305
clk skew (func, shift)    1.122, 1.122     0.245, 0.255
adc_clk and spi_sck skew  0.045, 0.424     0.096, 0.032
Clock-path slew, worst    0.210            0.212
Setup                     +0.198           +0.333
Hold, fast                +0.072           +0.120 (shift and capture), +0.154 (func and bist)
========================= ================ ================

The skew now counts the 27 clock pins of the nine macros with the registers, and the clock
report fails on more than 0.35 ns of skew or 3.0 ns of insertion at slow.
