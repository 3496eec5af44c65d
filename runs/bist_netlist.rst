MBIST on the final netlist of layouts r12 and r13
=================================================

The memory BIST runs March C- on all nine macros at once at the core clock. The
testbench run ``+test=bist`` starts it in mid-traffic and checks the outcome of every
run through the ``BIST`` register: ``DONE`` set, ``FAIL`` clear and no fail bit of any
macro (``0x0001_0000``), ``sts_lock`` low, every macro word zero afterwards and the
macros serving the host again. It also times the run from ``bist_en`` and from
``rst_n``, and drops ``bist_en`` for 20.4 and 69.4 ns early, in the middle and near the
end of a March. This record runs it on the routed netlist of layout r12, the layout of
release 1.0, with the kit's cell and SRAM models. The first drafts of this record, on
layout r10, are in the history of this file.

Without delays
--------------

``make bist-netlist`` runs the netlist four-state from unknown, without the cells'
specify blocks, as the four-state and scan shift checks do. It is one of the own checks
of ``make signoff`` and passed in the release run full15:

.. code-block:: text

   20.4 ns drop near the end: BIST done 5139 cycles after bist_en rose again
   69.4 ns drop near the end: BIST done 5133 cycles after bist_en rose again
   Run bist: 649 checks (0 STATUS reads after decisions), 0 errors
   BENCH PASS

With the layout's delays
------------------------

The simulator takes SDF, and the router writes it from the routed database
(``flow/write_sdf.tcl``, ``write_sdf`` on the flow's extraction at the slow and the fast
corner). ``make bist-netlist-sdf`` runs the same testbench with the larger delays of the
slow file and the smaller ones of the fast file, with the specify blocks on and timing
checks reported without notifiers. Every one of the 40,809 cells, the nine macros among
them, is matched, and 40,807 of the 40,808 that have delays are annotated in full. The 50
wire delays that are not applied end on the 34 bond pads and the antenna diodes, which
the netlist does not hold. Runs bist5 and bist6 were made on layout r12 in the working
tree, whose routed DEF and netlist are those of the release run.

====== ======== ====== ====== =========================
Run    Corner   Result Errors Timing check violations
====== ======== ====== ====== =========================
full15 none     pass   0      not checked
bist5  slow     pass   0      77, all expected (below)
bist6  fast     pass   0      108, all expected (below)
====== ======== ====== ====== =========================

Every BIST outcome check passes at both corners, with runs of 5,140 cycles from
``bist_en`` and 5,142 from ``rst_n``. On layout r10 the runs with delays failed on the
testbench's probe of the released ``spi_miso`` pin 1 ns after ``spi_cs_n`` rose, which
only a netlist without delays meets: the pad takes 10.5 ns at slow. The probe now waits
the 30 ns that the constraints give the pad (``tb/plcrx_tb.sv``).

The timing checks that fire are all expected:

============================================================== ====== ======
Where                                                          Slow   Fast
============================================================== ====== ======
Registers in reset at start-up, before ``rst_n`` rises         51     88
``u_fe_cdc.u_sync_flag.stage1``, the ADC flag synchronizer     23     9
Registers and macro pins as ``rst_n`` falls in mid-run         3      11
Elsewhere                                                      0      0
============================================================== ====== ======

The ``bist`` run drops ``rst_n`` at an arbitrary time in the middle of the run, so the
registers that it resets change between clock edges, and their loads see that change
inside a setup window.

Layout r13
----------

Runs bist7 (slow) and bist8 (fast) repeat ``make bist-netlist-sdf`` on layout r13, in the
working tree on the layout of the recording run full17. Both pass every BIST check, with
runs of 5,140 cycles from ``bist_en`` and 5,142 from ``rst_n``:

============================================================== ====== ======
Where                                                          Slow   Fast
============================================================== ====== ======
Registers in reset at start-up, before ``rst_n`` rises         448    0
``u_fe_cdc.u_sync_flag.stage1``, the ADC flag synchronizer     20     10
``u_spi_bridge.u_sync_request.stage1``, ``u_mbist``            2      0
synchronizer first stages
``u_det_sync.host_trail[0]``, not classified                   1      1
============================================================== ====== ======

Every start-up check fires in the first 9.1 ns, while ``rst_n`` is held low for 150 ns.
The reset tree of r13 reaches every register within 3 ns, so the registers take their
reset value before the first clock edge, and the logic behind them settles inside that
edge's setup window, which the reset makes harmless.

The check on ``u_det_sync.host_trail[0]`` (8 ps short at 824.49 us at slow, 21 ps at
140.30 us at fast) is not explained. Sign-off gives its D pin +2.27 ns of setup slack at
slow (tim34), and it does not coincide with the mid-run fall of ``rst_n``: the testbench
now prints that time (commit af15dcd), and runs bist9 (slow) and bist10 (fast) on
the same layout put it at 770.98 us at both corners, with the same checks as bist7 and
bist8. The testbench runs cycle for cycle alike on both layouts up to that point, so r12's
eleven fast-corner checks above, at 822.5 us, did not come from that fall either, while
its three slow-corner ones, at 770.99 us, did. The
fast row of r12's table is therefore not classified either. Both are report-only checks
of a run whose every BIST outcome passes.

Not checked
-----------

The delays rest on the flow's one extraction, at both corners. The BIST ran with the
testbench's clock at 8.68 ns only. The runs with delays are not among the own checks of
``make signoff``, so the release run did not repeat them.
