r15: layout of the clock-gated RTL
==================================

Layout r15 is the flow's layout of the RTL of commit a0b0d68, whose 67 register banks, 66 of
them new, sit behind clock gates (plan, Clock gating), from synthesis on. It keeps release 1.3's die
(2,211 um square), core, pad ring, macro places, power grid, reset tree script and spare
cell groups: ``flow/config.mk`` holds the die and the three macro channels of r14, since
the gated RTL needs fewer cells, and the macro placer's log lists the same nine places as
r13's. Each stage took minutes, so five layouts were made and read, and the clock tree
decided between them.

Synthesis
---------

Synthesis gives 30,163 cells, 5,304 of them registers, against 34,148 and 5,298 for the RTL
of release 1.3 (``make synth`` on both, same script). The 4,000 fewer cells are the enable
multiplexers of the gated banks. The six new registers are each lane's ``host_rd_last``.
The synthesis estimate of the worst path is 1.13 ns short of the clock, against 0.44 ns for
release 1.3's RTL, because it counts the gate's insertion on the path from an ungated
register into a gated accumulator. The routed layouts met setup by over 0.3 ns.

The clock tree
--------------

The first layout (r15a, run so_r15a) built the tree in one step, as r14 did. The tree
builder hung each gate where it hangs a register cluster and built a tree of its own
behind it, so the gated banks ended late:

.. code-block:: text

   tree builder's log: the tree of clk has a skew of 783.8 ps, and routing may add 123.4 ps
   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 1.945 to 2.433 ns, skew 0.488 ns
   shift  slow_1p08V_125C  clk  5304 registers and 27 macro pins, insertion 1.945 to 2.487 ns, skew 0.541 ns

Its power was 36.70 mW, setup +0.269 ns and hold +0.156 ns, but the skew broke the 0.35 ns
limit of the clock report. Trials of the tree step alone on r15a's placement, measured over
the registers and macro clock pins at slow with the placement's wire estimate, showed the
cause and the cure. Skew is over the registers and macro clock pins of clk at slow:

====================================================  ==========  ================
Tree                                                  Skew, ns    Buffers + gates
====================================================  ==========  ================
one step, as r14 (r15a)                               0.488 (1)   1,651 + 67 (2)
clones of 8, one step                                 0.463       -
clones of 8, behind gates and muxes first             0.350       -
the same, without regard to the data paths            0.255       -
the same, buffers alone (r15c)                        0.219       2,486 + 500 (2)
clones of 16, two steps, buffers alone                0.190       2,056 + 262
clones of 24, two steps, buffers alone (r15e)         0.177       1,889 + 188 (2)
clones of 32, two steps, buffers alone                0.244       1,855 + 149
clones of 48, two steps, buffers alone                0.229       1,793 + 103
====================================================  ==========  ================

(1) routed, sign-off's parasitics; the trials' wire estimate was not run on r15a.
(2) in the routed layout; the other counts are those of the trial at placement.

Built in two steps, the tree from the pads sees the delay behind each gate and balances
it. With clones of 8 registers the flow's own inverter cloning, which runs after the hook,
gave the spi clock mux's root 21 loads (r15b, fanout limit 8 in every mode, run so_r15b),
so the tree is built of buffers alone. Layout r15c, with clones of 8, met neither target:

.. code-block:: text

   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 2.458 to 2.843 ns, skew 0.385 ns
   figures: power_mw=42.70, clock_power_mw=10.44 (500 clock gates, 1.64 mW; tree 8.80 mW)

Each clone of 8 took a buffer behind it, since the gate cell is weak, and the 433 clones
with their buffers took 5.7 mW more than r15a's 67 gates and tree (10.44 mW against
4.70 mW). With clones of 24 (r15e), each gate's clone drives one level of
buffers and the tree keeps the size of r15a's:

.. code-block:: text

   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 2.477 to 2.752 ns (mean 2.599), skew 0.276 ns
   figures: power_mw=39.488 setup_slack_ns=0.31372 hold_slack_ns=0.14721

``flow/clock_tree.tcl`` is that tree: 67 gates and 121 clones, each at the middle of its
registers, the trees behind the clones and the two test clock muxes first, then the trees
from the three clock pads.

A branch round a macro
----------------------

The recording run full25 of r15e passed every sign-off check but the two open rows, and
its own clock slew check failed at slow on two pins:

.. code-block:: text

   func   slow_1p08V_125C    9560 pins, worst 0.270 ns at clkbuf_leaf_387__009_/A, limit 0.250 ns, 2 over

The tree net ``clknet_6_60__f__009_`` joins a ``buf_8`` above lane 1's macro to two leaf
buffers below it. No vertical layer crosses a macro, so the router took the net round the
macro's east end, 1.3 mm of Metal4 and Metal5, while the placement's estimate, by which
the flow sizes the tree's drivers, saw a straight wire. ``flow/post_cts.tcl`` now gives
the strongest buffer to every tree driver whose net has pins above and below a macro. Nine
drivers took it in the layout of r15f (run so_r15f, partial sign-off):

.. code-block:: text

   func   slow_1p08V_125C    9560 pins, worst 0.221 ns at clkbuf_0_u_core_gen_lane_3__u_lane__0038_/A, limit 0.250 ns, 0 over
   func   slow_1p08V_125C  clk  5158 registers and 27 macro pins, insertion 2.362 to 2.588 ns (mean 2.477), skew 0.227 ns
   figures: power_mw=39.581 setup_slack_ns=0.37735 hold_slack_ns=0.16159

Layout r15 is that of r15f, which ``make`` rebuilds from the release commit.

Tie cells and lockup latches
----------------------------

The 356 port registers that the RTL does not reset take their reset pins from tie cells
that synthesis puts beside them. The scan chains, stitched by place before the clones
exist, cross from one gate's registers to another's 69 times and take a lockup latch
there. In r15c the latches' resets shared one tie cell, which repair split into nets of
up to 479 um. Each latch now takes a tie cell of its own (``flow/scan_stitch.tcl``), and
``make tie-nets`` reports the longest tie net at a reset pin: 131 um on r15e, against the
ECO's constant-high nets of up to 465 um on r14.

Not covered
-----------

The tree trials were judged on the placement's wire estimate, and routing added 0.05 to
0.17 ns of skew to them. Layouts r15a, r15b, r15c, r15e and r15f were signed off in part
(``--only slack,clocks,electrical,power``), r15e also in whole (full25). Clones of 16, 32
and 48 were not laid out. Other tree nets that cross a macro sideways, or whose loads
straddle a macro's end, are not looked for.
