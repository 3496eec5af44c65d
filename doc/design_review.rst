Design review
=============

The plan was reviewed before design work against the requirements and the plan, and
again later on the plan alone. Each row is a failing case that they showed,
with the fix that the plan now carries and the test or run that covers it. Rows R and S
come from those reviews, and row V1 from a netlist test after the RTL freeze. Rows G
come from the review of the clock-gating change, held on the requirements and the
changed plan alone. Row T1 comes from a reading of release 1.5's records. Rows D1 to D8
come from the review of the derivative ``plcrx8``, held on the requirements, the plan, the
derivative's limits and the released documents and scripts, and row D9 from the
derivative's first full layout pass. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset synchronizer on the burst-only SCK loses the first two bits of the first
       frame, and a write still in the shifter is lost when the host raises ``spi_cs_n``
       right after its last bit.
     - serious
     - The SPI domain is reset by ``rst_n`` low or ``spi_cs_n`` high and released by the
       falling edge of ``spi_cs_n``. Address and data go to holding registers that
       ``spi_cs_n`` does not clear.
     - ``+test=spi_edge``, passing on the RTL and on both netlists in sign-off run full15
   * - R2
     - Soft resets clear the sample flag or the crossing's synchronizer, so the core takes
       a stale word or loses the next one.
     - serious
     - Flag, held word, synchronizer and previous-flag registers are reset by ``rst_n``
       only.
     - ``+test=resets``, passing in full15
   * - R3
     - Entering BIST mid-schedule accesses a macro in the cycle before or after
       ``A_BIST_EN`` changes, which the datasheet forbids.
     - serious
     - ``mbist`` idles every user, keeps every enable low for one cycle on each side of a
       registered ``A_BIST_EN``.
     - Assertion in every macro wrapper in every run; ``+test=bist`` enters in mid-traffic;
       both pass in full15
   * - R4
     - With four result registers a lane overwrites segment 0 before the detector has read
       it (no slack at 8 lanes, four values lost per sample at 9).
     - serious
     - Eight result registers per lane, each held for a whole sample period.
     - ``+test=rx_frame`` and ``+test=blanking`` against the model; synthesis at 9 lanes
       (42,834 cells, clock met by the estimate) and the reception runs at 9 lanes
       (``bench-lanes9``, 7 of 7 pass)
   * - R5
     - A 2,100 um die leaves a 1,460 um opening inside the pad ring for a 1,550 um core.
     - serious
     - Die size derived from the cell area with the ring's 320 um depth.
     - Floorplan check in CI; the die is 2,211 um with the core 365 um inside its edge
   * - R6
     - A 200 um lane channel is overfilled by two lanes' logic.
     - serious
     - Channel height sized from synthesis for about 60% local density; gaps between
       pairs blocked.
     - Floorplan check in CI; channels of 261 um, routed with no router violation (r10)
   * - R7
     - Rotated east macros put their Metal4 supply stripes parallel to the Metal5 straps.
     - minor
     - Mask, preamble and combiner macros placed R0 or MX only.
     - Floorplan check in CI; sign-off macros and grid checks, passing in full15
   * - R8
     - The gain register returns to its reset value on an ADC reset, and a per-bit
       synchronizer shows torn gain values.
     - minor
     - The gain lives in ``regs`` and goes over as one word by a request and acknowledge
       handshake whose registers only ``rst_n`` resets.
     - ``+test=gain``, passing in full15
   * - R9
     - The first 256 samples after reset read unwritten sample slots, which are unknown in
       four-state simulation.
     - minor
     - Receive enable, reset to 0, and zeroing of the sample words before the first pass.
     - Four-state simulation (``make xcheck``), passing
   * - R10
     - Energies overflow 32-bit macro words.
     - minor
     - Programmable right shifts with saturation before every 32-bit write and for the
       soft value.
     - ``+test=virus``, ``+test=full_scale`` and ``+test=rx_frame`` against the model,
       passing in full15
   * - R11
     - A throughput bar of 96 cycles uses up the margin for the ADC clock's tolerance.
     - minor
     - Every stage busy for at most 80 cycles per sample.
     - FIGURE ``sample_cycles`` in ``+test=virus`` against its goal: 72 cycles in full15
   * - R12
     - Judged per rail, a clock buffer can see 24 mV across it at 1.25 times the power.
     - minor
     - VDD drop plus VSS rise at each clock buffer, at most 14.4 mV at the virus's power.
     - Clock-buffer IR script in ``make signoff``: 5.08 mV worst in full15
   * - S1
     - Scan capture is not timed in any mode, so hold between the merged domains is never
       checked.
     - serious
     - Sign-off times a capture mode: ``test_mode`` = 1, ``scan_en`` = 0, ``bist_en`` = 0,
       every register on clk at 40 ns, and no exception between the former domains.
     - Sign-off slack in mode ``capture`` at every corner, passing in full15 with a worst
       hold of +0.162 ns at fast. The flow repairs hold with the capture constraints too
       (run r06)
   * - S2
     - Preamble sums are never aged or cleared, so an old packet's peak wins.
     - serious
     - Each update ages the old value by ``PRE_AGE``, and old is taken as zero for the
       first chirp length after every start of the search.
     - ``+test=preamble_age``
   * - S3
     - Two gain toggles within one ADC period cancel, and an ADC reset clears the
       handshake.
     - serious
     - Request and acknowledge registers reset by ``rst_n`` only, with a pending bit.
     - ``+test=gain``
   * - S4
     - ``spi_miso`` drives the shared SPI line while the chip is not selected.
     - serious
     - Three-state output pad, enabled only while ``spi_cs_n`` is low.
     - ``+test=spi_edge``
   * - S5
     - An ADC soft reset clears the held word while the flag still announces it.
     - serious
     - Held word reset by ``rst_n`` only; the soft reset reaches the ADC domain through a
       synchronizer and only stops captures.
     - ``+test=resets``
   * - V1
     - ``rst_n`` falls during a functional macro write. The clears of a port's address and
       of its enables reach the macro within 0.2 ns of each other, in either order, where
       the macro needs the enables to clear 1.15 to 1.21 ns ahead at slow (0.49 to 0.52 ns
       at fast), so an address pin changes inside its hold time at an edge that still
       writes. The write may then land on another word, word 0 once every address bit has
       cleared, and a tap or mask word that the host loaded is lost.
     - serious
     - The address, data and mask registers of the nine macro ports have no reset, and
       only their enables are cleared by ``rst_n``. Layout r13 takes this by a metal-only
       ECO that ties the reset pins of those 356 flops high.
     - The reset-during-write test with the layout's delays (runs record, falls of
       ``rst_n`` during macro writes). The scan reset test and the netlist monitor take the registers
       that ``rst_n`` resets from the RTL.
   * - G1
     - The virus window holds no chirp pass of the combiner, so its six gated banks and its
       macro stand idle there. The power and the static drop of the release rest on that
       window, which the requirements ask to run every lane and macro at its highest rate.
     - serious
     - Release 1.5. The window is one whole data chirp of 192 passes, which holds one
       combiner pass with its two macro accesses and a soft value for the queue, and a
       search phase of one period is recorded beside it (plan, section Power virus). The
       testbench fails a phase with fewer than 192 lane passes or preamble word updates,
       or a data window without a combiner pass.
     - Closed. ``+test=virus`` with the runs record of the virus with the combiner's
       pass: each combiner bank opens once in the window (run duty29), sign-off's power
       on layout r16 is 39.57 mW (run pw29), and the drop of each phase at 1.25 times its
       own power is recorded (runs virus29 and virus29s). The release run full30 of
       release 1.5 repeats the power and the data phase's drop
   * - G2
     - The configuration gate's enable reads as a raw ``rst_n`` from the pad, an
       asynchronous input that no check can time into a gate.
     - moderate
     - The plan names the source: the clk domain's reset, the output of its reset
       synchronizer, and ``rst_n`` only in test mode, where ``scan_en`` or the capture
       constraints time it.
     - Sign-off's gating checks at ``u_config_gate`` in every mode and corner, and its
       crossing check, in the release run of release 1.4
   * - G3
     - A bank that loads only in part (configuration by address, the queue by entry, the
       search state) would take every register at each passed edge if it had no select
       inside the gate, so one write or push would overwrite the rest.
     - moderate
     - The plan says which banks keep their select inside the gate, and the RTL keeps it.
     - ``+test=access`` writes and reads back each register in turn, and the other runs
       set several registers and depend on them, on the RTL and both netlists. No run
       reads a register again after writes to the others.
   * - G4
     - The peak bank's gate takes neither ``clear`` nor ``pkt_done``, so a restarted
       search would compare against a stale peak.
     - minor
     - The plan states that the peak registers have no clear: they hold the last lock for
       the host through soft resets and packets, the search compares against its own
       maximum, and a new lock loads them.
     - ``+test=rx_frame`` and ``+test=sync_timeout`` (repeated locks)
   * - G5
     - The clock-buffer drop limit might take buffers alone and leave out the gates'
       clones, which sit in the hottest lane channels.
     - moderate
     - ``scripts/check_clock_ir.py`` takes every buffer, inverter, clock gate, mux and
       delay cell on a clock net, and the clones' outputs are marked as clock nets.
     - ``make check-clock-ir`` on layout r15
   * - G6
     - Paths between banks under different gates (product into accumulator) share their
       clock only above both gates, so the derate costs more of the margin.
     - moderate
     - The plan says so. The clones of one lane's banks sit among its registers and the
       tree balances them.
     - Sign-off slack at slow and fast with the 5% derate, in the release run of release
       1.4
   * - G7
     - The plan said that the enable's later source clock costs hold at the gate, where
       it adds margin.
     - minor
     - Corrected.
     - Sign-off's gating hold at fast
   * - G8
     - The detector, preamble search and combiner hold 952 gated registers by the table,
       not 953.
     - minor
     - Corrected.
     - The table
   * - G9
     - The plan's layout figures and tree paragraph describe the ungated layouts.
     - minor
     - The figures table takes a column for layout r15, and the clock gating section
       describes its tree.
     - Layout r15's run record
   * - G10
     - The change after the RTL freeze has no recorded reason.
     - minor
     - A row under RTL freeze gives the measured power of release 1.3 as the reason.
     - The runs record, power by unit and enable duty
   * - G11
     - Where ``pipe_clear`` comes from, and whether a self-clearing bit lies behind the
       configuration gate, is not stated.
     - minor
     - The plan states that ``pipe_clear`` is a free-clock register of ``regs``, high for
       four cycles after a soft reset or while reception is off.
     - ``+test=resets``
   * - G12
     - How the accumulators restart for the next segment is not stated. A restart by a
       clear at the segment close would need ``close_en_q`` in the accumulator's gate.
     - minor
     - The plan states the ``mac_first_q`` select inside the gate.
     - ``+test=rx_frame`` and ``+test=full_scale`` against the reference model
   * - T1
     - Every mode held ``scan_en`` constant and the crossing check took it as static, so
       neither of its edges was timed at the 5,304 scan-enable and 188 clock-gate SCE
       pins, although a scan test moves it twice in every pattern. A hold miss there
       would corrupt the last shift or the capture on the tester.
     - serious
     - The integration notes give ``scan_en`` the window of the other test inputs, 0 to
       10 ns after the clock edge at the pad, with no dead cycle. The capture constraints
       leave it free, so sign-off times both edges at every pin. Layout r16 meets them by
       +0.384 ns hold at fast and +21.9 ns setup at slow, with the delay cells that the
       layout flow's hold repair placed at the tree's root, and needs no change.
     - Sign-off timing tim35 and release run full32, ``make report-scan-enable``
       (``runs/r16_scan_enable.rst``), the scan load, capture and unload with the
       layout's delays at slow and fast (``make scan-capture-sdf``)
   * - D1
     - On the 3.78 um row grid the four-pair lane column of ``plcrx8`` is 589.78 um plus
       four channels, 1,618 um with the 257.04 um channels of ``plcrx``, against a core of
       about 1,610 um that the flow's rule gives at 53% for eight lanes, by the estimate
       before synthesis. The macro placement stops
       (FLW 40), and the floorplan's own fit test, which leaves out the row rounding and
       the south room, never grows the core. A core grown for 257 um channels lands at
       about 51% placed.
     - serious
     - One procedure (``lane_column`` in ``flow/queries.tcl``), shared by the floorplan and
       the macro placement, lays the column out on the row grid with a south room,
       macros and gaps in whole rows, channels in whole rows and a north room equal to
       the south one. The floorplan stops with FLW 45 and the column's figures where the
       column outgrows the core. The core is sized with the part's measured cell growth of
       1.21 (row D9), which gives it 433 rows (1,636.74 um). The channel is 68 rows
       (257.04 um), two lanes at 62% local density, and the column takes 1,633.06 um of
       those rows (plan, section Derivative plcrx8).
     - The floorplan and placement of layout p05, 54.4% used at placement by
       ``make check-floorplan PART=plcrx8``. The case floorplan-tall-channel-case of
       ``make checks-cases``, in which 69-row channels (260.82 um) stop the floorplan with
       FLW 45 at 1,648.18 um of 1,636.74 um
   * - D2
     - The flow settings export the nickname of ``plcrx``, its kept 2,211 um die and its
       three channel heights for every build, and the Makefile, the sign-off makefile and
       the noise probes name its folders. An eight-lane netlist needs a larger die and
       stops at FLW 43, and dropping the kept die would move the die, macros and grid of
       ``plcrx``.
     - serious
     - Shared settings in ``flow/common.mk`` and one settings file for each part. Make's
       ``PART`` selects the design file, the settings, the build folder, the sign-off
       configuration and output and the run records (commit 3731884).
     - Layouts r19 and r20 of ``plcrx`` after the split, whose ``6_final.def`` and
       ``6_final.v`` equal those of release run full32 byte for byte, layouts r21 and r22 at
       commits 56dc127 and 7936ea4 likewise, and layouts p04 and p05 of ``plcrx8`` in folders of their own
   * - D3
     - The bench's watch list for the reset-during-write test names lanes 0 to 5 and sets
       nine macros, and the delay-file script numbers the mask 6, the preamble 7 and the
       combiner 8. At eight lanes the limits of lanes 6 and 7 merge into the arguments of
       the mask and the preamble, every argument is present, and the run passes with the
       top lane pair, farthest from the reset pad, never watched.
     - serious
     - Macros are numbered from the lane count (lanes 0 to N-1, mask N, preamble N+1,
       combiner N+2), the watch list follows the lane count, and the bench and the
       delay-file script fail when the delay file's lane macro count differs from the
       ``ID`` register's. Every script and check that named six lanes or nine macros
       follows the part in the same way, the enable-duty report and the nine-lane
       simulation build among them.
     - ``make reset-write PART=plcrx8`` on layout p05 (sign-off run p8s3), slow and fast,
       11 macros watched. The cases reset-write-lanes-case and reset-write-bench-lanes-case
       of ``make checks-cases`` (a lane macro missing from the netlist and delay file, and a
       delay-file lane count one below the part's), with check-floorplan-lanes-case and
       enable-duty-lanes-case
   * - D4
     - Moving the lane count out of the chip top is an RTL change after the freeze, with
       no row and no reason in the freeze table.
     - minor
     - A part package, listed first in each part's design file, gives synthesis, both
       simulators and the mutant and equivalence reads one count. The plan's freeze table
       has a row for commit 3731884 with its reason.
     - Synthesis of ``plcrx`` after the change, whose ``synth.v`` and ``registers.tsv``
       equal those of release run full32 byte for byte, and layouts r19 and r20
   * - D5
     - The top lane pair moves about 400 um further from the clock root, and the plan has
       no insertion estimate at eight lanes against the 3.0 ns limit.
     - minor
     - The plan estimates about 2.8 ns from the tree of ``plcrx`` (at most one more 16x
       buffer stage, about 0.2 ns), so the trunk and root stay. Past 3.0 ns the trunk and
       root would move, not the limit.
     - The routed tree of layout p05, 2.182 to 2.519 ns of insertion at slow against
       3.0 ns, and 0.337 ns of skew against 0.35 ns, 13 ps inside the limit
       (``make check-clock-report PART=plcrx8``, sign-off run p8s3)
   * - D6
     - The bench's run time and CI's time of about 20 minutes are budgeted for ``plcrx``
       alone, and the derivative adds a longer chirp and a second set of steps.
     - minor
     - CI runs its steps for both parts and prints each step's time. The bench step of
       ``plcrx8`` leaves out coverage and mutants, which that of ``plcrx`` keeps.
     - CI run ci18 in a fresh clone of 51d0aa0: 10 of 10 steps pass in 438 s, the five of
       ``plcrx8`` in 111 s. Sign-off's bench of ``plcrx8`` (12 runs) takes 22 to 28 s of
       simulation against the design file's 60 s, and that of ``plcrx`` 16 to 19 s against
       40 s
   * - D7
     - The 40 mW power target reads as a target of both parts, and eight lanes miss it
       (49.8 mW on the first full layout p04, sign-off run p8s2). The interface
       specification and the integration notes give the figures of six lanes alone, and
       one part's pinout table would overwrite the other's.
     - minor
     - The 40 mW target is the release target of ``plcrx`` only. The interface
       specification and the integration notes give the figures that depend on the lane
       count in a section Parts, and each part's pinout table stands between markers of
       its own.
     - Those sections, and ``make pinout`` for each part, which writes only between its
       own part's markers
   * - D8
     - The limits of ``plcrx8`` carry no die-area goal, so nothing in the lock holds its
       outline before its first layout.
     - minor
     - The goal is added to the lock from the outline that the part's synthesis and its
       measured cell growth give at 53% (2,373 um, 5.631 mm2), as it was for ``plcrx``
       after its first synthesis, because these fix the cell area on which the outline
       rests. Until then the floorplan checks' utilization band of 53 +/- 2% holds the
       outline at placement and after routing.
     - ``make check-floorplan PART=plcrx8``, 54.4% at placement on layout p05, and
       ``make check-floorplan-final PART=plcrx8``, 53.3% after routing
   * - D9
     - Layout p04 of ``plcrx8``, sized with the shared cell growth of 1.08, routes
       817,756 um2 of cells against the 675,470 um2 that synthesis gives with scan flops,
       1.21 times as much. Its core is 54.2% used at placement but 56.6% after routing,
       outside the band of 53 +/- 2%, and ``make check-floorplan-final PART=plcrx8``
       fails. ``plcrx`` grows as much (1.20 times on layout r16), which its kept die hides.
     - serious
     - ``plcrx8`` sizes its core with its own measured growth (``CELL_GROWTH`` = 1.21 in
       ``flow/plcrx8.mk``), which gives a core of 1,642.7 um and a die of 2,373 um at 53%.
       Its channels are sized for 63% local density (``LANE_CHANNEL_DENSITY`` = 0.63),
       because the channels of p04 held their routed lanes at about 66% and routed without
       a violation (plan, section Derivative plcrx8).
     - ``make check-floorplan-final PART=plcrx8`` on layout p05, 53.3% after routing, and
       ``make check-floorplan PART=plcrx8``, 54.4% at placement

Found in verification
---------------------

A probe of the BIST showed that a drop of ``bist_en`` for two core cycles during the
March let the run end with ``DONE`` after part of the March, and skip the hand-back of
the macros and the core soft reset. The ``bist`` run now drops the request early, in the
middle and near the end of the March, and checks that a whole new run follows. The fix
is listed in the plan under RTL freeze.

Three more came from the layouts of the closing runs. The scan chains are ordered by
place, and on layout r11 the ADC reset synchronizer's first stage fed a lockup latch as
well as its second stage, which sign-off's crossing check failed (run full12). The
stitching now keeps each synchronizer's two stages together. In shift and capture,
``rst_n`` bypasses its synchronizers, and the functional 8.68 ns bound on it missed
recovery by 0.261 ns there (tim26); the bound is one period of the 40 ns test clock in
those modes. The bench probed the released MISO pin 1 ns after ``spi_cs_n`` rose, which
only a netlist without delays meets; it now waits the 30 ns that the constraints and the
interface specification give the pad.

Three came from the reset network of release 1.0 (layout r12), which repair had built.
Timing-driven placement strung the 5,000 reset pins of the clk domain on chains of its
smallest buffers, because the functional constraints time that net only from its
synchronizer, so in shift and capture ``rst_n`` passed 58 cells and took 10.26 ns to the
last reset pin. The reset pad's buffer stood 300 um from the pad, round the lowest lane
macro, on a wire that the router's noise figure put at 0.99 of the supply. The layout had
no spare cells. Where the resets are synchronized and how test mode releases them is
unchanged, so the specification needs no new row. Layout r13 builds the reset tree by
script from buffers at the pads, in a channel below the macros, and places 432 spare
cells. ``make check-reset`` covers the depth (9 cells), the arrival in every mode and the
noise on every reset net, and the scan test on the final netlist pulses ``rst_n`` in test
mode and checks that every register behind it resets (``make scan-shift``, failing as it
must on a netlist whose ADC reset mux takes a constant, ``make scan-reset-case``).
