Scan capture with the layout's delays on layout r16
===================================================

The tester moves ``scan_en`` 0 to 10 ns after a rising ``clk`` edge at the pad
(integration notes, section Test). It falls after the last shift edge of a load, the next
edge captures, and it rises after that edge while the unload begins, with no dead cycle.
``make scan-capture-sdf`` runs such patterns on the routed netlist with the layout's
delays and checks every captured bit of both chains against a reference run.

The test
--------

The testbench ``tb/plcrx_scan_capture_tb.sv`` resets the chip in test mode with
``scan_en`` high and runs two patterns at 25 MHz. Each pattern loads both chains with
pseudo-random bits (seed 1), captures once and is unloaded while the next one loads.
Pattern 0 moves ``scan_en`` and ``scan_in`` 10.0 ns after the edge, at both edges of
``scan_en``, the latest time allowed. Pattern 1 moves them at 0.0 ns, in the same time
step as the ``clk`` edge at the pad, the earliest. During the capture ``test_mode`` and
``rst_n`` are 1, ``spi_cs_n`` is 1 and every other input is 0. Each bit is strobed 30 ns
after the rising edge, the earliest time from which the integration notes let the tester
strobe.

The target runs these steps:

================================ ===========================================================
Step                             What it does
================================ ===========================================================
Chains                           ``scripts/scan_chains.py`` traces both chains and their
                                 lengths (2,652 flops each on r16) from the netlist
Macro registers                  ``scripts/scan_preload.py`` finds the registers that set
                                 each macro's write-through (below)
Reference                        the netlist without delays, ``scan_en`` and ``scan_in``
                                 30.0 ns after the edge, captured bits written to
                                 ``reference.txt``
Delays                           ``flow/write_sdf.tcl`` at slow and fast, as for MBIST
Runs with delays                 the larger delays of the slow file and the smaller ones
                                 of the fast file, side by side with 4 threads each
Timing checks                    every reported check placed in a class of
                                 ``signoff/scan_timing_checks.toml``
================================ ===========================================================

The testbench fails on a mismatch, on a bit that is unknown in the reference, on a
capture that changes no bit, and unless the bits checked in each pattern equal the sum of
the chains' lengths that ``scan_chains.py`` wrote (2 x 2,652). The timing checks fail the
target when the bench fails or when a check falls in no class.

Macro outputs
-------------

In the first reference run (scancap1), 53 captured bits of pattern 0 were unknown: 31
bits of ``u_comb.host_rdata``, 19 of ``u_det_energy.mask``, and ``u_fe_blank.threshold[23]``,
``u_adc_if.afe_gain`` and one bit of ``u_det_sync.down`` behind them. Their cause is the
macros. A word that nothing has written since power-up reads as unknown, and the last
reads of the combiner and mask macros before the capture hit such words. Pattern 1 had
none after 5,304 more shift edges of random accesses, but that rests on chance.

The fix is a write-through in test mode. ``scan_preload.py`` traces each macro's
``A_MEN``, ``A_WEN``, ``A_REN``, ``A_BM`` and ``A_BIST_EN`` through buffers and inverters
to their scan flops. These are 34 registers: ``men_q``, ``wen_q`` and ``ren_q`` of the nine
ports, each lane's ``wr_sample_q``, whose inverse drives the lower 32 mask bits, and
``u_mbist.macro_enable``, which drives ``A_BIST_EN`` of every macro. The testbench sets
45 bits of each load so that the last load edge writes every macro with read enabled and
every mask bit set, which puts the written word on ``A_DOUT`` whatever the word held. The
capture edge finds ``A_MEN`` low, so the outputs hold through it. The 34 registers'
captured values are checked like every other bit. The reference has no unknown bit since.

``A_BIST_EN`` is held low for two edges before the write and through the capture. In run
scancap2 it was set low only for the write, and the fast corner passed, but the slow
corner failed 89 bits behind the combiner and preamble macros (59 in pattern 0, 30 in
pattern 1). At slow, ``macro_enable`` took its next chain bit at the last load edge, and
the combiner macro's ``A_BIST_EN`` rose at 106,304.644 ns, 0.132 ns before its ``A_CLK``,
so the macro took that edge on its BIST port. The pin has no timing check in the macro's
Liberty, and the macro forbids an access in the cycle before and after it changes.

The reference
-------------

The reference is the same netlist with the same patterns and load bits, four-state and
without delays (as the scan shift check runs), with ``scan_en`` and ``scan_in`` moved
30.0 ns after each edge, in the middle of the low phase and 10 ns from either clock edge.
You can trust it for these reasons:

- ``scan_en`` moves far from every edge, so no bit depends on its timing.
- The macro outputs are set at the last load edge and hold through the capture edge, so
  no register takes a macro output that changes at the same edge.
- A zero-delay race through the clock gates or the tree, where a register whose clock
  passes more cells than its driver's takes the driver's new value, would show as a
  mismatch in the runs with delays, where no setup or hold check fired. At slow and fast,
  with both timings, those runs captured the reference's 10,608 bits exactly
  (``capture_slow.txt`` and ``capture_fast.txt`` equal ``reference.txt`` byte for byte).
  A race in the reference can only fail the test, never pass it.

Results
-------

Run scancap4 is ``make scan-capture-sdf SCAN_CAPTURE_DIR=build/scancap4
RTL_REGISTERS=build/scancap/rtl/registers.tsv`` in the working tree. ``build/flow``
pointed at r18, whose netlist, database, parasitics and constraints are byte for byte
those of r16 in ``build/r16h`` (netlist sha256 ``f44bd0ac7bca``). The delay files matched
all 37,904 cells and applied 101,928 timing checks at slow and 101,926 at fast. The
simulator left 52 entries of each file unapplied, 51 of them wire delays whose ends it
could not resolve.

========== ===================== ============ ============ ================
Corner     Pattern, ``scan_en``  Bits checked Mismatches   Timing checks
========== ===================== ============ ============ ================
slow (max) 0, 10.0 ns            5,304        0            0
slow (max) 1, 0.0 ns             5,304        0            0
fast (min) 0, 10.0 ns            5,304        0            0
fast (min) 1, 0.0 ns             5,304        0            0
========== ===================== ============ ============ ================

.. code-block:: text

   pattern 0, scan_en 10.0 ns and scan_in 10.0 ns after the edge, chain 0: 797 bits changed by the capture, 2652 checked, 0 unknown in the reference, 0 wrong
   pattern 0, scan_en 10.0 ns and scan_in 10.0 ns after the edge, chain 1: 810 bits changed by the capture, 2652 checked, 0 unknown in the reference, 0 wrong
   pattern 1, scan_en 0.0 ns and scan_in 0.0 ns after the edge, chain 0: 925 bits changed by the capture, 2652 checked, 0 unknown in the reference, 0 wrong
   pattern 1, scan_en 0.0 ns and scan_in 0.0 ns after the edge, chain 1: 1285 bits changed by the capture, 2652 checked, 0 unknown in the reference, 0 wrong
   SCAN PASS

The lines are those of the slow run, and the fast run's are the same. Neither run
reported a timing check, so the only class, start-up, held none at either corner, and no
check fell in no class.

The first version of the testbench (run scancap3, which also passed) strobed the first bit
of each unload at the falling edge before the capture edge, so it read a loaded bit
instead of a captured one, never saw the captured bit of each chain's last flop, and named
every other captured bit one flop off. Its next load also lost its first bit to the
capture edge. Each shift period of the testbench now starts at the rising edge, drives
``scan_in`` at the pattern's time, strobes at 30 ns, and the unload starts after the
capture edge. The counts of changed bits fell from about half of each chain (a comparison
of unrelated bits) to 30 to 49%.

A scratch module beside the bench, not kept, measured when each edge of ``scan_en``
reached the 5,304 scan enables and the 188 clock gates' test enables against the clock
edges at the same cells (run scancap3m, 9 minutes a corner, with the first version of the
testbench, whose ``scan_en`` times are those of scancap4). With the earliest timing the
edge came at least 0.537 ns after the cell's own clock edge at fast and 1.308 ns at slow,
both at ``u_mbist.bist_fail_bits[7]``, and 0.944 and 2.274 ns at the gate
``u_comb.u_push_gate.u_icg``. These are the worst hold pins of the sign-off report in
``r16_scan_enable.rst``. With the latest timing the next clock edge came at least 27.196
ns (fast) and 23.245 ns (slow) after ``scan_en`` reached a scan flop, and 26.765 and
22.121 ns at a gate.

The whole target took 2 min 14 s in scancap4: the reference without delays about 25 s,
each delay file 3 s and each run with delays about 90 s, the two corners side by side.

Bad input
---------

``make scan-capture-sdf-case`` runs pattern 0 with ``scan_en`` falling 45.0 ns after its
last load edge, 5 ns after the capture edge, and rising 5 ns after the next edge
(``tests/cases/scan_capture_late_enable.f``), at fast. The capture edge shifts and the next
one captures, so bits are lost (run scancap4c):

.. code-block:: text

   pattern 0, scan_en 45.0 ns and scan_in 10.0 ns after the edge, chain 0: 896 bits changed by the capture, 2652 checked, 0 unknown in the reference, 949 wrong
   pattern 0, scan_en 45.0 ns and scan_in 10.0 ns after the edge, chain 1: 1246 bits changed by the capture, 2652 checked, 0 unknown in the reference, 1186 wrong
   FATAL: tb/plcrx_scan_capture_tb.sv:338: SCAN FAIL: 2135 mismatches, 10608 of 10608 bits checked
   scan_capture_late_enable: failed as it must

``make scan-capture-classes-case`` raises the setup time of ``u_comb.men_q``'s scan enable
to 39 ns in the fast delay file (``tests/cases/scan_capture_enable_setup.sed``), so that
every edge of ``scan_en`` is a check there (run scancap4c):

.. code-block:: text

   netlist timing checks: FAIL: 4 timing checks in no class
   scan_capture_enable_setup: failed as it must

Not checked
-----------

- One seed and two patterns are run. This shows that a capture with either timing is
  right at both corners, and it is not a measure of fault coverage.
- The 45 load bits of the write-through are fixed in every pattern, so the 34 macro port
  registers are never loaded with other values before a capture.
- During the shifts ``u_mbist.macro_enable`` takes whatever bit passes, so ``A_BIST_EN``
  toggles under running accesses, against the macro's rule. The macro contents are not
  used after a scan test, and the test shows nothing of what such a toggle does in
  silicon.
- The upper 32 bits of each lane macro are never written in test mode and read as
  unknown. Only ``bist_error`` takes them, and it stays known as long as a lower bit
  differs from the expected one.
- The outputs are strobed at 30 ns only. The other inputs are held.
- Times of ``scan_en`` and ``scan_in`` between 0 and 10 ns are not run, and neither are the
  typical corner or a second extraction.
- The reference's freedom from zero-delay races is shown for these patterns on r16. On
  another layout a race would show as mismatches in the runs with delays.
