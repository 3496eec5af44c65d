Design review
=============

The plan was reviewed before design work against the requirements and the plan, and
again later on the plan alone. Each row is a failing case that they showed,
with the fix that the plan now carries and the test or run that covers it. Rows R and S
come from those reviews, and row V1 from a netlist test after the RTL freeze. Rows G
come from the review of the clock-gating change, held on the requirements and the
changed plan alone. Row T1 comes from a reading of release 1.5's records. Bench runs
are named by their plusargs.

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
