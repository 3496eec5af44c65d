full21: a release run of the first reset ECO
============================================

Run full21 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 4a9edef
with an empty build folder. It rebuilt layout r13 from release 1.2's commit, whose DEF and
netlist matched release 1.2's checksums, synthesized the new RTL, made the reset ECO of
layout r14 (the same plan, byte for byte, as in the working tree), ran the whole sign-off
with the release bars and then every one of the project's own checks. The whole command
took 54 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  slack        78 of 78 items passed, 228 s
   PASS  frozen       11 of 11 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 483 s
   PASS  power        5 of 5 items passed, 556 s
   FAIL  routing      5 of 6 items passed, 559 s
   PASS  rtl          7 of 7 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  lvs          27 of 27 items passed, 1498 s
   FAIL  record       17 of 19 items passed, 0 s
         fail excepted_endpoints: 21100, recorded as 22500 (within 0.02)
         fail timed_endpoints: 66464, recorded as 67876 (within 1.36e+03)
   SIGNOFF FAIL plcrx (not signed off): 29 passed; failed: routing, record; not applicable:
     rebuilt, levels, faults

Sign-off's figures: setup +0.235 ns (func and bist, slow), hold +0.162 ns (fast, every
mode), 50.44 mW, and the ``[frozen]`` check with 0 cells added, removed, resized or moved.
Besides the routing-layer 'tool:' row, the record check failed: the 356 reset pins that the
ECO ties high are no longer timed, so 1,412 fewer endpoints are timed and 1,400 fewer are
excepted than in the figures that full17 recorded for r13. Those figures move by the
design's change, so run full22 records r14's.

Three own checks failed, and each was fixed at its cause:

- The floorplan check on the routed layout found 21 spare outputs driving nets. They are the
  spare inverters, NANDs and NORs that the ECO uses; the check now lets such a spare drive a
  net whose loads are all register reset pins, and fails any other use (commit 7f1ca3f, with
  the case ``check-floorplan-spare-case``).
- The hand-off read-back found 6 drivers without parasitics in each timing view:
  ``reset_buf_0_0_135/X`` and five more reset buffers whose nets the ECO had left with no
  load and so with no wire. The ECO now removes those nets and leaves the buffers' outputs
  open, as the spare cells' are (commit 5c34b5f).
- The netlist timing checks at fast left one check in no class: a setup check at
  830,976.861 ns on ``u_core.u_spi_bridge.u_sync_request.stage1``, short by 27 ps, whose
  140 ps limit the D and SCD pins share. D is a synchronizer's first stage, and SCD a scan
  input while scan enable stays low for the whole run. Commit 5c34b5f adds the class 'scan
  data with scan enable low' and places a check whose limit several pins share when a class
  holds it on each of them; on full21's logs the classifier then places every check at both
  corners.

Every other own check passed, among them the reset-during-write test at slow and fast, the
reset check (depth 9, 4,942 reset pins, 2.83 ns, estimate 0.217 of the supply at slow), the
scan shift with the test-mode reset test, the four-state checks, the virus drop and the
mutant proofs. ``make checks-cases`` was not run on this commit.
