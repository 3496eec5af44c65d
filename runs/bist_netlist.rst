MBIST on the final netlist of layout r10 (draft)
================================================

The memory BIST runs March C- on all nine macros at once at the core clock. The
testbench run ``+test=bist`` starts it in mid-traffic and checks the outcome of every
run through the ``BIST`` register: ``DONE`` set, ``FAIL`` clear and no fail bit of any
macro (``0x0001_0000``), ``sts_lock`` low, every macro word zero afterwards and the
macros serving the host again. It also times the run from ``bist_en`` and from
``rst_n``, and drops ``bist_en`` for 20.4 and 69.4 ns early, in the middle and near the
end of a March. This record runs it on the routed netlist of layout r10 (``6_final.v``,
sha256 ``351cad80``) with the kit's cell and SRAM models. It will be run again on the
release layout.

Without delays
--------------

``make bist-netlist`` runs the netlist four-state from unknown, without the cells'
specify blocks, as the four-state and scan shift checks do. Run bist1 passes:

.. code-block:: text

   Run bist, core clock 8.680 ns
     BIST done after 45.3 us
     BIST done 5139 cycles after bist_en rose
     BIST done 5141 cycles after rst_n rose
     20.4 ns drop early: BIST done 5139 cycles after bist_en rose again
     69.4 ns drop near the end: BIST done 5133 cycles after bist_en rose again
   Run bist: 649 checks (0 STATUS reads after decisions), 0 errors
   BENCH PASS

With the layout's delays
------------------------

The simulator takes SDF, and the router writes it from the routed database
(``flow/write_sdf.tcl``, ``write_sdf`` on the flow's extraction of r10 at the slow and
the fast corner). ``make bist-netlist-sdf`` runs the same testbench with the larger
delays of the slow file and the smaller ones of the fast file, with the specify blocks
on and timing checks reported without notifiers. Every one of the 40,261 cells, the nine
macros among them, is matched, and 40,259 of the 40,260 that have delays are annotated
in full. The 43 wire delays that are not applied end on the 34 bond pads and 9 antenna
diodes, which the netlist does not hold.

===== ======== ====== =============================== =========================
Run   Corner   Result Errors                          Timing check violations
===== ======== ====== =============================== =========================
bist1 none     pass   0                               not checked
bist2 slow     fail   340, all at ``spi_miso``        104, all expected (below)
bist3 fast     fail   1, at ``spi_miso``              138, all expected (below)
===== ======== ====== =============================== =========================

Every BIST outcome check passes at both corners, with runs of 5,141 and 5,140 cycles from
``bist_en``. The errors come from the testbench's own checks that ``spi_miso`` is
released 1 ns after ``spi_cs_n`` rises, which assume a netlist without delays:

.. code-block:: text

   ERROR 3444.0 ns: spi_miso driven (0) 1 ns after the frame to 0x0 ended, pull high
   ERROR 500570.5 ns: spi_miso 0 with spi_cs_n high

The router times the release path at 10.5 ns at the slow corner from the ``spi_cs_n``
pin (1.82 ns of board edge, 2.28 ns through the input pad, 1.38 ns of logic and 5.00 ns
for the three-state pad into 9 pF), so the first check fails at the end of every frame.
At the fast corner only one frame end falls inside the between-frames probe. The
testbench prints only its first 60 errors, so a copy with that limit lifted was run at
the slow corner: all 340 errors are of these two kinds. The fix belongs in the
testbench, which should probe ``spi_miso`` after the release time that it allows, not 1
ns.

The timing checks that fire are all expected:

========================================================== ====== ======
Where                                                      Slow   Fast
========================================================== ====== ======
Registers in reset at start-up, before ``rst_n`` rises     55     128
``u_fe_cdc.u_sync_flag.stage1``, the ADC flag synchronizer 25     10
Registers in reset, in the cycle after ``rst_n`` falls     24     0
Elsewhere                                                  0      0
========================================================== ====== ======

Not checked
-----------

The delays rest on the flow's one extraction, at both corners. The BIST ran with the
testbench's clock at 8.68 ns only. The runs with delays fail as a whole until the
testbench's ``spi_miso`` probes allow for the release time.
