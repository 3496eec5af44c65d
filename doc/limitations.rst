Known limitations
=================

The receiver chip of release 1.6 (commit 849a562, layout r16) is not signed off. Its
release run full32 (``runs/full32.rst``) ends in SIGNOFF FAIL under the release bars on one
open item, a fault of sign-off's routing-layer check, and every one of the project's own
checks passes. The other items below pass their checks, but each limits what a figure
shows or what a test covers, and you should know them before you use the figures of the
README. Figures are from full32 unless another run is named.

Open item
---------

Routing layers at the bond pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing-layer check counts the 34 bond pads on TopMetal2 as signal wiring. This
is a fault of the check for a padded chip, and its row stands in ``signoff/pending`` as a
``tool:`` row. It was tried again with sign-off 1.6d on layouts r12 to r16, last in full32.
The 34 items that it reports are exactly the 34 signal ports, whose pins lie on the bond
pads, and no routed signal wire lies above Metal5.

The floorplan check's routing-layer test on the routed layout stands in and passes. In
full32 it found 661,422 wire segments, patches and vias of 38,455 signal nets, all on
Metal1 to Metal5, and the 34 bond pads on TopMetal2.

Weaknesses that pass their checks
---------------------------------

Search phase of the power virus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The virus run's search phase has only the layout tool's own power and drop, because
sign-off's window is the data phase. The search phase is one period long and is recorded
beside the data window, since search and data exclude each other (``doc/plan.rst``, Power
virus). At 1.25 times its power the search phase drops VDD by 5.09 mV and VSS by 3.18 mV,
and the clock cells by 7.21 mV (run virus29s).

Timing of the ``PEAK`` read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The virus run reads ``PEAK`` in the sample period before the locking pass takes effect,
and that read catches the mutant with ``scan_en`` inverted at the preamble search's peak
gate. The read rests on the timing that the interface specification gives a pass. A pass's
decisions take effect one to two sample periods after its ADC edge.

Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers left on the free clock take about 5.7 mW, and the clock tree 6.9 mW
(``runs/r15_power.rst``). They are the sequencer, the front end, the SPI bridge, the
status registers, MBIST and each lane's result and port registers.

Clock tree
~~~~~~~~~~

The clock tree is built in two steps by ``flow/clock_tree.tcl``, and routing added up to
0.17 ns to its skew in the trials (``runs/r15_clock_gating.rst``). The tree is sensitive to
the placement. Three layouts whose placement the tie cells moved (r16a, r16c and r16d)
missed the 0.35 ns skew limit by up to 0.015 ns, and that is why r16 groups the tie cells
after routing (``runs/r16_ties.rst``).

The script that sizes tree drivers whose nets cross a macro (``flow/post_cts.tcl``) looks
for vertical crossings only.

Lockup latches on the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains take 69 lockup latches where they pass from one clock gate's registers to
another's.

Reset noise
~~~~~~~~~~~

The worst noise on a reset net is 0.266 of the supply (slow corner, net
``reset_net_0_0_408``), against a limit of 0.3. This figure is the project's estimate from
the extracted coupling, with the holding drivers and the neighbours' edges in every mode.
The estimate does not ask when neighbours switch against the release of the reset.

The router's own noise figure on the reset nets, 0.72 to 0.77, is reported by the reset
check and does not bind, because it hardly follows the driver or the spacing. The probes
that show this run with ``make noise-probes``, outside ``make signoff``, and their results
are in ``tools/README.rst``.

Scan enable tree
~~~~~~~~~~~~~~~~

The tree of ``scan_en`` is built by the layout tool's repair, not by a script. Its hold
margin at the earliest time that the tester may move it (+0.384 ns at fast on r16) comes
from five delay cells that the flow's hold repair put at its root, because the layout
constraints time its hold at the launching edge with a zero minimum input delay. A new
layout keeps that margin only as far as sign-off's capture timing and ``make
report-scan-enable`` show it (``runs/r16_scan_enable.rst``).

Scan capture with delays
~~~~~~~~~~~~~~~~~~~~~~~~

The scan load, capture and unload with the layout's delays (``runs/scan_capture.rst``)
runs one seed and two patterns, so it shows that a capture is right at both corners with
the latest and the earliest timing, not the fault coverage of a pattern set. The 34 macro
port registers take the same load bits in every pattern, which write through every macro
at the last load edge. During the shifts the macros' BIST enable follows whatever bit
passes through ``u_mbist.macro_enable``, against the macro's rule for that pin, and what
this does in silicon is not shown. The upper 32 bits of each lane macro are never written
in test mode, and only ``bist_error`` takes them. The outputs are strobed at 30 ns only,
every input but ``scan_en`` and ``scan_in`` is held, and times between 0 and 10 ns, the
typical corner and a second extraction are not run. The reference run without delays is
shown free of races for these patterns on this layout only.

Timing-check classes on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The classes of the netlist timing checks find a check's pin from its limit. A check whose
limit two pins share is therefore placed only if a class holds it on each of them
(``runs/bist_netlist.rst``). The monitor judges the registers behind lockup latches only
after ``rst_n`` first rises.

Reset during a macro write
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset-during-write test (``runs/reset_write.rst``) sweeps the lanes' sample writes to
word 32 and the host writes to the last word of the mask, preamble and combiner ports. It
does not sweep the receiver's own preamble and combiner writes.

The kit's macro model takes its pins at the clock edge, so the test judges a write in a
pin's window by the limits in the delay file. The test places the fall of ``rst_n``
against ``clk`` alone.

Macro port registers after power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The address, data and mask registers of the macro ports are unknown after power-up until
the first access, because they have no reset (commit bf62e96, ``runs/releases.rst``).

Host-port arbitration
~~~~~~~~~~~~~~~~~~~~~

The host-port arbitration logic is written three times, in ``comb``, ``det_sync`` and
``det_energy``, and so is the read-data gate of each.

Equivalence
~~~~~~~~~~~

Sign-off's match of the RTL with the synthesized netlist is not a full proof. Of its 18,054
compare points, 411 rest on random runs that showed no difference. The layout netlist is
proved equal to the synthesized one with ``scan_en`` low only.

Board wires
~~~~~~~~~~~

The noise of the board wires to ``rst_n`` and ``spi_cs_n`` is not judged.

Scope of the measured results
-----------------------------

The README gives each target's result in a few words. What each result covers is listed
here.

- Setup at slow has its worst slack, +0.380 ns, in the func and bist modes.
- The clock gates' setup and hold are met in every mode and corner, among sign-off's
  timing checks.
- The ADC, SPI and PGA port budgets are met against the clock pin, in every mode and
  corner.
- The reset-during-write test found no changed word and no address pin inside its hold
  time, at slow and fast, on the lane, mask, preamble and combiner ports.
- The reset arrival of 3.05 ns in the shift and capture modes covers all 4,948 reset pins.
  The 2.42 ns in the func and bist modes covers the 75 pins ahead of the synchronizers.
- ``make tie-nets`` finds 106 tie-high nets to 425 register reset pins (356 port
  registers and 69 lockup latches), the longest 131 um. At the macros, 252 tie cells drive
  1,047 constant macro pins, up to 8 pins within 25 um, and the longest net is 49 um.
- The floorplan and scan checks find 432 spare cells in 54 groups of 8 kinds, with 162 tie
  cells. No spare cell is on a scan chain, and none is used.
- The static IR drop is taken at the virus's power of 39.6 mW.
- The clock-buffer drop of 4.17 mV is the worst over 2,082 tree cells, the 188 clock gates
  among them.
- The virus drop at 1.25 times its power is given for the data phase. The search phase
  gives 5.09, 3.18 and 7.21 mV (run virus29s).
- The clock-path slew of 0.221 ns is the worst at slow, in every mode.
- The clk skew of 0.227 ns covers 5,158 registers and 27 macro clock pins (5,304 in the
  shift mode).
- The routed core utilization of 54.8% takes 683,729 um2 of cells and 511,863 um2 of
  macros, and lies within the floorplan check's band of 53% +/- 2. The placed layout, with
  the growth of 1.08, gives 52.7%. Both come from the clock report and the floorplan check
  on the routed layout.
- MBIST passes on the RTL, on the synthesized and final netlists, and on the final
  netlist with the layout's delays at slow and fast (bench ``+test=bist``, gatesim, and the
  final-netlist runs without and with delays). In the runs with delays every timing check
  falls in a class with its reason.
- The four mutants that survive (of 30 over all modules) are proved to change no output
  by ``make mutant-proofs``, each beside a nearby mutant that must fail
  (``make mutant-proofs-case``).
- The test-mode reset on the final netlist resets 4,948 scan flops with 0 mismatches. The
  356 registers that the RTL does not reset are not checked.
- Each of the 2 scan chains holds 2,652 flops, with 69 lockup latches in all, and every
  bit shifted through with no mismatch.
- ``scan_en`` reaches 5,304 scan-flop and 188 clock-gate test enables (5,492 pins) and no
  other timing check. Its hold slack is +0.384 ns at the flops and +0.709 ns at the gates
  at fast, +0.618 and +1.143 ns at typical and +1.089 and +1.950 ns at slow, and its
  setup slack at least +21.875 ns, all in capture (``runs/r16_scan_enable.rst``).
- The scan capture with the layout's delays checks 10,608 captured bits, two patterns of
  both chains, at slow and fast, and no timing check fired (``runs/scan_capture.rst``).

Part plcrx8
-----------

The eight-lane part has had its first full pass and is not signed off. Its layout p09 ends in
sign-off run p8s5 with the routing tool row of ``plcrx`` as its only open item, and every own
check passes (``runs/plcrx8/first_pass.rst``). These pass with little margin or rest on one
layout:

- The clk skew at slow is 0.337 ns against 0.35 ns, and the clock-path slew 0.240 ns against
  0.250 ns, so a moved cell can break either (layout p07 did).
- The cell growth of 1.21 and the channel density of 63% that size the outline come from one
  layout (p04). The lane channels are filled at 62%, where those of ``plcrx`` are at 55%.
- The die-area goal is not in the locked limits yet, so the outline is held only by the
  floorplan check's utilization band (54.4% placed, 53.3% routed).
- The bench's limit of 60 s in ``design_plcrx8.json`` was set from runs of 22 to 28 s.
- In the scan capture with delays the enable of lane 7's macro stays high at the capture edge,
  because its flop follows lane 5's on chain 0, so that macro makes one more access there.
- ``make checks-cases PART=plcrx8`` ran on p05 (run cases8a) and the two scan capture cases
  again after their fix (sc8c), not on p09.
