r10: warnings and violations by class
=====================================

Layout r10 (commit 2000514) is the layout of sign-off runs full10 (recording run) and
full11 (``make signoff`` from a clean checkout), both OPEN with the two listed rows. This
record goes through every class of violation and every warning code that r10 left, in the
flow's stage logs and reports, in the synthesis log and in full11's report, and compares
the flow's own final figures with sign-off's. Every figure is at the 10 pF board load of
r10's constraints. The load is 9 pF since commit 7ea9509, which no layout has been built
with yet.

No layout was run. The timing figures of the flow that this record adds come from timing
sessions on r10's routed database with four sets of parasitics, in the flow's constraints
of commit 45f3f28 and with the slow and fast corners loaded together, as the flow loads
them. Their scripts were scratch and are not kept.

Flow and sign-off
-----------------

The flow's final figures for r10 are those of the runs table (setup +0.12 ns, hold
+0.09 ns). Its figures log gives the worst of both corners, so the split by corner below
comes from the timing session with the flow's own parasitics, which gives +0.117 and
+0.089 ns exactly. Sign-off is run full11. The flow times the functional constraints
only, with ``scan_en`` free, at the slow and fast corners.

=========================== ============ ============ ========== ===================
Figure                      Flow         Sign-off     Difference Over 0.17 ns
=========================== ============ ============ ========== ===================
Setup, func and bist, slow  +0.117       +0.198       0.081      no (but see below)
Hold, func and bist, slow   +0.219       +0.222       0.003      no
Setup, func and bist, fast  +4.060       +3.684       0.376      yes
Hold, func and bist, fast   +0.089       +0.072       0.017      no
Setup and hold, typical     not timed    +3.395       \-         not compared
                                         +0.133
Setup, shift and capture    not timed    +1.103       \-         not compared
Hold, shift and capture     not timed    +0.222 slow  \-         not compared
                                         +0.072 fast
TNS                         0            0            0          no
Slew violations             59           0            \-         \-
Capacitance violations      31           1 (MISO)     \-         \-
Fanout violations           0            0            0          no
=========================== ============ ============ ========== ===================

The flow's worst setup path is not sign-off's. It is the 8.68 ns bound from ``rst_n`` to
the SPI reset mux, which ends at the mux input that case analysis leaves unselected. The
same path has 3.111 ns of slack in full11, so on this path the two differ by 2.99 ns. The
afe_en output, which is bounded to two core periods from the clock pin, differs by 1.93 ns:

.. code-block:: text

   flow, slow                                     Cap     Slew    Delay    Time
      v rst_n (in)                                1.853   2.349   1.816    1.816
      v u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)   0.034   0.223   2.334    4.150
      v u_core.u_spi_target.u_reset_mux/A1                                 8.563
                                                                  slack    0.117
   full11, slow
      v rst_n (in)                                0.233   0.308   0.246    0.246
      v u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)   0.037   0.232   0.841    1.087
      v u_core.u_spi_target.u_reset_mux/A1                                 5.569
                                                                  slack    3.111
   output afe_en, func, slow: flow 5.665 ns, full11 7.598 ns

Both differences come from the 34 nets between each signal pad and its bond pad. They are
special nets in ``6_final.def``, with pins and the top-level terminal but no wire. The
router's final extraction counts them (41,806 nets) and puts about 1.6 pF on each, 55.1 pF
in all, most of it on the pad pin's node (1.519 of the 1.620 pF of ``clk``). Sign-off's
extraction leaves them out (41,772 nets) and sees only the pins' Liberty capacitance, 0.22
pF for ``sg13g2_IOPadIn``. With the board driver's buf_4 behind it, every input port then
reaches its pad with a 2.35 to 2.90 ns edge instead of 0.31 to 0.40 ns. The clock pads are
1.85 ns slower at slow, which cancels between registers but not on port paths, and the
output pads drive 11.62 pF instead of 10.

The fast setup difference is the clock pad too. The worst fast path ends at the lockup
latch ``scan_lockup_0_2``, which captures on the falling edge. With 1.86 pF at the pad's
input the falling edge passes the pad 0.58 ns later than the rising one, against 0.20 ns
without, so the latch closes later and the flow shows 0.44 ns more slack.

The four sets of parasitics separate the causes:

======================================== ======== ======== ======== ========
Parasitics, flow constraints             Setup,   Hold,    Setup,   Hold,
                                         slow     slow     fast     fast
======================================== ======== ======== ======== ========
Flow's ``6_final.spef``, as in the flow  +0.117   +0.219   +4.060   +0.089
Same, 34 pad nets left out               +0.288   +0.219   +3.619   +0.089
Same, scaled by 1.12 at slow, 0.88 fast  +0.105   +0.237   +3.657   +0.064
full11's parasitics, one per corner      +0.196   +0.223   +3.664   +0.072
full11 sign-off                          +0.198   +0.222   +3.684   +0.072
======================================== ======== ======== ======== ========

With full11's parasitics and the flow's constraints every figure lies within 0.02 ns of
sign-off, so the constraint differences (``scan_en`` free, the zero input delay of
``zc_in`` and ``bist_en``, both corners in one session) are worth no more than that here.
The derates (0.95 and 1.05), the uncertainties and the propagated clocks are the same in
both, and the capture mode's output delays are no longer in the flow's final SDC, which was
read line by line. The rest is the extraction itself. On the 41,772 shared nets the router
reads 400.7 pF where sign-off reads 382.1 pF at nominal (a median of 1.05 times per net),
and sign-off scales its capacitance by 1.12 at slow and 0.88 at fast, which its corners
item notes. The flow's wires are therefore about 6% light at slow and 19% heavy at fast.
That is 0.09 ns of setup at slow and 0.017 ns of hold at fast, under 0.17 ns. Scaling the
flow's own extraction by sign-off's factors does not help, because the two extractors
already differ.

Classes
-------

Counts are of r10's logs, reports and of full11. A code seen in several stages is counted
in each.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Class
     - Count
     - Cause
     - Verdict
   * - Setup, every mode and corner
     - 0 failing
     - Worst +0.198 ns (func and bist, slow, ``det_energy.energy_up[0]`` into
       ``comb.metric[21]``), +1.103 ns in shift and capture.
     - Met. The flow's +0.117 ns is the pad-net error above.
   * - Hold, every mode and corner
     - 0 failing
     - Worst +0.072 ns at fast (lane 5 macro enable), +0.222 ns at slow.
     - Met, thin at fast. Fix 3.
   * - Slew, flow
     - 59
     - 11 board-side pad pins (output pads 4.55 to 4.67 ns against 1.2 ns, clock pads'
       outside pins 3.87 ns against 0.25 ns), 48 input ports, input pad pins and bond-pad
       clock pins slowed by the pad nets. With the pad nets left out 17 remain, all on
       the board side.
     - Harmless. Sign-off does not judge the 13 board-side pad pins and passes slew with
       0 pins over. Fix 1 removes the 48.
   * - Capacitance, flow
     - 31
     - 8 output pads at 11.62 and 11.87 pF against 2.10 and 2.22 pF, 23 input ports at
       1.86 pF against the 1.20 pF of the board driver's buf_4.
     - Harmless, the same two causes. Fix 1 removes the 23.
   * - Capacitance, sign-off
     - 1 pin in 12 mode and corner pairs
     - ``u_pad_spi_miso.u_cell/pad`` drives 10.25 pF, over the 10 pF end of the
       three-state pad's tables.
     - Real at 10 pF, cleared by the 9 pF load of commit 7ea9509 (run tim18 on r10: 9.25 pF,
       37 of 37 items). Confirm on the next layout.
   * - Fanout
     - 0
     - Worst ``clkbuf_leaf_10__009_/X`` at 8 of 8.
     - Met.
   * - Antenna, router and sign-off
     - 0
     - The router's repair left 0 net and 0 pin violations (5 diodes at global route, 58
       jumpers and 4 diodes in detailed routing). Sign-off finds 0 nets.
     - Met. The 11 pad inputs that both skip (pins without antenna data, below) are clean too.
   * - DRC
     - 0
     - The router ended at 0. Sign-off counts 0 markers and leaves out 630 inside the kit's
       pad cells where a bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2).
     - Met. The 630 are the kit's own cells.
   * - LVS
     - 0
     - 122,313 instances, 41,810 nets and 38 ports compared, 0 opens, 0 shorts.
     - Met.
   * - Routing layer, sign-off
     - 34 nets
     - The check counts the bond pads' TopMetal2 pins as signal wiring.
     - A fault of the check, already listed with its stand-in.
   * - Tree skew estimates
     - 6
     - Tree skew 684.8 ps estimated, 1,099 ps by the timer with derates (clk), the
       configuration clock gate 1,498 ps ahead of its last register, 37 levels and up to
       19 cells between two registers' clock paths. Sign-off reads 0.97 ns of skew.
     - Real cost, no failure. It is the largest term in both margins, no limit bounds it,
       and the slack includes it. No tree change is proposed here.
   * - Tree slew estimate
     - 1
     - Four tree nets may pass the slew limit by the estimate.
     - Harmless. The branch sizing after the tree (7 drivers) cleared it, and the routed
       worst clock-path slew is 0.210 ns against 0.25 ns.
   * - Clock net ending at a pad
     - 3
     - The nets of clk, adc_clk and spi_sck lead to a pad and get no tree.
     - Harmless. Each tree starts at its pad's core-side pin.
   * - Reset-net noise estimate
     - 3
     - The repair's estimate of neighbour switching on nets into reset pins. After
       placement ``u_spi_target._087_`` (1.00 of the supply), after the tree and after
       global routing ``_024_`` (0.68 and 0.69). ``_024_`` is the ``rst_n`` pad's
       core-side net, 361 um from the pad to its first buffer.
     - To fix. A glitch there asserts the reset in every domain, and sign-off has no
       noise check. ``_087_`` did not come back after the tree. Fix 2.
   * - Pins without antenna data
     - 4 (2 stages)
     - 45 inputs without ANTENNAGATEAREA: the 34 bond pads and the 11 core-side inputs of
       the output pads (``c2p`` of nine ``sg13g2_IOPadOut16mA`` and ``c2p``, ``c2p_en``
       of ``sg13g2_IOPadTriOut16mA``). Their nets carry 184 to 1,693 um of wire (eight
       over 780 um), and neither the router nor sign-off checks them.
     - Harmless on r10. The kit's antenna deck with every diode credit removed, run on
       r10's GDS with the pad cells' own layout, marks nothing (0 items in Ant.a to
       Ant.i, 31 minutes). The bond pads are no gates.
   * - Clock and port delays redefined
     - 2, 6
     - The tree stage reads the capture constraints and then the functional ones again,
       which redefines clk and replaces the port delays.
     - Harmless. Intended, and the final SDC holds the functional delays alone.
   * - Tree buffer distance
     - 1
     - The tree's wires are buffered at 250 um, below the 1,472 um that the tool suggests.
     - Harmless. Chosen for the clock-path slew.
   * - Spacing not counted by the router
     - 1
     - One TopMetal1 spacing among cells, pad supplies, fill or blockages, not counted.
     - Harmless. Sign-off's DRC counts 0 outside the kit's pad cells.
   * - Upper layers off the tracks
     - 1
     - Upper layers are routed off the tracks at their least legal pitch (the global
       router's Metal4 capacity rose from 686,450 to 792,926), and 23.8% of the wire lies
       off the tracks.
     - Harmless. Detailed routing ended at 0 violations.
   * - Repair with ideal clocks and no wires
     - 1, 1
     - The floorplan stage repairs setup with ideal clocks and no wires (5,202 endpoints,
       the reset fanout at -60.7 ns).
     - Harmless. The later stages close it (recovery +1.383 ns at sign-off).
   * - Core edge moved to the rows
     - 1
     - The floorplan puts the core's lower edge on the 0.42 um track grid (365.40 um), and
       the rows move it to 366.66 um, the next multiple of 3.78 um.
     - Harmless, the core is 1.26 um shorter. Fix 6.
   * - Supply pad terminals
     - 4
     - The pad placer creates the terminals of IOVDD, IOVSS, VDD and VSS.
     - Harmless.
   * - LEF without END LIBRARY, pin without direction
     - 2, 1
     - The kit's I/O and bond-pad LEFs end without END LIBRARY, and the bond pad's pin has
       no direction and is taken for an input.
     - Harmless. Every cell is read. The input direction makes the bond pads false
       endpoints, which the constraints already exclude.
   * - Options ignored
     - 2
     - Options of the stock scripts that the router accepts and ignores.
     - Harmless.
   * - SDC update skipped
     - 1
     - The stock global-route step skips its SDC update with more than one clock.
     - Harmless.
   * - Fill skipped on lower layers
     - 16
     - The router's fill skips every layer but Metal5, TopMetal1 and TopMetal2.
     - Harmless. Metal1 to Metal4 are filled in the GDS.
   * - Supply pins of signal type
     - 1
     - VDD, VSS, IOVDD and IOVSS carry pins of signal type, written as constants.
     - Harmless. LVS passes with 38 ports.
   * - Clock period guessed
     - 15 (3 in each of 5 reports)
     - The least clock period is a guess where lockup latches are on a path.
     - Harmless. Only report_clock_min_period uses it.
   * - Other flow warnings
     - 2, 1, 9
     - Floorplan: 1 input and 3 outputs without port delays, which matches ``rst_n`` and
       the three level outputs that set_max_delay bounds instead. Final report: the
       I/O library has no ``sg13g2_IOPadAnalog``, which r10 does not use. GDS merge: 8
       empty SRAM subcells allowed, and the DEF's BLOCKAGE purpose not mapped.
     - Harmless.
   * - Synthesis: test_mode at clock muxes and reset bypasses
     - 14
     - ``test_mode`` reaches both the clock or data mux and the reset bypass of registers
       in ``sync_2ff``, ``adc_if`` and ``spi_target``.
     - Harmless. The tester sets ``test_mode`` before any clock runs and holds it, as the
       crossing waiver says.
   * - Synthesis: index past a vector's end
     - 1
     - ``det_energy.sv`` line 212 reads ``lane_result`` at ``lane_1 * 22``, which a
       3-bit index could take past bit 131.
     - Harmless. ``lane`` counts 0 to 5 from reset and wraps at 5, so 6 and 7 never occur.
   * - Synthesis: instantiated dont_use cells
     - 8
     - The pads and the configuration clock gate are kit cells marked dont_use, which the
       RTL instantiates.
     - Harmless.
   * - Synthesis: fanout over the limit
     - 1
     - ``gen_lane[5].u_lane._port27_`` has 10 pins over the limit of 8.
     - Harmless. The layout's repair left 0 fanout violations.
   * - Synthesis: unmatched dont_use names, early dont_touch
     - 2, 1
     - The dont_use list names ``sg13g2_Corner`` and ``sg13g2_Filler*``, which the
       libraries do not hold. The dont_touch filter on instantiated muxes and clock gates
       runs before mapping.
     - Harmless. The instantiated cells are cells from the start. Fix 6.

Proposed changes
----------------

Nothing here was applied or tried. The changes refer to the scripts of commit 45f3f28,
from which full11 rebuilt r10 byte for byte, and the clock-tree settings are left alone,
since they are changing now. In order of value:

1. Leave the 34 pad-to-bond-pad nets out of the flow's own timing. In
   ``flow/report_stage.tcl``, after the design is loaded, extract with
   ``extract_parasitics -ext_model_file $::env(RCX_RULES)`` and write a SPEF of the other
   nets (``write_spef -nets`` with every signal net that has no bond-pad pin), then read
   it in place of ``6_final.spef``. The timing sessions show what you gain: the flow's
   slow setup then reads +0.288 ns on a register path instead of +0.117 ns on the pad,
   fast setup +3.619 ns against sign-off's +3.684 ns instead of +4.060 ns, the ``rst_n``
   bound within 0.07 ns and the afe_en output within 0.23 ns of sign-off instead of
   2.99 and 1.93 ns apart, and 25 electrical lines instead of 90, all of them on the
   board side. The stock final report (``6_finish.rpt``) keeps the pad nets, and
   sign-off remains the reference.
2. Buffer ``rst_n`` at its pad as ``test_mode`` is buffered. In ``flow/post_cts.tcl``,
   beside the ``test_mode_buffer`` lines, add ``insert_buffer -net`` on the net of
   ``u_pad_rst_n.u_cell/p2c`` with ``-buffer_cell sg13g2_buf_8 -buffer_name
   rst_n_buffer -net_name rst_n_buffered``, ahead of the ``detailed_placement``. The
   victim net then shrinks from 361 um driven by the pad's own output to a few microns.
   The path has 3.1 ns of sign-off slack for the buffer's delay.
3. Raise ``HOLD_SLACK_MARGIN`` in ``flow/config.mk`` from 0.1 to 0.13. Hold was repaired
   to +0.101 ns on the global-route estimate, reads +0.089 ns in the flow's extraction
   and +0.072 ns at sign-off, whose fast corner has 336 pF of wire where the flow's
   extraction has 401 pF on the same nets. The margin would add hold buffers to the 1,283 of r10, so judge it together
   with the new clock tree, which moves hold anyway.
4. Leave the MISO load as it is. The 9 pF constraint already clears it on r10 (tim18),
   and the next layout's sign-off should confirm it.
5. Set ``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty in ``flow/config.mk``. The
   stock final report's static drop (0.31% and 0.33%) is taken at 1.20 V in the slow
   corner and fed from every strap, so it says nothing. ``flow/ir_drop.tcl`` and
   sign-off (0.23%) measure the drop that counts.
6. Tidy the notices, with no effect on the layout: in ``flow/floorplan.tcl`` round the
   core's lower edge up to a whole row (3.78 um) instead of a track, and in the synthesis
   script drop ``sg13g2_Corner`` and ``sg13g2_Filler*`` from the dont_use list.

What was read
-------------

Every stage log of r10 (``1_synth`` to ``6_report`` and the figures log), its reports
(the stage reports, the route and antenna reports and the pad-strap list), the synthesis
log, the flow's final SDC and SPEF, the items and figures of full10's and full11's
sign-off reports, full11's timing reports of func at slow and its parasitics, and the
electrical items of run tim18. The stricter antenna deck was run on r10's GDS for this
record. The DRC marker databases, the LVS netlists and the tool
logs of the other checks were not opened, since their items pass. The logs of floorplan
to global placement were written again 20 minutes after routing by a second run of those
stages, and their warnings are counted as they stand. The route DRC report
``5_route_drc.rpt-10.rpt`` is older than r10's routing and was not counted. The flow's
folder of r10 was built again by a later flow run while this record was written, so its
logs now hold that run. Every figure here was read before, and r10's layout stays in the
layout folders of full10 and full11.
