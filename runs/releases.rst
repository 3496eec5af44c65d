Releases
========

Each release of the receiver chip is one commit and the routed layout that it builds. Its
release run is ``make signoff SIGNOFF_FLAGS=--release``, which rebuilds the layout from a
clean checkout, runs the whole sign-off with the release bars and then every one of the
project's own checks. No release is signed off so far, and the open items of the newest
are in ``doc/limitations.rst``. The newest release comes first.

======= ======= ====== ================ ==================================================
Release Commit  Layout Release run      Verdict
======= ======= ====== ================ ==================================================
1.7     83bb5c6 r35    full33           SIGNOFF FAIL on the routing-layer tool row alone,
                                        every own check passes
1.6     849a562 r16    full32           SIGNOFF FAIL on the routing-layer tool row alone,
                                        every own check passes
1.5     b8aac68 r16    full30           SIGNOFF FAIL on the routing-layer tool row alone,
                                        every own check passes
1.4     174cd8e r16    full28           SIGNOFF FAIL on the tool row and the mutants
                                        (25 of 30), every own check passes
1.3     5102d4d r14    full24           SIGNOFF FAIL on the tool row alone, every own
                                        check passes
1.2     ecc59cf r13    full20           SIGNOFF FAIL on the tool row alone, every own
                                        check passes
1.1     2ce49ba r13    full18           SIGNOFF FAIL on the tool row alone, own checks
                                        pass except the reset check on the router's
                                        noise figure
1.0     d76406b r12    full14, full15   SIGNOFF FAIL with the release bars (full15) on the
                                        tool row alone, all own checks pass
======= ======= ====== ================ ==================================================

The verdicts of releases 1.0 to 1.2 are those of the runs table (``runs/README.rst``) and
of each run's record.

Release 1.7
-----------

Release 1.7 is commit 83bb5c6, on layout r35. Its RTL ends a round at or past a lowered
``SYMBOLS - 1`` and the packet in a round at or past a lowered ``REPEATS - 1``, where 1.6
ran a packet on until its counters wrapped, and the blanker judges and updates each sample
with one copy of ``BLANK`` and ``CTRL.BLANK_EN`` (commit f868b79, freeze-table row in the
plan). The bench runs ``frame_lower`` and ``blank_write`` fail on the RTL before it and pass
on both parts. ``spi_mosi`` and ``spi_cs_n`` are timed from the falling SCK edge (commit
094b903), which leaves 5 ns inside the chip: setup +1.680 ns and recovery +3.574 ns at
slow, with four fixed delay gates on ``spi_mosi`` for its hold in scan capture (+0.289 ns at
fast) in place of the hold repair (``runs/r31_spi_inputs.rst``). The layout flow finds the
cells that pass a reset on through repair buffers, ends clock gate clusters at macros and
gives a 16x tree driver over its slew a second driver (commit f7f694b,
``runs/r35_clock_reset.rst``). The interface specification and the integration notes state
the overrun, the test-mode reset, register writes during a pass, the blanker's hold-off and
the bound on BIST ``DONE`` as the chip behaves.

Its release run full33 (``runs/full33.rst``) ends in SIGNOFF FAIL under the release bars on
the routing-layer tool row alone, and every own check passes. ``make checks-cases`` ran in
the working checkout at the same commit and layout (run cases22): 38 of 39 cases failed as
they must, and the reset noise case, whose net was named for layout r15, did not; commit
d87df7d takes the net from the layout's reset check, and the case then failed as it must
(cases22b). On ``plcrx8`` (run cases8b) the MBIST monitor case missed its line, since the
one register that it edited no longer follows a lockup latch on p21; commit 03e99c1 edits
every register behind a lockup latch, and the case then failed as it must on both parts
(runs mon22, mon8). CI in a fresh clone of the commit (run ci21) passed its 10 steps for
both parts.

Release 1.6
-----------

Release 1.6 is commit 849a562, on layout r16 of releases 1.4 and 1.5, unchanged. It times
both edges of ``scan_en`` in sign-off. The integration notes now give the tester's window
for it, 0 to 10 ns after the rising ``clk`` edge at the pad as for the other test inputs,
with no dead cycle between shift and capture. The capture constraints leave it free with
that input delay, so sign-off times its setup and hold at the 5,304 scan enables and the
188 clock gates' test enables (design review, row T1). Layout r16 meets them by +0.384 ns
hold at fast and +21.875 ns setup at slow, with the delay cells that the layout flow's hold
repair put at the root of its tree, so the layout did not change (``runs/r16_scan_enable.rst``).
The layout flow holds ``scan_en`` low in its capture repair, which rebuilds r16 byte for
byte.

Two own checks are new: ``make report-scan-enable`` reports the arrival and slack of
``scan_en`` by pin kind, and ``make scan-capture-sdf`` loads, captures and unloads two
patterns on the final netlist with the layout's delays at slow and fast, with ``scan_en``
and ``scan_in`` at 10 and 0 ns (``runs/scan_capture.rst``). The record of the main figures
was renewed by run rec30 for the endpoints that capture now times, and the README was
shortened, with this page and ``doc/limitations.rst`` taking its detail.

Its release run full32 (``runs/full32.rst``) ends in SIGNOFF FAIL under the release bars on the
routing-layer tool row alone, and every own check passes. In the same checkout, ``make
checks-cases`` (run cases21) showed all 34 cases failing as they must, and CI in a fresh
clone of the commit (run ci16) passed its 5 steps. An earlier run of commit 2717988 (full31)
passed the same checks, but the reset check's report still said that no mode times
``scan_en``'s edges.

Release 1.5
-----------

Release 1.5 is commit b8aac68, on layout r16 of release 1.4, unchanged. Its power-virus
run (``+test=virus``), the hand-off's power-virus stimulus, now holds every macro at its
highest rate in one window:

- It loads taps that alternate for full toggle.
- It sends full-scale pseudo-random samples from the testbench's own generator.
- It keeps the blanker computing without blanking.
- It reads every macro kind over SPI back to back.
- It takes the receiver through two search periods into data.

Sign-off's window is one whole data chirp of 192 samples. It holds the combiner's pass and
its two macro accesses beside the six lanes' 66 accesses a sample, the mask read and the
preamble search's read and write back. A search phase of one period is recorded beside it,
since search and data exclude each other (``doc/plan.rst``, Power virus). The testbench
fails a phase that holds fewer than 192 lane passes or preamble word updates, or a data
phase without a combiner pass, and afterwards compares the soft values, the combiner words
and the preamble words with its model.

Release 1.4's window held no chirp pass of the combiner (design review, row G1, now
closed). On the corrected workload the power is 39.57 mW, against 39.58 mW on release
1.4's window, because the combiner adds one edge to each of its banks and two macro
accesses a chirp. The drops are unchanged (``runs/r16_virus.rst``).

.. list-table::
   :header-rows: 1

   * - Virus workload, typical corner
     - Release 1.4 (full28)
     - Release 1.5 (full30)
   * - Window
     - 66,280 ns in data, no combiner pass
     - 159,993 ns, one data chirp with its combiner pass
   * - Total power
     - 39.58 mW
     - 39.57 mW
   * - Clock, sequential, combinational
     - 7.54, 13.44, 5.37 mW
     - 7.54, 13.46, 5.39 mW
   * - Macros, pads
     - 13.08, 0.16 mW
     - 13.05, 0.14 mW
   * - Detector, preamble search, combiner
     - 1.420, 0.360, 0.450 mW
     - 1.415, 0.357, 0.447 mW
   * - Combiner banks' enable duty
     - 0
     - one edge each in 18,432 cycles
   * - Static drop at the virus's power, VDD and VSS
     - 2.22 mV, 1.96 mV
     - 2.22 mV, 1.96 mV
   * - Drop at 1.25 times, VDD, VSS, clock cells
     - 5.09, 3.18, 7.22 mV
     - data phase 5.09, 3.18, 7.22 mV, search phase 5.09, 3.18, 7.21 mV

The same run reads ``PEAK`` in the sample period before the locking pass takes effect,
where the interface specification now says that ``PEAK`` still holds the previous lock's
value. That read catches the mutant with ``scan_en`` inverted at the preamble search's
peak gate, and the mutants reach 26 of 30 over all modules. A fifth proof shows that the
combiner's ``old_value`` clear constant with bit 31 inverted changes no output
(``make mutant-proofs``).

The release figures come from run full30, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of b8aac68 (``runs/full30.rst``). It rebuilt the layout, ran the whole
sign-off with the release bars and then every one of the project's own checks. The chip is
not signed off. Sign-off ends in SIGNOFF FAIL under the release bars on one open item, the
routing-layer check's fault (``doc/limitations.rst``), and every own check passes.
Synthesis gives 30,138 cells, and the layout holds 27,971 logic cells and 38,400 placed
cells.

In full30's checkout, after the release run, ``make checks-cases`` (run cases19) showed all
32 of its cases failing as they must. CI (``.ci/run`` in a fresh clone of b8aac68 with an
empty home folder, run ci13) passed its 5 steps.

At this release the following are closed:

- Setup and hold in all four modes (func, shift, bist and capture) at every corner, the
  clock gates' own checks among them.
- Clocks, crossings and constraints.
- The 9 pF board load.
- Power under the 40.0 mW target on the virus window of one data chirp, and IR drop.
- Placement, grid, macros and antennas.
- DRC, LVS, equivalence, the RTL match and structure.
- The testbench on the RTL and on both netlists from random starts, and coverage.
- The mutants over all modules and of control logic.
- Goals, and the record of the main figures. The recording run rec28 wrote r16's figures
  into ``runs/signoff.csv``, and rec29 renewed its bench and power figures for the new
  virus window.

Every own check passes:

- The floorplan and scan targets on the placed layout and on the routed layout, the
  utilization and the spare cells among them.
- The tie nets at reset and macro pins.
- The TopMetal2 spacing.
- The clock-path slew, the clock-buffer drop, and the clock report with its skew and
  insertion limits.
- The scan shift simulation with the test-mode reset test.
- The four-state check on the RTL and on the final netlist.
- The hand-off views read back, and the pinout against the interface specification.
- The virus drop at 1.25 times its power.
- MBIST on the final netlist without delays and with the layout's delays at slow and fast,
  every timing check in a class.
- The reset-during-write test with the layout's delays at slow and fast.
- The proofs of the surviving mutants.
- The reset check.

Release 1.4
-----------

Release 1.4 is commit 174cd8e, on layout r16. That layout is the flow's layout of the
clock-gated RTL on release 1.3's die, with the tie cells at constant macro pins grouped
after routing (``runs/r15_clock_gating.rst``, ``runs/r16_ties.rst``). Its release run
full28 ended in the same verdict as release 1.5's with one more open item, the mutants at
25 of 30, since its testbench was locked for the clock-gating change
(``runs/full28.rst``).

Release 1.4 was first cut at commit 9de473d on layout r15, whose release run full27 failed
the routed utilization (55.1%). A clean checkout of 174cd8e rebuilds its layout with
``make``.

Release 1.3
-----------

Release 1.3 is commit 5102d4d, on layout r14, a metal-only ECO on layout r13. It ended in
the same verdict on one open item in run full24 (``runs/full24.rst``). Its ``make``
rebuilds release 1.2's layout from that commit first, so its checkout must hold the
history. Its die is the 2,211 um square die that later releases keep, and its synthesis
gave 34,123 cells.

Releases 1.0 to 1.2
-------------------

Release 1.2 is commit ecc59cf and release 1.1 is commit 2ce49ba, both on layout r13 (runs
full20 and full18). Release 1.0 is commit d76406b on layout r12 (runs full14 and full15).
A clean checkout of any of these commits rebuilds its layout with ``make``, since every
stage follows from the committed files.

RTL freeze and later changes
----------------------------

The RTL was frozen at commit 2c3eaa0 (``doc/plan.rst``, section RTL freeze). Three changes
followed, each with a reason from a test or a report:

- A short drop of ``bist_en`` during the March now ends that run without ``DONE`` (commit
  c6b9e97).
- The address, data and mask registers of the macro ports are no longer reset (commit
  bf62e96), after the reset-during-write test failed on r13. Layout r14 of release 1.3
  takes this change as its metal-only ECO.
- 66 more register banks sit behind clock gates (commit a0b0d68), after the power run on
  r14. It needed a new layout, r15, on release 1.3's floorplan.

The scan-output gate, the pad buffers, the reset tree, the clock gates' clones and the
spare cells are added by the layout flow, not by the RTL.
