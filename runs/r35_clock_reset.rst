r32 to r35: reset relays, clock gate clones and tree drivers
============================================================

Layouts r31 (``plcrx``) and p17 (``plcrx8``) of commit 5da8241 missed three of the
project's own checks in their sign-off runs rec32 and p8s7 (``r31_spi_inputs.rst``): the
reset depth on both parts (15 and 19 cells against the limit of 10), and on p17 the clk
skew (0.378 ns against 0.35 ns) and the clock-path slew (0.258 ns against 0.250 ns).
Commit f7f694b changes three layout scripts for them. Its layouts r35 and p21 meet all
three checks, and the sign-off runs rec33 and p8s8 on them are recorded below.

Reset depth
-----------

The deepest path on r31 ran from the ``rst_n`` pad driver through the clk domain's
synchronizer, its mux and root buffer, the five levels of that root's tree, then the ADC
domain's synchronizer, a buffer, the ADC domain's mux, its root and two more levels. The
buffer was a repair buffer that the placement's repair had put between the ADC domain's
synchronizer output and the mux input ``A0``. ``flow/reset_tree.tcl`` found the cells
that pass a reset on by their direct loads, so it did not see that synchronizer as one,
and the tree took its registers in as leaves at the bottom of the clk domain's tree.

The script now follows a register's output through buffers to a reset gate, counts the
register as a relay, and takes those buffers out (one buffer on r32, two on p18; r33 to r35 and p19 to
p21 reuse that placement stage). The synchronizer then sits at the top
of the clk domain's tree, and the clk domain's reset feeds three relays, so it no longer
needs the buffer of its own that a gate feeding one reset mux gets. The depth is 9 cells on
every layout from r32 and p18 on.

Clock tree
----------

On p17 the latest registers (lane 4, 2.434 ns at slow) lay behind ``clkbuf_leaf_0__009_``,
a ``sg13g2_buf_16`` that fed seven tree cells between x = 966 and 1,825 um, 1,253 um of
wire. The flow estimated 0.171 ns of slew at its far load after the tree; routed, it was
0.258 ns at the input of ``clkbuf_leaf_5__009_``. The flow sizes a tree driver up one step
over 0.16 ns (branches) or 0.18 ns (leaves), but a ``sg13g2_buf_16`` has no larger size.
``flow/post_cts.tcl`` now gives such a driver a second ``sg13g2_buf_16`` on the same
input, which takes the loads on one side of the longer span of the net.

r32, the first layout with both changes, missed the clock-path slew on ``plcrx`` instead:
0.271 ns at four leaf buffers of two clones of lane 2's clock gates. Each of those clones
drove registers in two lane channels, below lane macro 3 and above lane macro 4, so its
root buffer's net ran round two lane macros. ``flow/clock_tree.tcl`` now ends a clone's
cluster where a macro lies between two of its registers. In r33 and p19 that also gave
clones of a single register with one buffer behind them (162 clones on p19 against 148 on
p17). On p19 lanes 4 and 5 ended 0.6 ns after lane 0: the tree builder had fed them
through a ``sg13g2_buf_4`` trunk behind the second driver of ``clkbuf_2_0__f__009_``,
which the flow had placed at the middle of its loads, away from the branch that the
builder balanced. r34 and p20 keep the second driver beside the first, which brought p20
to 0.389 ns, still with lanes 4 and 5 last; that tree was not traced further. r35 and p21
join a run shorter than a leaf cluster (8 registers) to its neighbour, so that a macro
does not cut a few registers off into a clone of their own, and p21 has 152 clones and
0.307 ns.
How much each of the two last changes gave on its own was not measured.

The quick runs give sign-off's ``parasitics``, ``slack`` and ``clocks`` with their own
``--out``, then ``make check-clock-slew check-clock-report check-reset``. Figures at slow
unless named, ``plcrx`` / ``plcrx8``:

======== ================================ =============== =============== ============= =============== ===== ===============
Layouts  Change                           Setup, ns       Hold, ns        clk skew, ns  Clock slew, ns  Depth Reset noise
======== ================================ =============== =============== ============= =============== ===== ===============
r31/p17  commit 5da8241 (rec32, p8s7)     +0.316/+0.209   +0.160/+0.151   0.265/0.378   0.220/0.258     15/19 -
r32/p18  relays through buffers, second   +0.321/+0.311   +0.143/+0.160   0.252/0.321   0.271/0.240     9/9   0.313/0.209
         driver at the middle of its
         loads (q32)
r33/p19  clones end at a macro (q33)      +0.216/+0.333   +0.161/+0.156   0.295/0.615   0.227/0.220     9/9   0.242/0.204
r34/p20  second driver beside the first   +0.229/+0.336   +0.160/+0.018   0.288/0.389   0.224/0.220     9/9   0.250/0.170
         (q34)
r35/p21  short runs joined, commit        +0.253/+0.317   +0.164/+0.160   0.231/0.307   0.207/0.240     9/9   0.222/0.226
         f7f694b (q35)
======== ================================ =============== =============== ============= =============== ===== ===============

The limits are 0.35 ns of skew, 0.250 ns of slew, 10 cells and 0.3 of the supply. The
hold of p20, +0.018 ns, is on ``spi_mosi`` into the SPI target's shift register in scan
capture at fast: its clk tree came 0.2 to 0.3 ns later than p18's, and the four fixed
delay gates on ``spi_mosi`` (``flow/post_cts.tcl``) left that much less margin against
clk through the test mux. ``doc/limitations.rst`` lists this hand sizing.

``spi_mosi`` keeps +1.61 to +1.75 ns of setup from the falling SCK edge on these layouts,
and the recovery of the SPI frame reset from ``spi_cs_n`` +3.52 to +3.58 ns.
