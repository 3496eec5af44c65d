r13: a designed reset network and spare cells
=============================================

Release 1.0 (layout r12) left three items that a production hand-off would not take: a
test-mode reset path that repair had built from about 50 buffers, the reset pad's wire
with a router noise figure of 0.99 of the supply, and no spare cells. Layout r13 fixes
them at their cause. It is a new layout from the flow, not an ECO on r12's database.

Cause
-----

The reset path of r12 was read at slow in shift with sign-off's parasitics of run tim29
(``report_checks -from rst_n``, worst pin):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core.u_adc_if.sample_word[1]$_DFFE_PN0P_ (recovery check against clk)
     0.452 ^ u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)
     0.599 ^ u_pad_rst_n_buffer10492/X (sg13g2_buf_8)        300 um from the pad's pin
     ...     load_slew8287 ... load_slew8249                   7 buffers
     1.906 ^ u_core.u_rst_sync_clk.u_mux/X (sg13g2_mux2_2)
     ...     rebuffer5045 ... rebuffer5053                     34 buffers
     8.139 ^ u_core.u_rst_sync_adc.u_mux/X (sg13g2_mux2_1)
     ...     load_slew8626 ... load_slew8582                   13 buffers
    10.242 ^ u_core.u_adc_if.sample_word[1]$_DFFE_PN0P_/RESET_B

The path passes 57 cells after the pad: 20 ``rebuffer`` cells, 32 ``load_slew`` and 2
``fanout`` buffers, the pad buffer and the two reset muxes. The ``rebuffer`` cells are
already in the global placement's database (``3_3_place_gp``): of the 860 nets there that
drive reset pins, all but two are driven by them, 833 of them by ``buf_1``. Timing-driven global
placement rebuffers the 5,000-pin reset net of the clk domain, and the resizer of the next
stage (``3_4``) splits the long chain wires again for slew and capacitance, which adds the
``load_slew`` and ``fanout`` buffers.

The constraint that lets this happen is the one that the flow times: the functional
constraints hold ``test_mode`` at 0, which cuts the arc from ``rst_n`` through the mux's
test input, so the net is timed only as the recovery path from its synchronizer at
8.68 ns. Placement therefore strings the reset pins on chains of its smallest buffer in
order of slack, for as long as that recovery is met, and the ADC domain's reset mux, whose
input is bounded only by the clk to adc_clk crossing, lands near the end of one. Nothing
timed the bypass until sign-off's shift and capture modes, and the chains also left the
functional recovery with only +0.262 ns (tim29), against +5.780 ns on r13's tree (tim34).

The lowest lane macro sat on the south core edge from x = 495 to 1,279 um, in front of the
clk, ``rst_n`` and ``test_mode`` pads. The pad buffers of r12 (``flow/post_cts.tcl``) went
to the nearest free place beside the macro's east end, 300 um from the ``rst_n`` pad's
pin at x = 982 um, and that wire was driven by the pad's own weak core-side output.

Method
------

The cause of the pad wire is the floorplan, so r13 is a new layout: the macros stand
15 um (four rows) above the south core edge, and every south pad's buffer stands at its
pad. That moves every macro and every cell, so an ECO on r12's routed database, with a
``[frozen]`` placement, could not carry it, and the reset tree also replaces about 900
placement buffers across the whole core. ``signoff/plcrx.toml`` has no ``[frozen]``
section, and release 1.0's layout is still rebuilt from its own commit.

Reset network
-------------

``flow/reset_tree.tcl`` runs before repair on the global placement
(``PRE_RESIZE_TCL``):

- It puts a 16x buffer at the ``rst_n`` pad's core-side pin (48 um of wire) and at the
  ``spi_cs_n`` pad's, since that select holds the SPI target in reset.
- It takes the placement's buffers off every net that carries a reset and finds the
  reset pins and the cells that pass a reset on (the synchronizers, the reset muxes and the
  SPI select gate) by query.
- Behind each reset mux it puts a 16x root buffer and a tree of at most eight loads a
  driver: 4x at the leaves, 8x above them, 16x higher up. Loads are grouped within the
  areas that the macros and the blocked gaps between back-to-back lanes leave free, so that
  no branch runs round a macro.
- The ADC domain's synchronizer hangs at the top of the clk domain's tree.
- The synchronizers' scan loads and the select gate's MISO enable go behind buffers of
  their own, so that no repair stands between a synchronizer and its mux.
- The tree is kept from repair, and the nets above the leaves get double spacing.

Two trials led to the final tree. The first (run tim32) left the SPI frame registers a
removal margin of only 0.09 ns against ``spi_sck`` at the fast corner, because the strong
tree releases them sooner than r12's repair chains did, and it missed sign-off's clock-pin
slew of 0.150 ns at the typical corner on seven registers (0.151 ns). A delay gate between
the select gate and the SPI reset mux restores the removal margin (+0.350 ns, tim34), and
leaf clock drivers over 0.18 ns estimated are now sized up one step (``CLOCK_LEAF_SLEW``).
In the second (tim33), a leaf ran 930 um along the gap between lanes 1 and 2, from the
west strip to the east of the column, and carried the worst noise estimate (0.289), so
the blocked gaps now count as macros when loads are grouped.

``make check-reset`` (own check, among those of ``make signoff``) reports three figures on
the routed layout and fails when one is over its limit. On r13 (run rcA1 of the check as it
stands since release 1.2, on the layout of the recording run full17):

.. code-block:: text

   Depth: 9 cells after the pad on the deepest path to a reset pin, limit 10: PASS
     through u_pad_rst_n_driver u_core.u_rst_sync_clk.u_sync.q$_DFF_PN0_ u_core.u_rst_sync_clk.u_mux
     reset_buf_root_0 reset_buf_0_4_0 reset_buf_0_3_1 ...
   Arrival from the port at slow_1p08V_125C, limit 8.68 ns
     func        2.571     75  u_core.u_spi_target.shift_out[30]$_DFF_PN0_/RESET_B
     shift       2.830   5298  u_core.u_fe_blank.out_blank$_DFFE_PN0P_/RESET_B
   Noise, own estimate on every reset net after the pad, limit 0.3 of the supply
     slow_1p08V_125C    2.526  0.217   0.0161  0.0493    1763  0.029 func     reset_net_0_0_637
     typ_1p20V_25C      2.255  0.199   0.0144  0.0503    1312  0.019 func     reset_net_0_0_637
     fast_1p32V_m40C    1.985  0.179   0.0126  0.0517    1034  0.013 func     reset_net_0_0_637
   reset network: PASS

The timer does not follow the synchronizers' clear-to-output arcs, so in func and bist the
arrival covers only the 75 reset pins ahead of the synchronizers. The synchronized resets
are timed by sign-off as recovery and removal against their clocks.

Noise figures
-------------

The noise limit binds on the project's own estimate from the extracted layout: the share of
each reset net's capacitance that couples to other nets, slowed by the driver's holding
resistance against the fastest edge among the coupled nets, at every corner, with every
neighbour taken to switch at once. Since release 1.2 the check traces all four modes at all
three corners and takes each neighbour's fastest edge over every mode, where it took the
func mode's alone. A net has an edge in a mode where the timer's logic simulation leaves its
driver free; the timer gives slews to nets that case analysis holds, so the slew does not
tell. Of the 4,390 nets coupled to reset nets on r13, one has its fastest edge outside func,
and 476 have no edge in any mode; the report names each of these, as 455 nets held by
``scan_en`` and one by ``test_mode`` in every mode, 17 spare tie nets and 3 other tie nets,
and the check fails on any other. The worst estimate stays 0.217 at slow. Taken to switch at
the slew that the timer still gives them, the nets held by ``scan_en`` and ``test_mode``
leave it at 0.217 as well. ``make check-reset-noise-case`` shows the estimate failing on a
copy of the slow parasitics with ``reset_net_0_0_637``'s coupling scaled by four
(``tests/cases/reset_coupled_net.awk``: 0.52).

The router's own noise figure is printed for every stage, for information, and does not bind:

================== ============================= ==================================
Stage              r12                           r13
================== ============================= ==================================
Resize (3_4)       0.72, 1 net flagged           0.77 on the ``rst_n`` pad's driven
                                                 net, 4 flagged
Clock tree (4_1)   0.69, 1 net                   0.77, 4 nets
Global route       none printed                  0.69, 2 nets
Detailed route     0.99 on the pad wire, 4 nets  0.73 on the ``rst_n`` port's own
                                                 net between bond pad and pad cell,
                                                 3 nets
================== ============================= ==================================

The router prints only the worst net of a stage, and no figure under 0.62 was seen while
a reset net's driver, load and length were varied on copies of r12's databases, so a stage
without the warning does not show its reset nets under 0.3. The probes on r13's clock-tree
database are kept as ``make noise-probes``, outside ``make signoff``, with their figures of
run probes1 in ``tools/README.rst``: the pad's driven net reads 0.80, 0.78 and 0.77 with
buf_1, buf_4 and buf_16 drivers, 0.77 with four and six times the spacing, and 0.73 with
twice the width and spacing. These reproduce the scratch probes of a first trial of r13 in
direction but 0.02 to 0.05 lower, and the trial's 0.69 for a buf_16 driving one reset pin
170 um away does not reproduce: on r13 such a net is not flagged beside the pad's net. The
figure hardly follows the driver or the spacing, and nothing under 0.62 is printed, so it
is no estimate of the glitch on a held net, which depends on the holding driver and the
neighbours' edges. Sign-off has no noise check.

Spare cells
-----------

``flow/spare_cells.tcl`` (``POST_RESIZE_TCL``) places 54 groups of eight spares, 432
cells, with 162 tie-low cells: 50 groups on a 150 um grid, 20 um clear of macros and
blockages, and one group at the middle of each of the detector, the combiner, the front
end and the SPI logic. 24 of the grid's groups start in the three lane channels (12, 6 and
6 from the lowest). Every input is tied low through the group's tie cells, outputs are
open, and every cell is kept from repair and named ``spare_*``. The checks take them as
follows, with no entry in the sign-off configuration:

================ ============================================================
Check            How it takes the spares
================ ============================================================
equiv, rtl       unread registers and gates with constant inputs; both pass
make equiv       runs on the global placement, before the spares exist
lvs              cells of the layout like any other, open outputs; passes
structure        passes, no entry
power            included; their inputs never switch
Scan shift       ``scan_chains.py`` leaves ``spare_*`` flops out of the count and
                 fails if one lies on a chain (``make scan-spare-case``)
Floorplan check  counts the spares by kind and fails on a spare input that is not
                 tied low by a spare tie cell, or an output that drives a net
================ ============================================================

Before and after
----------------

Figures at slow in func unless given; r12 from full15, r13 from tim34 and its own checks:

================================ ====================== ======================
Figure                           r12                    r13
================================ ====================== ======================
Reset depth after the pad        58 cells               9 cells
Reset arrival, shift and capture 10.256 ns              2.830 ns
Router noise figure, route stage 0.99                   0.73
Own noise estimate, worst        0.307                  0.217
Cells, spare cells               41,835, none           41,485, 432 (+162 ties)
Cell area                        666,453 um2            673,578 um2
Core utilization                 54.0%                  54.3%
Setup                            +0.195 ns              +0.361 ns
Hold, fast                       +0.162 ns              +0.162 ns
clk skew, insertion              0.331, 1.918-2.248 ns  0.337, 1.988-2.325 ns
adc_clk, spi_sck skew            0.086, 0.041 ns        0.038, 0.035 ns
Clock-path slew                  0.209 ns               0.213 ns
================================ ====================== ======================

Sign-off of r13
---------------

The recording run full17 on r13 ends in SIGNOFF OPEN, 28 checks passed, with only the
routing-layer tool row open, and writes r13's figures into ``signoff.csv``:

.. code-block:: text

   PASS  drc          ran 863 KLayout rules, density
   PASS  lvs          27 of 27 items passed
   PASS  ir           drop/VDD 0.22192 % (at most 1.6), 2.66 mV; drop/VSS 0.19917 %, 2.39 mV
   PASS  power        total 50.44 mW on the run test=virus, mode func, corner typ_1p20V_25C
   figures: setup_slack_ns=0.36083 hold_slack_ns=0.16187 placed_cells=41485 utilisation_pct=54.3
   SIGNOFF OPEN plcrx (not signed off): 28 passed; open: routing

The release run full18, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 2ce49ba, rebuilt the same layout byte for byte and ends in SIGNOFF FAIL on that
row alone (``full18.rst``); its own checks all pass but the reset check.

Of full17's own checks, two failed. The reset check failed on the router's figure, which
bound it until release 1.2.
The hand-off read-back failed on the 432 spare outputs, which the timer lists as drivers
without parasitics; it now accepts exactly the pins that the netlist leaves open, passed
on full17's views after the change, and still fails on a copy of the netlist with one
spare output tied to a net. Every other own check passed, the scan test with all 5,298
scan flops reset in test mode and the 54 spare flops left out of the chains.

Not run
-------

No ECO on r12's database was tried, since the floorplan moves. The router's figure below
0.62 cannot be read, and the noise of the wires outside the chip is not judged. The estimate
does not ask when the neighbours switch against the release of the reset, nor how short a
glitch a reset pin ignores, and the edges of ``scan_en`` between shift and capture are timed
in no mode. The test
of ``rst_n`` in test mode on the final netlist (``make scan-shift``) runs without delays.
