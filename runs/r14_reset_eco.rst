r14: a metal-only reset ECO on r13
===================================

The reset-during-write test with the layout's delays fails on layout r13 at both corners
on every kind of macro port (``reset_write.rst``): the clears of a port's address and of its
enables reach the macro within 0.2 ns of each other, in either order, so a fall of
``rst_n`` can change an address pin inside its hold time at an edge that still writes. The
RTL now leaves the address, data and mask registers of the nine macro ports out of the
reset (``doc/plan.rst``, RTL freeze; ``doc/design_review.rst``, row V1). Synthesis of the
changed RTL keeps all 5,298 registers under their names, 356 of them without a reset, and
changes nothing else that a layout would need, so layout r14 takes the change as a
metal-only ECO on r13's routed database: the 356 flops keep their cells and places, and
their reset pins move from the reset tree to constant-high nets.

Start
-----

``make`` rebuilds r13 from commit ecc59cf, the commit of release 1.2, in a folder of its
own (``build/flow/eco_start``): ``git archive`` of that commit, then its own ``make gds``,
which reruns its synthesis and layout. The rebuilt ``6_final.def`` and ``6_final.v`` must
then match ``flow/eco_start.sha256``, the checksums of release 1.2's sign-off run full20,
or the stage stops; ``make eco-start-case`` shows it stopping on a DEF with one spare cell
moved by one site. In the working tree the rebuild took 7 minutes and matched. The start's
stages up to the clock tree are copied into this layout's folder unchanged, with their
logs, so that the checks that read the placed layout read r13's placement, which the ECO
keeps.

Plan
----

``scripts/eco_reset_plan.py`` compares the registers of the new synthesis with those of
the start. Every register of either must be in the other under the same name (a layout
copy of a register counts with its original), a register that the RTL resets must not have
a tied reset pin, and a register that the RTL no longer resets and whose reset pin is on
the reset tree is moved; ``make eco-plan-case`` shows the plan refusing a synthesis with one
register renamed. 356 registers move, in nine units:

============================ =========
Unit                         Registers
============================ =========
``u_core.gen_lane[0..5]``    39 each: ``addr_q`` 6, ``din_q`` 32, ``wr_sample_q`` 1
``u_core.u_det_energy``      40: ``addr_q`` 8, ``din_q`` 32
``u_core.u_det_sync``        41: ``addr_q`` 9, ``din_q`` 32
``u_core.u_comb``            41: ``addr_q`` 9, ``din_q`` 32
============================ =========

The registers of each unit are split by place into groups of at most six, halving the
longer side of their box, and each group takes the nearest constant-high source with room
for it, measured from the group's middle: an output of a spare inverter, NAND or NOR of
r13, whose inputs are already tied low, or an existing tie-high net. No net takes more than
eight loads, Liberty's fanout limit. The plan gives 72 nets: 21 new nets on spare outputs
and 51 tie-high nets of r13 that gain loads. These are the tie cells of the macros' tied
pins (``A_DLY``, ``A_BIST_BM``), which stand beside the macro pins, as the port registers
do. The median group lies 43 um from its source and the farthest register 465 um
(Manhattan, from cell origins); three groups reach beyond 150 um.

Spare outputs used, by group (the other four kinds of each group, buffer, AND-OR, mux and
flop, were not used):

======= ======================= ====
Group   Used                    Left
======= ======================= ====
1       inv_2, inv_4, nor2      1
2       inv_2, nand2            2
7       nand2                   3
15      inv_2, inv_4            2
16      inv_2                   3
17      inv_2, inv_4, nand2     1
26      nand2                   3
30      inv_2, nor2             2
31      inv_2, inv_4, nor2      1
32      inv_2, inv_4            2
51      nor2                    3
======= ======================= ====

Of the 216 spare outputs held high (54 groups of four), 21 are used and 195 are left; of the
432 spare cells, 411 are left as they were. The structure check asks for no ``[[allow]]``
entry for the used spares.

Route
-----

``flow/eco_reset.tcl`` opens an incremental global route, reconnects each reset pin by the
plan (lifting and restoring ``dont_touch`` on the spare cells and their nets for the
change) and takes the wires off every net whose pins changed, 72 constant-high nets and 119
reset tree nets. Six of the reset tree nets lose all their loads; the script removes them
and leaves their buffers' outputs open, as the spare cells' are (``reset_buf_0_0_135``,
``_380``, ``_430``, ``_431``, ``_432`` and ``_646``), and closes the incremental route with
the other 185 nets. The global router rerouted
185 nets with an overflow of 6 and then those nets with their neighbours, leaving 4 gcell
edges over the adjusted capacity with free tracks on every one. The detailed router,
called with ``-bridge_antennas`` so that it cures an antenna with metal alone and adds no
cell, went from 34 violations to 0 in five iterations and put one metal jumper on one net.
``check_antennas`` then finds 0 violations and ``check_wiring`` 0 faults, and the script
stops if the cell count changed. The router's own count of violations among cells and supplies,
one TopMetal1 spacing at a pad that it does not count, is the same as in r13's route. The
ECO stage took 6 s in the working tree, and the finishing stages, fill and GDS after it
4.5 minutes.

The ``[frozen]`` section of ``signoff/plcrx.toml`` compares the final layout with r13's
rebuilt DEF. The figures below up to run full21 are of the first version of the ECO, which
left the six emptied nets in place with their drivers; the hand-off read-back of full21
failed on those drivers, which had no parasitics, and the nets have gone since. In run eco1 (``signoff run --only frozen,structure,equiv,slack,electrical,clocks``
in the working tree) it passed all 11 items: base layers, placement, clock tree, pins, pin
order, outline and ports unchanged, and no change on TopVia1, TopMetal1, TopVia2 and
TopMetal2; cells added, removed, resized and moved 0, nets rerouted 260. In the DEF, 259
nets differ from r13's (21 of them new): the 191 that the ECO touched, and 68 that the
router moved to make way, 65 signal nets, 2 reset tree nets and one clock net
(``clknet_8_119__f``).

Timing
------

In run eco1 setup is +0.235 ns at slow in func and bist, against +0.361 ns on r13, and
hold +0.162 ns at fast, as on r13; shift and capture setup is +7.53 ns. The worst path is
new:

.. code-block:: text

   u_core.u_det_energy.energy_up[6]$_DFFE_PN0P_/Q to u_core.u_comb.metric[27]$_DFFE_PN0P_/D
                      r13 (full20)           r14 (eco1)
   remap9125/Y        63.9 fF, 0.764 ns      72.3 fF, 0.825 ns
   u_comb._2916_/Y    58.0 fF, 0.905 ns      62.3 fF, 0.975 ns
   data arrival       9.700 ns               9.845 ns

Both nets run from the comb's logic near (1420, 970) um past the preamble port's registers,
whose new constant-high nets lie between y = 775 and 855 um. The router moved
``net3759`` (``remap9125/Y``) and ``u_core.u_comb._0709_`` to make way, and
``u_core.u_comb._0791_`` (``u_comb._2916_/Y``) kept its wire but gained coupling to the new
neighbours. A trial that passed the 177 nets of paths under 0.6 ns of setup slack on the
start's extraction to the router as ``-first_nets`` (to give way last) moved the path by
0.010 ns on the flow's own extraction and left ``net3759`` at 68.9 fF, against 69.5 fF
without and 62.2 fF on r13, so it was not kept.

Reset network
-------------

``make check-reset`` on eco1's layout and parasitics passes: depth 9 cells after the pad;
4,942 reset pins, 356 fewer than on r13; latest arrival at slow 2.831 ns in shift and capture
and 2.571 ns in func and bist, as on r13; noise estimate 0.217, 0.199 and 0.179 of the supply at
slow, typical and fast, on ``reset_net_0_0_637`` as before. 4,174 nets couple to the reset
nets, against 4,390 on r13; six of the new constant-high nets on spare outputs are among
them and count as spare nets without an edge.

Other checks
------------

Run eco2 (``signoff run --only rtl,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,power,ir,crossings,size``
in the working tree) passed size, placement, grid, antenna, parasitics, corners,
crossings, macros, rtl (411 of 18,036 compare points on random runs, as on r13), LVS
(27 of 27) and DRC (3 of 3, 34 minutes). Routing was open only on its top-layer item, the
'tool:' row. Power and IR could not run, since the bench did not then build on the final
netlist: its new ``reset_write`` test reached inside the design, which the commit after
r14's fixed. Equivalence with the new RTL's synthesis passed in eco1 (5,298 of 5,298
registers with their clocks and resets, 2,134 macro inputs). The reset-during-write test
passes on r14 at both corners (``reset_write.rst``, runs resetwr9 and resetwr10). The whole
sign-off with the release bars was first run full21 (``full21.rst``).

The final layout
----------------

Since full21 the ECO removes the six emptied reset nets. Run full22, the recording run in
the working tree, signed off this final r14 to OPEN on the routing-layer 'tool:' row alone:
``[frozen]`` 11 of 11 with 0 cells added, removed, resized or moved and 260 nets rerouted,
setup +0.235 ns and hold +0.162 ns as in eco1, 50.44 mW, IR drop 0.222% on VDD, DRC and LVS
clean, and it wrote r14's figures into ``signoff.csv``. Its own checks found the floorplan
check, the hand-off read-back and the netlist timing checks passing after full21's fixes,
and the reset check stopping at the six buffers' open outputs, mended in commit 5102d4d. The
release run of that commit is full24 (``full24.rst``).
