Known limitations
=================

The receiver chip of release 1.7 (commit 83bb5c6, layout r35) is not signed off. Its
release run full33 (``runs/full33.rst``) ends in SIGNOFF FAIL under the release bars on one
open item, a fault of sign-off's routing-layer check, and every one of the project's own
checks passes. The other items below pass their checks, but each limits what a figure
shows or what a test covers, and you should know them before you use the figures of the
README. Figures are from the recording run rec33 on the same layout, which full33's figures
equal, unless another run is named.

Open item
---------

Routing layers at the bond pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing-layer check counts the 34 bond pads on TopMetal2 as signal wiring. This
is a fault of the check for a padded chip, and its row stands in ``signoff/pending`` as a
``tool:`` row. It was tried again with sign-off 1.6d on layouts r12 to r35, last in full33 and
in run rt1 of the routing group alone, on r35 and on ``plcrx8``'s p21.
The 34 items that it reports are exactly the 34 signal ports, whose pins lie on the bond
pads, and no routed signal wire lies above Metal5.

The floorplan check's routing-layer test on the routed layout stands in and passes. In
rec33 it found 652,692 wire segments, patches and vias of 38,326 signal nets, all on
Metal1 to Metal5, and the 34 bond pads on TopMetal2.

Weaknesses that pass their checks
---------------------------------

SPI input delay
~~~~~~~~~~~~~~~

``spi_mosi`` has 5 ns from the falling SCK edge to the rising edge that takes it, and in
scan capture the tester may change it at the clk edge. The layout flow gives it four delay
gates after its pad for that capture hold and keeps both SPI inputs out of its hold
repairs, because the repair put 0.6 to 1.6 ns more delay at fast on these paths than they
need (``runs/r31_spi_inputs.rst``). Why the repair asks for more was not traced. The four
gates are sized by hand, so a change of the SPI target's input logic, of the pad's place
or of the clk tree needs the margins read again: on p20, whose clk tree came 0.2 to
0.3 ns later than p18's, that hold was +0.018 ns (``runs/r35_clock_reset.rst``).

Bench runs for register writes during a pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs that catch a ``FRAME`` write during a packet and a ``BLANK`` write across a
sample's compare (``frame_lower`` after ``rx_frame``, ``blank_write`` after ``blanking``)
have these limits:

- ``blank_write`` sweeps SPI edge 48 from 770 to 861 ns after an ADC edge, about five clk
  cycles either side of the hazard of the RTL before the fix, which failed at 813 to
  826 ns. An RTL with another write latency could move its hazard outside the sweep.
- It writes one pair of settings, old to new. ``BLANK_EN`` or ``HOLDOFF`` alone and the
  reverse direction are not written.
- Its slot check allows any rotation of the window, so with the alternating input it pins
  the blank flags and values, not the slot order.
- A fix of only the symbol compare or only the round compare of the combiner was not tried
  as a mutant. On the RTL before the fix the second and third packets fail as a
  consequence of the first.
- Two tests share a run by ``+then=NAME``, and the bench clears what the first test left by
  a list of its variables, which a new test variable must join.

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
for vertical crossings only, and the second driver that it gives a 16x buffer over its
slew goes by the estimated slew, which routing raised from 0.171 to 0.258 ns on one net of
p17. The clock gate clones end their clusters at macros and join runs of fewer than 8
registers to a neighbour, but a run of 25 registers still gives clones of 24 and 1. With
the clusters first ended at macros (p19, p20), the tree builder fed two lanes of
``plcrx8`` through a 4x trunk, and they ended 0.39 to 0.62 ns after lane 0; why it built
that trunk was not traced, and the flow of r35 and p21 meets the limit by 0.12 and
0.04 ns (``runs/r35_clock_reset.rst``).

Lockup latches on the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains take 69 lockup latches where they pass from one clock gate's registers to
another's.

Reset noise
~~~~~~~~~~~

The worst noise on a reset net is 0.222 of the supply (slow corner, net
``reset_net_0_0_260``), against a limit of 0.3. On layout r32 it was 0.313 on another net
(``runs/r35_clock_reset.rst``), so a new placement can break it. This figure is the project's estimate from
the extracted coupling, with the holding drivers and the neighbours' edges in every mode.
The estimate does not ask when neighbours switch against the release of the reset.

The router's own noise figure on the reset nets, 0.67 to 0.75, is reported by the reset
check and does not bind, because it hardly follows the driver or the spacing. The probes
that show this run with ``make noise-probes``, outside ``make signoff``, and their results
are in ``tools/README.rst``.

Scan enable tree
~~~~~~~~~~~~~~~~

The tree of ``scan_en`` is built by the layout tool's repair, not by a script. Its hold
margin at the earliest time that the tester may move it (+0.513 ns at fast on r35) comes
from the flow's hold repair, because the layout constraints time its hold at the
launching edge with a zero minimum input delay. On r16 the repair had put five delay cells
at its root (``runs/r16_scan_enable.rst``); the tree of r35 was not read. A new layout keeps
that margin only as far as sign-off's capture timing and ``make report-scan-enable`` show
it.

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

- Setup at slow has its worst slack, +0.253 ns, in the func and bist modes.
- The clock gates' setup and hold are met in every mode and corner, among sign-off's
  timing checks.
- The ADC, SPI and PGA port budgets are met against the clock pin, in every mode and
  corner. ``spi_mosi`` and ``spi_cs_n`` are timed from the falling SCK edge: setup +1.680 ns
  and recovery +3.574 ns at slow in func. In scan capture ``spi_mosi``'s hold is +0.289 ns
  at fast, from a probe of the layout with the capture constraints.
- The reset-during-write test found no changed word and no address pin inside its hold
  time, at slow and fast, on the lane, mask, preamble and combiner ports.
- The reset arrival of 3.11 ns in the shift and capture modes covers all 4,947 reset pins.
  The 2.00 ns in the func and bist modes covers the 75 pins ahead of the synchronizers.
- ``make tie-nets`` finds 115 tie-high nets to 425 register reset pins (356 port
  registers and 69 lockup latches), the longest 126 um. At the macros, 252 tie cells drive
  1,047 constant macro pins, up to 8 pins within 25 um, and the longest net is 52 um.
- The floorplan and scan checks find 432 spare cells in 54 groups of 8 kinds, with 162 tie
  cells. No spare cell is on a scan chain, and none is used.
- The static IR drop is taken at the virus's power of 38.7 mW.
- The clock-buffer drop of 4.24 mV is the worst over 1,911 tree cells, the 193 clock gates
  and clones among them.
- The virus drop at 1.25 times its power is given for the data phase. The search phase was
  measured on r16 only (5.09, 3.18 and 7.21 mV, run virus29s).
- The clock-path slew of 0.207 ns is the worst at slow, in every mode.
- The clk skew of 0.231 ns covers 5,157 registers and 27 macro clock pins (0.249 ns over
  5,303 registers in the shift and capture modes).
- The routed core utilization of 54.7% takes 681,705 um2 of cells and 511,863 um2 of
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
- The test-mode reset on the final netlist resets 4,947 scan flops with 0 mismatches. The
  356 registers that the RTL does not reset are not checked.
- The 2 scan chains hold 2,651 and 2,652 flops, with 69 lockup latches in all, and every
  bit shifted through with no mismatch.
- ``scan_en`` reaches 5,303 scan-flop and 193 clock-gate test enables (5,496 pins) and no
  other timing check. Its hold slack is +0.513 ns at the flops and +0.897 ns at the gates
  at fast, +0.788 and +1.424 ns at typical and +1.352 and +2.419 ns at slow, and its
  setup slack at least +22.511 ns, all in capture (``make report-scan-enable``).
- The scan capture with the layout's delays checks 10,606 captured bits, two patterns of
  both chains, at slow and fast, and no timing check fired (``runs/scan_capture.rst``).

Part plcrx8
-----------

The eight-lane part is not signed off. Its layout p21 of commit f7f694b ends in sign-off
run p8s8 with the routing tool row of ``plcrx`` as its only open item, and every own check
passes (``runs/plcrx8/README.rst``). These pass with little margin or rest on one layout:

- The clk skew at slow is 0.307 ns against 0.35 ns, and the clock-path slew 0.240 ns against
  0.250 ns, so a moved cell can break either (layouts p07, p17, p19 and p20 did).
- The cell growth of 1.21 and the channel density of 63% that size the outline come from one
  layout (p04). The lane channels are filled at 62%, where those of ``plcrx`` are at 55%.
- The die-area goal is not in the locked limits yet, so the outline is held only by the
  floorplan check's utilization band (54.4% placed, 53.1% routed).
- The bench's limit of 60 s in ``design_plcrx8.json`` was set from runs of 22 to 28 s.
- In the scan capture with delays on p05 the enable of lane 7's macro stayed high at the
  capture edge, because its flop followed lane 5's on chain 0, so that macro made one more
  access there; the chain order of p21 was not read for it.
- ``make checks-cases PART=plcrx8`` on p21 (run cases8b) saw 38 of its 39 cases fail as
  they must. The case ``bist_scan_enable_high`` then tied high the scan enable of one
  register, which followed a lockup latch on ``plcrx``'s layouts but not on p21. Commit
  03e99c1 ties it at every register behind a lockup latch, and the case fails at the
  monitor's line on both parts (runs mon22 and mon8); the whole of ``make checks-cases``
  was not run again after it.
