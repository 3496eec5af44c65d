PLC receiver plan
=================

The chip is the receive half of a narrowband chirp-spread power-line modem. An off-chip
12-bit ADC delivers 1.2 MS/s on its own data clock. The chip crosses each sample into the
115.2 MHz core, removes DC, blanks impulse noise, correlates the last L = 192 samples
against an up-chirp and a down-chirp, and turns the result into masked subband energies.
From those it finds the preamble timing, waits for the sync down-chirps and combines the
repeated data chirps into 8-bit soft values that the host reads over SPI. The chip is
built flat in IHP SG13G2 with a 50-pad 3.3 V ring. The receiver interface specification
gives everything that is seen at the pins and registers. This plan gives the structure
behind it and derives its sizes. The released part, ``plcrx``, has six lanes. Its
derivative ``plcrx8`` has eight and is built from the same RTL (section Derivative
plcrx8).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Work per sample
   * - ``adc_if``
     - adc_clk
     - Holds the ADC word, toggles a sample flag, drives ``afe_gain``
   * - ``fe_cdc``
     - clk
     - Synchronizes the flag, takes the held word, counts lost samples
   * - ``fe_dc``
     - clk
     - First-order DC tracker
   * - ``fe_blank``
     - clk
     - Envelope, threshold, blanking and hold-off
   * - ``corr_seq``
     - clk
     - One macro schedule for all lanes, host slots, zeroing after enable
   * - ``corr_lane`` x 6
     - clk
     - 32 taps of both chirps against its 32-sample slice, four MACs, eight result registers
   * - ``det_energy``
     - clk
     - Segment energies, subband mask, up and down sums
   * - ``det_sync``
     - clk
     - Preamble energy per timing offset, search, lock and sync
   * - ``comb``
     - clk
     - Combining of repeated data chirps, soft-value queue
   * - ``spi_target``
     - spi_sck
     - SPI shift registers, address and data holding registers
   * - ``spi_bridge``, ``regs``
     - clk
     - Address decode, registers, macro access for the host
   * - ``mbist``
     - clk
     - March C- on all nine macros through their BIST ports

Every macro sits behind a wrapper (``sram_64x64``, ``sram_256x32``, ``sram_512x32``) that
ties ``A_DLY`` high, clocks the BIST port from the functional clock and compares BIST
read data. Clock muxes, clock gates, synchronizers, reset synchronizers and pads are
wrappers too, so that the layout and constraints find them by name.

Pipeline and throughput
-----------------------

A sample arrives every 96 core cycles (115.2 MHz / 1.2 MHz). A pass of the pipeline is
started by the arrival itself, not by a free-running counter, because the ADC clock is
asynchronous and only nominally 96 core cycles long. Each stage may be busy for at most
80 cycles of one sample, which leaves 16 cycles for the ADC clock's tolerance and for the
two-stage synchronizer and edge detection of the crossing.

The lane pass is the longest stage. It makes 66 macro accesses: one read of the oldest
sample slot, one write of the incoming sample, and a tap read and a sample read for each
of the 32 tap indices. With the macro's one-cycle read and a register on its output,
the pass occupies the macro for 66 cycles and finishes its last accumulate a few cycles
later. The remaining cycles of the sample period are the host slot. The detector reads the
eight result registers of every lane, one value per cycle, which is 48 reads per sample.
It starts when segment 0 closes, so its busy time overlaps the pass. Each result register
holds its value until the same segment closes in the next pass, which gives the detector a
whole sample period for each segment. At 9 lanes it reads 72 values in that time.

The figure ``sample_cycles`` of the power-virus run is the longest busy time that the
chip's own ``SAMPLE_CYCLES`` register saw, and ``lost_samples`` is its ``LOST`` register.

Sizing
------

The lane count NUM_LANES is the one sizing parameter, 6 to 9. It sets the chirp length
(32 x NUM_LANES taps), the subband count (2 x NUM_LANES) and the macro count
(NUM_LANES + 3). The chip was planned at about 31,000 standard cells with 8 lanes. The
first synthesis of the whole chip, at the slow corner with the clock at 8.68 ns, gave
these counts (pads and macros included, 50 and NUM_LANES + 3 of them):

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - Cells
     - Registers
   * - 6
     - 33,302
     - 5,047
   * - 7
     - 36,412
     - 5,509
   * - 8
     - 39,379
     - 5,926
   * - 9
     - 42,834
     - 6,436

A lane is about 3,200 cells (492 registers, four MACs, eight result registers and the
result multiplexer), and the rest of the chip about 14,000: detector 3,200, combiner
2,800, preamble search 2,200, sequencer 700, and the front end, host interface, registers
and BIST. Six lanes come nearest the planned size, so NUM_LANES is 6. The chirp is then
192 samples, the band has 12 subbands and the chip has nine macros. Nothing was added or
removed to reach the size. The design works unchanged at 9 lanes, where the detector
needs 72 reads per sample period and is busy for 76 cycles.

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Reason
   * - Product
     - 18 bits signed
     - 6-bit tap times 12-bit sample, at most 2^16 in magnitude
   * - Segment sum
     - 22 bits signed
     - 16 products, at most 2^20 in magnitude
   * - Segment energy
     - 42 bits unsigned
     - I^2 + Q^2, at most 2^41
   * - Chirp energy
     - 46 bits unsigned
     - 2 x NUM_LANES segments, at most 18 x 2^41
   * - Macro words
     - 32 bits
     - Energies after ``ENERGY_SHIFT`` with saturation
   * - Soft value
     - 8 bits signed
     - Combiner sum after ``SOFT_SHIFT`` with saturation

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Accesses per sample
   * - Lane l
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Taps 0 to 31, sample window 32 to 63
     - 66
   * - Mask
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Subband mask per node
     - 1
   * - Preamble
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Aged energy per timing offset
     - 2
   * - Combiner
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Soft metric per symbol
     - 2 per data chirp

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Domain
   * - clk
     - ``clk``
     - 8.68 ns (func, bist), 40 ns (shift, capture)
     - Everything but the two below
   * - adc_clk
     - ``adc_clk``
     - 833.3 ns, asynchronous
     - ``adc_if``
   * - spi_sck
     - ``spi_sck``
     - 50 ns, asynchronous, bursts only
     - ``spi_target``

In test mode two clock muxes put the adc_clk and spi_sck domains on clk, and the reset
synchronizers are bypassed, so that every register shifts and captures on clk under the
control of ``rst_n``. ``spi_mosi`` and ``spi_cs_n`` reach their pins 5 ns before the
rising SCK edge, and in scan capture the same paths are timed against clk, whose hold needs
about 0.7 ns of delay at fast on them. The flow keeps both inputs out of its hold repairs,
which put 0.6 to 1.6 ns more than that at fast on these paths, and gives ``spi_mosi`` four
fixed delay gates after its pad (``flow/post_cts.tcl``): on r35 its setup is +1.680 ns at
slow and its capture hold +0.289 ns at fast. Capture times no path from ``spi_cs_n``.
The crossings between the three clocks are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - adc_clk
     - clk
     - Sample flag, held word
     - Two-stage synchronizer on the toggle flag; the word is held for a whole ADC period
   * - clk
     - adc_clk
     - Gain request, gain word, ADC soft reset request
     - Toggle request through a synchronizer, word held until the acknowledge
   * - adc_clk
     - clk
     - Gain acknowledge
     - Two-stage synchronizer on the toggle
   * - spi_sck
     - clk
     - Request toggle, address and write data
     - Two-stage synchronizer; holding registers stable until the acknowledge
   * - clk
     - spi_sck
     - Read data
     - Held in the clk domain from the acknowledge until the next request; taken at the
       fixed SCK edge 32, at least 100 ns after it is written

The SPI read path has a fixed budget of 16 dummy cycles (800 ns) from the address edge to
the edge that takes the data. The request needs at most three clk cycles to cross, and
waits at most one lane pass (about 70 cycles) for the host slot, then takes two cycles
for the read. That is about 75 cycles, or 650 ns, which leaves 150 ns.

``rst_n`` asserts asynchronously everywhere and is released through ``rst_sync`` in the
clk domain. The adc_clk domain's ``rst_sync`` takes the clk domain's reset, which follows
``rst_n`` at once and also falls on the first clk edge of a reset, so that the ADC domain
is reset even when ``adc_clk`` does not run during a short ``rst_n`` pulse. The SPI domain has no reset synchronizer, because SCK runs only
during frames. Its registers are held in reset while ``rst_n`` is low or ``spi_cs_n`` is
high and are released by the falling edge of ``spi_cs_n``. The host drives it within
20 ns of a falling SCK edge, so the release is timed as recovery with 5 ns to the next
rising edge, as ``spi_mosi`` is timed for setup. The address and data holding registers are not cleared by
``spi_cs_n``. They are reset with the bridge by the clk domain's reset, which is released
within three clk cycles of ``rst_n``, well inside the 50 ns that the host waits before its
first frame.

Scan test timing
~~~~~~~~~~~~~~~~

In shift and capture the tester drives ``scan_en`` like the other test inputs, from 0 to
10 ns after a rising edge of ``clk`` at the pad, a quarter of the 40 ns period. It falls
after the last shift edge of a load and rises after the capture edge, with no dead cycle.
The latest change leaves 30 ns to the next edge. The earliest must reach the 5,304 scan
enables and the 188 clock gates' test enables after the clock edge that it follows, so
the delay from the pad to each of them must exceed the clock's insertion there plus the
hold time, about 1.2 ns at the fast corner. The capture constraints leave ``scan_en``
free to time both edges, and the shift constraints hold it at 1.

Clock gating
~~~~~~~~~~~~

Most registers of the receiver take a new value once a sample (every 96 cycles), once a
segment or chirp, or only in the steps of the lane pass that load them. Their banks sit
behind clock gates, one gate for each bank, in the unit that owns the bank. Each gate is a
``clk_gate`` (the kit's latch-based ``sg13g2_slgcp_1`` with a test enable). Where every
register of a bank loads at every edge that its gate passes, the register has no enable
multiplexer. Banks that load only in part keep their select inside the gate: the
configuration registers by address, the queue by its write pointer, the search state by
its decision, the detector's sums by direction and the peak registers by the lock
condition. Where a bank has a synchronous clear (``pipe_clear``, or ``clear`` in the
preamble search), the clear is part of the gate's enable. ``pipe_clear`` is a register of
``regs`` on the free clock, high for four cycles after a core soft reset or while
reception is switched off.

The banks, their enables and their measured duty are in the table. Duty is the share of
core cycles in sign-off's virus window (one whole data chirp, 18,432 cycles, section Power
virus) in which the enable is high, measured on the RTL by ``make enable-duty`` (runs
record, the virus with the combiner's pass). Each lane has the same gates, so the lane
rows count one lane.

==========  ================  =========  ==============================================  ======  ==========================
Unit        Bank              Registers  Enable                                          Duty %  Gate
==========  ================  =========  ==============================================  ======  ==========================
each lane   ``chain_out``            13  ``load_oldest_q | pipe_clear``                    1.04  ``u_oldest_gate``
each lane   taps                     24  ``load_tap_q | pipe_clear``                      33.33  ``u_tap_gate``
each lane   ``sample``               12  ``load_sample_q | pipe_clear``                   33.33  ``u_sample_gate``
each lane   ``product``              72  ``mul_en_q | pipe_clear``                        33.33  ``u_product_gate``
each lane   ``acc``                  88  ``mac_en_q | pipe_clear``                        33.33  ``u_acc_gate``
each lane   ``segment[0:3]``         88  ``close_en_q & ~close_seg_q | pipe_clear``        1.04  ``u_segment_low_gate``
each lane   ``segment[4:7]``         88  ``close_en_q & close_seg_q | pipe_clear``         1.04  ``u_segment_high_gate``
each lane   ``rdata``                32  ``host_rd_qq | host_rd_last``                     0.02  ``u_rdata_gate``
det_energy  ``sum_up``               48  ``pipe_clear | result_start``, an up square      26.04  ``u_sum_up_gate``
det_energy  ``sum_down``             48  ``pipe_clear | result_start``, a down square     26.04  ``u_sum_down_gate``
det_energy  energies                 65  ``pipe_clear | finish``                           1.04  ``u_energy_gate``
det_energy  ``mask``                 32  ``mask_trail[1]``                                 1.04  ``u_mask_gate``
det_energy  ``host_rdata``           32  ``host_drop | host_trail[1]``                     0.07  ``u_host_rdata_gate``
det_sync    ``up``, ``down``         64  ``clear | energy_valid``                          1.04  ``u_up_down_gate``
det_sync    ``old_value``            32  ``clear | trail[1]``                              1.04  ``u_old_value_gate``
det_sync    ``aged``                 32  ``clear | trail[2]``                              1.04  ``u_aged_gate``
det_sync    ``new_value``            32  ``clear | trail[3]``                              1.04  ``u_new_value_gate``
det_sync    search state             77  ``clear | trail[4] | pkt_done``                   1.04  ``u_search_gate``
det_sync    peak                     41  ``trail[4]``                                      1.04  ``u_peak_gate``
det_sync    ``host_rdata``           32  ``host_drop | host_trail[1]``                     0.07  ``u_host_rdata_gate``
comb        ``metric``               32  ``pipe_clear | chirp_valid``                      0.01  ``u_metric_gate``
comb        ``old_value``            32  ``pipe_clear | trail[1]``                         0.01  ``u_old_value_gate``
comb        ``total``                32  ``pipe_clear | trail[2]``                         0.01  ``u_total_gate``
comb        push word                17  ``pipe_clear | synced & trail[3]``                0.01  ``u_push_gate``
comb        ``queue``               272  ``push_taken``                                    0.01  ``u_queue_gate``
comb        ``host_rdata``           32  ``host_drop | host_trail[1]``                     0.07  ``u_host_rdata_gate``
regs        configuration           126  ``config_write`` or the clk domain's reset           -  ``u_config_gate``
==========  ================  =========  ==============================================  ======  ==========================

The lanes hold 2,502 gated registers and the detector, preamble search and combiner 952.
The combiner's banks take one edge a chirp, which is one edge in the window (0.005%). The
``rdata`` gate stays open in the cycle after a read,
because ``rdata`` returns to zero then. The accumulators restart each segment by the
``mac_first_q`` select inside their gate, so the segment close needs no clear. The peak
registers have no clear at all. They hold the offset and energy of the last lock for the
host (``PEAK``), through soft resets and packets, and a new lock loads them again. The
configuration gate also opens while the clk domain's reset (the output of its reset
synchronizer, or ``rst_n`` itself in test mode) is low. That reset clears the bank
without an edge, and the open gate keeps the bank's clock defined in four-state
simulation. In ``det_energy`` the sums keep their up or down
select inside the gate, and the peak bank of ``det_sync`` keeps its lock condition, so that
the gate's enable stays a register output and a few gates.

These registers stay on the free clock:

- the macro port registers (``men_q``, ``wen_q``, ``ren_q``, ``addr_q``, ``din_q``,
  ``wr_sample_q``), whose timing against a fall of ``rst_n`` the interface specification
  states,
- each lane's ``result`` (22), which follows ``result_sel`` in every cycle of the
  detector's read, and the detector's square pipeline (89), whose enable would be high in
  half the cycles,
- the sequencer's step, pointer and command registers (147), which change in 72 of the 96
  cycles of a sample,
- trails, pulses, busy and idle flags and counters, which change in most cycles or are
  single bits,
- the front end, SPI bridge, status counters and MBIST (about 1,000 registers), whose
  enables are once a sample or once a host access but which take 3.9 mW of release 1.3's
  50.4 mW, and
- every synchronizer, whose stages must see every edge.

In shift mode ``scan_en`` drives each gate's test enable, so every chain register sees
every edge. In capture mode and in ``bist`` the gates follow their functional enables.
The enables come from scan registers (the lane's step registers, the trails), so a capture
pattern sets them like any other register. In ``bist`` the pipeline is held by
``bist_hold`` and its gates stay closed, while the MBIST controller and the macros' BIST
ports are on the free clock. A closed gate does not delay a reset: ``rst_n`` clears the
registers asynchronously, with or without an edge, and after its release every gated
register holds its reset value until its gate opens, exactly as a register with an enable
multiplexer would. The macro port registers and the enables of the host read path are
not gated. A host read meets a closed gate only at its read data register, whose gate
opens in the cycle in which the macro's data is valid (``host_trail[1]``) or the request is
dropped.

The layout puts each gate beside its registers. ``flow/clock_tree.tcl`` splits a gate
into clones that drive at most 24 registers each (``GATE_CLUSTER_SIZE``), places each clone
at the middle of its registers, and builds the tree behind each clone and each test clock
mux first. The trees from the clock pads are built after that, so that they balance the
gates, with the delay behind each gate known, against the free registers and the macro
clock pins. A gated register is then reached through the pad buffer, the tree's buffers
down to its clone, the clone and one level of buffers behind it. The 67 gates of the RTL
make 193 gates and clones in r35. A clone's registers lie on one side of every macro, since
a clone whose registers lay in two lane channels had its tree routed round two lane macros
(0.271 ns of clock slew in r32), and a run of fewer registers than a leaf cluster (8) that a
macro cuts off joins its neighbour's clone. Clones of 8 registers each took a buffer behind them
and doubled the power of the gates and the tree, and a single gate for a bank spread over
a lane ended 0.3 to 0.5 ns after the free registers (runs record, layout of the
clock-gated RTL). The tree is made of buffers alone, since the flow clones a tree's
inverters next to their loads after the tree is built.
The scan chains, stitched by place before the clones exist, take a lockup latch where
they pass from one gate's registers to another's.

Paths between banks under different gates, such as a product into its accumulator, share
their clock only above the two gates' clones, so the 5% derate of sign-off counts on the
clones and the buffers behind them as well. Sign-off times these paths like any other at
slow and fast.

A gate's enable must be stable from the gate's setup time before the rising edge at its
``CLK`` pin to its hold time after it, as the kit's Liberty gives them for
``sg13g2_slgcp_1``. Sign-off times both in every mode at slow and fast. The gate is
clocked earlier than its registers by its own delay and the buffers behind it (about
0.3 ns at slow), so its enable has that much less than a period. Each enable is a register
output and at most two gates, well inside that. For hold the offset helps: the enable's
source register is clocked about as late as other registers, after the gate, so its new
value reaches the gate that much after the gate's edge, and only the gate's hold time is
left to meet.

Reset distribution
~~~~~~~~~~~~~~~~~~

The resets are distributed by a tree of their own, which ``flow/reset_tree.tcl`` builds on
the global placement before repair. It finds the reset pins and the cells that pass a
reset on by query, from the ``rst_n`` and ``spi_cs_n`` pads:

- a 16x buffer at each pad's core-side pin, in the channel between the south core edge
  and the macros (48 um of wire from the ``rst_n`` pad);
- the two reset synchronizers, the SPI target's reset mux and its select gate as placed,
  with a 16x root buffer beside each reset mux;
- below each root, buffers of at most eight loads (4x at the leaves, 8x above them, 16x
  higher up), grouped within the areas that the macros and the blocked gaps between
  back-to-back lanes leave free, so that no branch runs round a macro;
- the ADC domain's synchronizer at the top of the clk domain's tree, so that it and its
  own tree add only their root's depth.

At most nine cells lie between the ``rst_n`` pad and any reset pin, and in shift and
capture, where ``rst_n`` bypasses the synchronizers, it reaches all 4,947 reset pins of
layout r35 within 3.11 ns at the slow corner (release run full33), against the 8.68 ns of
an asynchronous input. The 356 macro port registers have no reset (section RTL freeze,
commit bf62e96) and are not in the tree. The tree is kept from repair, and the wires above
the leaves have double spacing.
The synchronizers' other loads (the next scan flop) and the select gate's MISO enable go
behind buffers of their own, and a gate whose net feeds one reset mux and no other cell
that passes a reset on (the SPI select gate) drives it through a buffer of its own placed
beside the mux, so that the tree does not take the mux in as a leaf. A register that
reaches a reset mux through buffers passes the reset on like one that drives the mux, and
those buffers are taken out: in r31 a repair buffer between the ADC domain's synchronizer
and its mux hid the synchronizer, and the tree took it in as a leaf, 15 cells deep.
``make check-reset`` reports the depth, the arrival in every mode and the noise on every
reset net (Integration notes, "Reset network").

Floorplan
---------

The die is square and follows from the cell area at 53% core utilization. Synthesis with
scan flops gives about 603,000 um2 of cells, and the clock tree, hold buffers and repair
add about 8%, which makes 651,000 um2. With 512,000 um2 of macros the core needs
2.19 mm2, a square of 1,481 um. The I/O cells' inner edge lies 320 um inside the die edge
(70 um seal-ring offset, 70 um bond pad, 180 um I/O cell), and the core ring with the
straps to the supply pads takes 45 um more, so the core starts 365 um inside the die
edge and the die is 2,212 um square.

The floorplan follows the data flow from west to east. The front end sits at the west
edge, next to the ADC pads. The six lane macros (784 x 64 um) form a column in three facing
pairs: the lower macro of each pair is flipped (MX), so that both pin edges face the channel
between them, which holds those two lanes' logic. A channel is sized for 60% local density
from the lane area of the synthesis, 261 um. The pairs are back to back with 15 um between
them, blocked for placement. Lane 0 is at the bottom, nearest the clock pad. The column
and the east macros stand 15 um (four rows) above the south core edge, so that the buffers
of the south pads stand right at their pads. The mask,
preamble and combiner macros are placed east of the column, R0 or MX and never rotated, so
that their vertical Metal4 supply pins cross the horizontal Metal5 straps, with the
detector and combiner against the east ends of the channels. The 250 x 250 um keep-out at
the north-east core corner is a placement, routing and grid blockage on every layer.
Signals route on Metal1 to Metal5, and only Metal5 crosses the macros.

Layout figures
~~~~~~~~~~~~~~

The routed layout r35 of release 1.7 has these sizes (release run full33 and its own
checks). The README gives its other figures against their targets: slack, power, drop,
clock skew and insertion, reset arrival and utilization.

====================================== =================================================
Figure                                 Layout r35
====================================== =================================================
Die, core                              2,211 um square (4.89 mm2), core 1,480.32 x
                                       1,474.20 um (2.18 mm2)
Standard cells, area                   38,265 cells, 432 spares among them, 681,705 um2
Macros                                 9, 511,863 um2, in the places of the floorplan
Signal wire                            2.30 m on Metal2 to Metal5, 298,431 vias
Clock tree cells                       1,911, the 193 gates and clones among them
Reset to the last reset pin            9 cells
====================================== =================================================

The cell count is that of the standard cells in the final netlist without fill, as
sign-off counts them.

The clock tree is built by ``flow/clock_tree.tcl`` in two steps (section Clock
gating): the trees behind the gates and clones and the two test clock muxes, then the
trees from the clock pads, from a 16x root buffer beside the clk pad, which balance the
free registers, the macro clock pins and the gates. Each lane macro's clock pin arrives
inside the span of its lane's registers. The clock pads and ``test_mode`` get a buffer at
their pads, a clock driver whose estimated slew exceeds 0.16 ns on a branch or 0.18 ns at
the registers is sized up one step, and a driver whose net has pins above and below a
macro, which the router takes round the macro's end, gets a 16x buffer. A 16x driver still
over those slews gets a second 16x buffer beside it on the same input, which takes the
loads on one side of the net's longer span.

The constant pins of the macros (the lanes' bit masks and unused data bits, the BIST bit
masks and ``A_DLY``) take one tie cell for each run of at most 8 pins of one macro and one
polarity within 25 um along the pin edge: 252 tie cells for 1,047 pins, where the layout
tool's repairs give each pin its own. ``flow/tie_groups.tcl`` groups them on the routed
layout, so that no other cell moves, and the nets whose pins changed are routed again
(``runs/r16_ties.rst``). ``make tie-nets`` reports the routed length of these nets, 52 um at
most on r35, beside those of the tie nets at register reset pins.

Spare cells
~~~~~~~~~~~

The layout holds 54 groups of spare cells for a later fix in metal only, 432 cells in all
(about 1% of the cells), and 162 tie cells. ``flow/spare_cells.tcl`` places them on the
global placement:

======================= ====================== =======
Cell                    Kind                   A group
======================= ====================== =======
``sg13g2_inv_2``        Inverter               1
``sg13g2_inv_4``        Inverter               1
``sg13g2_nand2_2``      NAND2                  1
``sg13g2_nor2_2``       NOR2                   1
``sg13g2_a21o_2``       AND-OR                 1
``sg13g2_mux2_2``       2-input mux            1
``sg13g2_buf_4``        Buffer                 1
``sg13g2_sdfrbpq_1``    Scan flop with reset   1
``sg13g2_tielo``        Tie low                3
======================= ====================== =======

Fifty groups stand on a grid of 150 um over the core, where a point lies at least 20 um
from every macro and blockage, and four more at the middle of the cells of the detector,
the combiner, the front end and the SPI logic. In layout r13, 24 of the grid's groups
start in the three lane channels (12, 6 and 6 from the lowest), and the script stops if a
channel has none. Every input is tied low through the group's tie cells (the flop's clock
and reset too), the outputs are open, and the cells are named ``spare_<group>_<kind>``.
They are kept from repair and lie on no scan chain.

Power grid and IR budget
------------------------

The limit is 2% (24 mV) of static drop on each rail at 1.25 times the power-virus power.
Drop is linear in current, so the limit at the virus's own power is 2 / 1.25 = 1.6%
(19.2 mV), which is the sign-off limit ``ir_drop_pct``. A clock buffer's delay follows the
voltage across it, so its limit is the VDD drop plus the VSS rise at its pins: 1.5% of
1.2 V at 1.25 times the power is 18 mV, or 14.4 mV at the virus's own power.

Only Metal5 and the top metals cross the macros, so the lane channels get their supply
from Metal5 straps that run over the macros to the TopMetal1 straps above. The west edge
has no core supply pad and the keep-out takes grid from the north-east corner, so both are
fed from the straps of the other three edges.

Power virus
~~~~~~~~~~~

The power-virus run (``+test=virus``) is the workload of sign-off's power figure and of
the static drop. It loads taps that alternate for full toggle, sends full-scale
pseudo-random samples from the testbench's own generator, keeps the blanker computing
without blanking, sets ``LOCK_TH`` to 0 so that the search locks as soon as it may, queues
a soft value at every data chirp (``REPEATS`` 1) and reads every macro kind over SPI back
to back. The table gives the highest rate of each macro and register bank in reception,
the state in which it occurs, and what one phase of the run (192 passes, one chirp) holds.

==================================  ===========================  ==========  ===============
Macro or bank                       Highest rate                 State       In 192 passes
==================================  ===========================  ==========  ===============
Lane macros (6)                     66 accesses a sample         every       12,672 each
Lane step banks (taps, ``sample``,  32 loads a sample            every       6,144 each
``product``, ``acc``)
Lane ``chain_out`` and segments     1 load a sample              every       192
Mask macro                          1 read a sample              every       192
Detector sums                       25 loads a sample            every       4,800
Detector energies and ``mask``      1 load a sample              every       192
Preamble macro                      2 accesses a sample          every       384
Preamble search banks               1 load a sample              every       192
Maximum and its offset              1 load a sample              search      up to 192
Combiner macro                      2 accesses a chirp           data        2
Combiner banks (``metric``,         1 load a chirp               data        1
``old_value``, ``total``, push)
Soft-value queue                    1 push a chirp (``REPEATS``  data        1
                                    0 or 1)
Host read data (each unit)          1 load a host read           every       as read
==================================  ===========================  ==========  ===============

The three states of the receiver exclude each other. The combiner works only in data,
and the search's maximum and its offset change only in search. Every other rate is the
same in every state, because each pass reads and writes its preamble word and each gate
of the preamble search opens once a pass whatever the state. The run therefore has two
phases of one whole period each. The search phase is the second search period
(``PRE_MIN`` 2), passes 192 to 383, whose preamble reads return what the first period
wrote and whose last pass locks. The data phase starts 8 passes into data and holds
exactly one combiner pass. Sign-off's window (FIGURE ``virus_start_ns`` to
``virus_end_ns``) is the data phase, since it holds every macro at its highest rate. The
search phase (FIGURE ``virus_search_start_ns`` to ``virus_search_end_ns``) is recorded by
``make virus-ir VIRUS_PHASE=search`` to show where it stands against the data phase. The
testbench fails a phase that holds fewer than 192 lane passes or preamble word updates, or
a data phase without a combiner pass, and compares the soft values, combiner words and
preamble words with its model after the run. A window runs from one ADC edge to another,
and a pass takes effect about 1 us after its edge, so the window holds the chip's work of
192 consecutive passes, one pass later than the model's.

RTL freeze
----------

The RTL was frozen at commit 2c3eaa0. The first routed layout of that RTL had a core of
1,481 x 1,478 um (2.19 mm2) and a die of 2,212 um square (4.89 mm2). Later changes to the
RTL need a reason from a report, a review or a failing test, and the table gives each.

=========  ===========================================================================
Commit     Change after the freeze, and its reason
=========  ===========================================================================
c6b9e97    A drop of ``bist_en`` during the March ends the run without ``DONE``, so that
           the request starts a whole new run. The abort checks of the ``bist`` run failed without it:
           after a 20 ns drop, ``DONE`` rose 6 cycles later on a partial March.
bf62e96    The address, data and mask registers of the nine macro ports (``addr_q`` and
           ``din_q`` in the six lanes, the mask, preamble and combiner ports, and
           ``wr_sample_q`` in each lane) lose their asynchronous reset, and the enables
           keep it. The clears of a port's address and enables reach the macro within
           0.2 ns of each other, in either order, so a fall of ``rst_n`` can change an
           address pin inside its hold time at an edge that still writes, and the write can
           land on another word and damage a tap or mask word. The reset-during-write test
           with the layout's delays (runs record, falls of rst_n during macro writes) fails
           on layout r13 at both corners on every port. Synthesis of the changed RTL keeps
           every register under its name, 356 of the 5,298 without a reset, so layout r13
           takes the change by a metal-only ECO that ties those flops' reset pins high.
a0b0d68    Clock gates on 66 more register banks (section Clock gating). Sign-off's power run
           on layout r14 of release 1.3 gave 50.44 mW in the virus window, of which the
           registers took 23.76 mW and the clock tree 7.62 mW, and the enables of the
           planned banks were high on 22% of their edges (runs record, power by unit and
           enable duty). The change needs a new layout, r15, on release 1.3's floorplan.
3731884    The lane count moves from the default of the chip top's parameter into a part
           package (``plcrx_part_pkg`` in ``rtl/part_plcrx.sv`` and ``rtl/part_plcrx8.sv``),
           and every unit's default reads it. The derivative ``plcrx8`` needs eight lanes from
           the same RTL without a copied module. Synthesis of ``plcrx`` after the change gives
           ``synth.v`` and ``registers.tsv`` equal byte for byte to those of release run
           full32, and layouts r19 (on this commit) and r20 (on commit 1839497) give
           ``6_final.def`` and ``6_final.v`` equal byte for byte to full32's (release 1.6,
           layout r16), so ``plcrx`` is unchanged.
f868b79    The combiner ends a round at a symbol at or past ``SYMBOLS`` - 1 and treats a
           round at or past ``REPEATS`` - 1 as the last. A ``FRAME`` write that lowered
           either limit during a packet was met only after the counter wrapped, about 500
           chirps later, with ``LOCKED`` set and the queue overflowing. The blanker copies
           every ``BLANK`` field and ``BLANK_EN`` once per sample, as the sample crosses, and
           judges and updates the sample with that copy. A ``BLANK`` write one to three cycles
           before a compare mixed the old ``ENV_SHIFT`` with the new ``FACTOR`` and
           ``FLOOR`` and blanked 28 of 32 good samples. The bench runs ``frame_lower`` and
           ``blank_write`` fail on the RTL before this commit and pass on it, in both parts.
=========  ===========================================================================

Derivative plcrx8
-----------------

``plcrx8`` is the receiver as first planned, with eight lanes, a chirp of 256 taps,
16 subbands and 11 macros. It is built from the RTL and scripts of ``plcrx`` and keeps its
pinout, clocks, modes, interface and targets, on a square outline of its own at 53% core
utilization. The 40 mW power target is the release target of ``plcrx`` only. Adding the
part left the netlist and layout of ``plcrx`` as they were (section RTL freeze, commit
3731884).

Part selection
~~~~~~~~~~~~~~

You select the part with make's ``PART``, ``plcrx`` by default or ``plcrx8``. The part
package ``plcrx_part_pkg`` sets ``NUM_LANES`` and is listed first in the part's design
file, so synthesis, both simulators and the mutant and equivalence reads all see one lane
count. The ``ID`` register reports it in bits 15:8.

.. list-table::
   :header-rows: 1

   * - Item
     - ``plcrx``
     - ``plcrx8``
   * - Part package
     - ``rtl/part_plcrx.sv``
     - ``rtl/part_plcrx8.sv``
   * - Design file
     - ``design.json``
     - ``design_plcrx8.json``
   * - Layout settings
     - ``flow/common.mk`` and ``flow/plcrx.mk``
     - ``flow/common.mk`` and ``flow/plcrx8.mk``
   * - Build folder
     - ``build/flow``
     - ``build/plcrx8/flow``
   * - Sign-off configuration
     - ``signoff/plcrx.toml``
     - ``signoff/plcrx8.toml``
   * - Sign-off output
     - ``build/signoff/plcrx``
     - ``build/signoff/plcrx8``
   * - Run records
     - ``runs/``
     - ``runs/plcrx8/``

Both sign-off configurations take their shared settings from ``signoff/receiver.toml``.
The settings file of ``plcrx`` keeps its nickname, its kept die of 2,211 um and its three
channel heights. That of ``plcrx8`` gives its own nickname, cell growth, channel density,
lane channel and capacitance margin, and the die and the east channels follow from its
cells.

Sizes
~~~~~

Both parts are synthesized with the same settings. The table gives each unit's cells from
the synthesis report, its registers counted from the synthesis's register list (column
``instance``, by the name after ``u_core.``), and its cell area with scan flops and the
part's growth, as the floorplan sizes the core and channels. The growth is 1.08 for
``plcrx`` and 1.21 for ``plcrx8`` (section Outline). The netlists are those of layouts r20
and p05, and the areas come from the floorplan logs of build fpunits_plcrx and of layout
p05. The floorplan lists no area for the core's glue logic, so that row is the
total less the units. The top lane has 12 registers fewer than the others, because its
chain output drives nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells, ``plcrx``
     - Cells, ``plcrx8``
     - Registers, ``plcrx``
     - Registers, ``plcrx8``
     - Area, ``plcrx``, um2
     - Area, ``plcrx8``, um2
   * - Each lane (6 or 8)
     - 2,578 to 2,609
     - 2,583 to 2,640
     - 481 to 493
     - 481 to 493
     - 54,799 to 55,734
     - 61,432 to 62,699
   * - ``u_det_energy``
     - 3,418
     - 3,409
     - 380
     - 376
     - 57,415
     - 64,005
   * - ``u_comb``
     - 2,527
     - 2,507
     - 502
     - 502
     - 54,301
     - 60,613
   * - ``u_det_sync``
     - 2,048
     - 2,074
     - 353
     - 353
     - 40,819
     - 45,974
   * - ``u_regs``
     - 1,642
     - 1,683
     - 298
     - 298
     - 33,791
     - 38,275
   * - ``u_fe_blank``
     - 1,361
     - 1,370
     - 139
     - 139
     - 22,155
     - 24,909
   * - ``u_spi_bridge``
     - 782
     - 790
     - 199
     - 199
     - 19,176
     - 21,555
   * - ``u_corr_seq``
     - 719
     - 732
     - 147
     - 149
     - 15,725
     - 18,016
   * - ``u_fe_dc``
     - 734
     - 719
     - 99
     - 99
     - 13,233
     - 14,714
   * - ``u_spi_target``
     - 352
     - 352
     - 122
     - 122
     - 10,454
     - 11,706
   * - ``u_mbist``
     - 274
     - 282
     - 76
     - 78
     - 7,054
     - 8,116
   * - ``u_adc_if``
     - 60
     - 60
     - 22
     - 22
     - 1,854
     - 2,083
   * - ``u_fe_cdc``
     - 50
     - 51
     - 17
     - 17
     - 1,483
     - 1,651
   * - Reset synchronizers, each of 2
     - 3
     - 3
     - 2
     - 2
     - 159
     - 178
   * - Clock muxes, each of 2
     - 1
     - 1
     - 0
     - 0
     - 22
     - 24
   * - Core glue logic
     - 567
     - 609
     - 0
     - 0
     - 5,298
     - 6,418
   * - Chip top, pads included
     - 52
     - 52
     - 0
     - 0
     - in the pad ring
     - in the pad ring
   * - Total
     - 30,163
     - 35,594
     - 5,304
     - 6,290
     - 616,312
     - 817,319

The two more lanes account for 5,327 of the 5,431 more cells and for all of the 986 more
registers. The rest of the chip changes by about 100 cells.

Outline
~~~~~~~

The outline is derived as for ``plcrx`` (section Floorplan), but with the cell growth that
the part was measured to take. Synthesis gives 675,470 um2 of cells with scan flops.
Layout p04, sized with the shared growth of 1.08, routed 817,756 um2 of cells, 1.21 times
as much. Its core was 54.2% used at placement but 56.6% after routing, outside the band of
53 +/- 2%, and the check of the routed layout (``make check-floorplan-final PART=plcrx8``)
failed on it. ``plcrx`` grows as much (683,729 um2 on layout r16 against 570,659 um2 from
synthesis, 1.20 times), which its kept die hides. ``plcrx8`` therefore sizes its core with
its own growth, ``CELL_GROWTH`` = 1.21 in ``flow/plcrx8.mk``.

With that growth the cells take 817,319 um2 and the macros 612,841 um2 (eight 64x64, one
256x32 and two 512x32), so the core at 53% is sqrt((817,319 + 612,841) / 0.53) = 1,642.7 um
on a side. The pads' inner edge and the core ring take 365 um on each side, which makes the
die 2,373 um square (5.631 mm2). ``plcrx`` keeps its die of 2,211 um (4.889 mm2). The core
is 1,642.56 um wide, and on the die's row grid of 3.78 um its rows span 433 rows
(1,636.74 um).

Lane column
~~~~~~~~~~~

The lane column holds four facing pairs, with lane 0 at the bottom, nearest the clock pad
and the front end. One procedure (``lane_column`` in ``flow/queries.tcl``) lays it out on
the row grid for both the floorplan and the macro placement, so the two always agree. From
the south core edge up, the column is made of these parts:

.. list-table::
   :header-rows: 1

   * - Part of the column
     - Rows
     - Height, um
   * - South room, for the south pads' buffers
     - 4
     - 15.12
   * - Lower macro of each pair (MX), 4 in all
     - 18
     - 68.04
   * - Channel of each pair, 4 in all
     - 68
     - 257.04
   * - Upper macro (R0) and the 15 um gap above it, lower 3 pairs
     - 21
     - 79.38
   * - Upper macro of the top pair
     -
     - 64.36
   * - North room, equal to the south one
     - 4
     - 15.12
   * - Column
     -
     - 1,633.06

The channel height is the one free choice. The channels of ``plcrx8`` are sized for 63%
local density (``LANE_CHANNEL_DENSITY`` = 0.63), where ``plcrx`` takes 60%, because the
64-row channels (241.92 um) of layout p04 held their routed lanes at about 66% and routed
without a violation. At the macro placement a lane has at most 62,499 um2 of cells with scan
and growth. Two such lanes under the 784.48 um lane macro need at least 67 rows at 63%, and
the channel is the tallest that the core's rows allow, 68 rows (257.04 um, as in ``plcrx``),
which the two lanes fill at 62%. The column then takes 1,633.06 um of the 1,636.74 um of
rows. A 69-row channel (260.82 um) would need 1,648.18 um.

A column that does not fit stops the floorplan with error FLW 45 and its figures. The case
floorplan-tall-channel-case of ``make checks-cases`` builds the floorplan of ``plcrx8`` with
69-row channels and stops with this message::

   The lane column of 8 lanes needs 1648.18 um with 260.82 um channels (69 rows), 15.12 um rooms and 15.00 um gaps, more than the 1636.74 um core at 53%.

At placement the core of layout p21 is 54.4% used (``make check-floorplan PART=plcrx8``,
with 702,236 um2 of cells times 1.21 and 612,841 um2 of macros in 2,688,444 um2). After
routing it is 53.1% used (``make check-floorplan-final PART=plcrx8``, with 815,252 um2 of
cells and the same macros and core, run p8s8). Both are inside the band of 53 +/- 2%.

East column and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The east macros stand as in ``plcrx``. The combiner macro (MX) and the preamble macro (R0)
face a channel that holds the combiner and the preamble search, and the mask macro (MX)
stands back to back with the preamble macro, facing the detector's channel above it. Each
channel is sized from its units' area at 63%, the channel density of ``plcrx8``, over the
width east of the lane column, which gives 234.36 um and 139.86 um, where ``plcrx`` keeps
287.28 um and 173.88 um. The macro placement of layout p21 puts the macros' lower-left
corners here:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x, um
     - y, um
   * - Lane 0
     - MX
     - 495.36
     - 381.78
   * - Lane 1
     - R0
     - 495.36
     - 706.86
   * - Lane 2
     - MX
     - 495.36
     - 786.24
   * - Lane 3
     - R0
     - 495.36
     - 1,111.32
   * - Lane 4
     - MX
     - 495.36
     - 1,190.70
   * - Lane 5
     - R0
     - 495.36
     - 1,515.78
   * - Lane 6
     - MX
     - 495.36
     - 1,595.16
   * - Lane 7
     - R0
     - 495.36
     - 1,920.24
   * - Combiner
     - MX
     - 1,590.72
     - 381.78
   * - Preamble
     - R0
     - 1,590.72
     - 808.92
   * - Mask
     - MX
     - 1,590.72
     - 1,016.82

The 250 x 250 um keep-out takes the north-east core corner from (1,757.84, 1,753.40) to
(2,007.84, 2,003.40) on every layer. Nothing moves in ``plcrx``.

Pads and power grid
~~~~~~~~~~~~~~~~~~~

The pads are those of ``plcrx``, the same 50 on the same edges and in the same order, with
two VDD and two VSS pads on each of the north, south and east edges. Their coordinates
follow the larger die, so each part has its own pinout table in the integration notes.

The grid keeps the straps and pitches of ``plcrx``: TopMetal1 4 um wide on a 40 um pitch,
TopMetal2 4.5 um on 40 um and Metal5 2.5 um on 16 um. The pitch over the lane column is
judged before routing from an estimate of the virus power. The 39.6 mW of ``plcrx`` on
layout r16, scaled by the lane count and the longer chirp, gives about 48 mW, and at the
drop per milliwatt of that layout (2.22 mV at 39.6 mW) that is about 2.7 mV of static drop
against the limit of 19.2 mV (1.6%), so the pitch of ``plcrx`` holds. On layout p21
sign-off's power in the virus window is 49.50 mW and its static drop 2.76 mV (0.23%) on VDD
(run p8s8, subsection Sign-off figures).

Clock tree
~~~~~~~~~~

The top of the top lane pair stands about 1,620 um above the south core edge, where that of
``plcrx`` stands about 1,210 um, so the trunk from the root beside the ``clk`` pad grows by
about 400 um. The insertion was estimated against its limit of 3.0 ns before clock tree
synthesis, from the tree of ``plcrx``. Its routed insertion at the slow corner was
2.36 to 2.59 ns on layout r16 (release 1.6), and the 16x buffer stages of its trunk drove
nets of 550 to 1,160 um at 0.15 to 0.2 ns a stage. About 400 um more trunk therefore costs
at most one more stage, about 0.2 ns, which gives about 2.8 ns. That is under 3.0 ns, so
the trunk and root stay as in ``plcrx``.

The routed tree of layout p21 gives these figures for ``clk`` in func (``make
check-clock-report PART=plcrx8`` on the extraction of sign-off run p8s8):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, ns
     - Mean, ns
     - Skew, ns
   * - slow
     - 2.141 to 2.448
     - 2.269
     - 0.307
   * - typical
     - 1.361 to 1.593
     - 1.454
     - 0.231
   * - fast
     - 0.913 to 1.088
     - 0.979
     - 0.175

The insertion stays well under the limit of 3.0 ns, but the skew at slow leaves only 43 ps
to its limit of 0.35 ns. Shift and capture give the same insertion and skew over all 6,289
registers. At slow the skew of ``adc_clk`` is 0.069 ns and that of ``spi_sck`` 0.029 ns. The worst
slew on a clock path is 0.240 ns at slow against the limit of 0.250 ns (``make
check-clock-slew``), and the supply drop at the 2,426 cells of the tree is at most 5.21 mV
against its limit of 14.4 mV (``make check-clock-ir``).

Repair
~~~~~~

The repairs of ``plcrx8`` keep 15% of each pin's capacitance limit in hand (``CAP_MARGIN`` =
15 in ``flow/plcrx8.mk``). Sign-off reads the slow corner at 1.12 times the extracted
capacitance, and the repair after routing leaves loads as they are, so a pin that the
earlier repairs leave close to its limit can fail at sign-off. Layout p02, repaired without
the margin, left one ``sg13g2_buf_1`` (``load_slew9275``) at 324 fF of its 300 fF in sign-off
run p8s1. Layout p04 passed every capacitance limit (run p8s2).

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The 6,289 flops of ``plcrx8`` form chains of 3,144 and 3,145, with 42 and 43 lockup
latches (85 in all). ``plcrx`` has chains of 2,651 and 2,652 with 23 and 46 lockup latches
(69 in all). Both figures come from the final netlists of layouts p21 and r35 (``make
scan-shift`` in runs p8s8 and full33).

Layout p21 holds 71 groups of the spare cells of section Spare cells, 67 on the grid and
four beside the detector, the combiner, the front end and the SPI logic. They make 568
spare cells, with 213 tie cells, and none of them is used (floorplan check, run p8s8).

Sign-off figures
~~~~~~~~~~~~~~~~

Layout p21 of commit f7f694b was signed off in every mode at slow, typical and fast (run
p8s8, with every own check of ``make signoff``). The verdict is SIGNOFF OPEN, the routing
tool row, which ``plcrx`` shares, being the only open item, and every own check passes
(``runs/plcrx8/README.rst``). The README gives the figures of ``plcrx`` on layout r35.

=================================== ==================================
Figure                              ``plcrx8`` (p21, p8s8)
=================================== ==================================
Setup at slow, func and bist        +0.317 ns
Setup at slow, shift and capture    +7.54 ns
Hold at fast, every mode            +0.160 ns
clk skew and insertion at slow      0.307 ns, 2.141 to 2.448 ns
Clock-path slew at slow             0.240 ns
Power on the virus window           49.50 mW
Static drop, VDD and VSS            2.76 mV and 2.44 mV
Virus drop at 1.25 times            4.87 mV VDD, 4.44 mV VSS
Clock-buffer drop                   5.21 mV
Cells, synthesis and layout         35,552 and 45,343
Utilization, placed and routed      54.4% and 53.1%
Die                                 2,373 um, 5,631,129 um2
Coverage, lines and branches        99.0% and 97.8%
Mutants, all and control            26 of 30, 19 of 20
Reset to the last reset pin         9 cells, 2.84 ns in shift and capture
=================================== ==================================

The synthesis cell counts are sign-off's, which leave out the pad cells that the synthesis
report counts. The layout counts are the standard cells of the final netlist without fill.
