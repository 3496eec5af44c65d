Integration notes
=================

The receiver is delivered as a complete chip: core, 50-pad ring, seal ring and metal fill
in one GDS, with the top cell ``plcrx_chip``. You place it on a reticle or a multi-project
wafer as it is. The pins, registers and timing that a board designer needs are in the
receiver interface specification. The chip comes as two parts from one design, ``plcrx``
with six lanes and ``plcrx8`` with eight, which share the top cell, the pins and the pad
order (section Parts).

Hand-off views
--------------

``make handoff`` writes the views of the routed layout in ``BUILD`` (``build/flow``, or
``build/plcrx8/flow`` with ``PART=plcrx8``, unless you give another) to its ``handoff``
folder, or to the folder that you name with ``HANDOFF``, and then reads them back. The
views of both parts have the same file names, so keep each part's in its own folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS with seal ring and fill
     - ``plcrx_chip.gds``
     - The routed layout streamed with the kit's cells and pads, seal ring and fill merged
   * - Abstract
     - ``plcrx_chip.lef``
     - The routed layout: each pin at its bond pad on TopMetal2, the supplies as power and
       ground pins, obstructions over the rest of the die
   * - Timing views
     - ``plcrx_chip_slow.lib``, ``plcrx_chip_typ.lib``, ``plcrx_chip_fast.lib``
     - One layout-tool session for each corner, with only that corner's views and
       parasitics loaded, from the func constraints without the inputs' driving cell
   * - Netlist
     - ``plcrx_chip.v``
     - The routed layout with scan, clock tree and antenna diodes. Cells without a timing
       view (bond pads, pad fillers, corners) and the core fill cells are left out.
   * - Parasitics
     - ``plcrx_chip_slow.spef``, ``plcrx_chip_typ.spef``, ``plcrx_chip_fast.spef``
     - One extraction of the routed layout with the kit's rules, scaled for each corner
   * - Constraints
     - ``plcrx_func.sdc``, ``plcrx_shift.sdc``, ``plcrx_bist.sdc``, ``plcrx_capture.sdc``
     - Each mode's constraints resolved on the netlist into one file

The three corners are those of sign-off.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - SRAMs
     - Capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typ
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

The kit has one extraction model, so the slow and fast parasitics are the nominal
extraction with every capacitance scaled by the spread at which sign-off times those
corners. The factor stands in the file's ``*C_UNIT`` line, with a comment above it, and
resistance is nominal in all three files. Via resistance is taken from the kit's
technology LEF, because the platform's RC settings give the vias a tenth of it. Note that
the layout tool's extraction reads more capacitance than sign-off's: on layout r35 the
nominal total is 367.5 pF against 348.9 pF (release run full33), so func setup at the
slow corner reads +0.232 ns with these files where sign-off reports +0.253 ns.

Each constraints file is the project's SDC of that mode, read on the hand-off netlist with
propagated clocks and written back, so that its variables, conditions and sourced files
are resolved into plain commands. The bound to the MISO bond pad's pin drops out, since
the netlist has no bond pads. The inputs' driving cell (``sg13g2_buf_4``) names no
library, so each file reads at every corner.

The timing views model the chip in func mode, with ``test_mode`` and ``scan_en`` low, so
``scan_out[1:0]`` has no arcs in them. They do not carry the path exceptions that name an
end point or a capturing clock, such as the bounds on the level outputs, on ``spi_miso``
and between the clocks, so those paths can read tighter in the views than in the
constraints. Every supply of the views, ``IOVDD`` included, is mapped to the corner's core
voltage. Take the I/O supply from the Pads column above instead.

Read-back
~~~~~~~~~

After writing, ``make handoff`` reads the views as you would and fails on any read error,
on any warning of an object that was not found, on a driver without parasitics, and on a
port that one view has and another lacks. The layout tool reads the abstract over the
kit's technology LEF and the three timing views. The timer (OpenSTA) reads each timing
view, then links the netlist to the kit's views of the same corner, reads that corner's
parasitics and the func constraints, and times the chip. Every port that a mode's
constraints name must be in the other views. The supplies (``VDD``, ``VSS``, ``IOVDD``,
``IOVSS``) stay out of that comparison, because the netlist has no supply ports.
``make handoff-read`` repeats the read-back on views that are already written, and
``make handoff-case`` shows it failing on an abstract without its ``spi_miso`` pin.

On layout r35 (release run full33) the read-back compared 34 signal ports over the
abstract, the three timing views and the netlist, found the same 34 in each mode's
constraints, left no driver without parasitics but the 432 open outputs of the spare
cells, and timed func as follows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
   * - slow
     - +0.232 ns
     - +0.476 ns
   * - typ
     - +2.808 ns
     - +0.278 ns
   * - fast
     - +3.411 ns
     - +0.165 ns

Power-virus stimulus
~~~~~~~~~~~~~~~~~~~~

The power-virus stimulus is the testbench run ``+test=virus``. It loads taps that
alternate for full toggle, sends full-scale pseudo-random samples, keeps the blanker
computing, reads every macro kind over SPI back to back, and takes the receiver through
search into data. Its window (FIGURE ``virus_start_ns`` to ``virus_end_ns``) is one whole
data chirp of L samples (192 in ``plcrx``, 256 in ``plcrx8``), in which every lane, the
mask and preamble macros and the combiner work at their highest rates (plan, section Power
virus). Sign-off's power and
static drop use the activity of the final netlist in that window. ``make virus-ir``
records the same window on the final netlist and reports the static drop of each rail at
the virus's power and at 1.25 times it, with the clock cells' drop, and
``make virus-ir VIRUS_PHASE=search`` does so for the run's search phase.

Bonding, supplies and bring-up
------------------------------

Bond every one of the 50 pads. Each bond pad is 70 x 70 um on TopMetal2, with its centre
given in the pinout below, and the seal ring lies 70 um inside the die edge. Supply 1.2 V
to every VDD pad and 3.3 V to every IOVDD pad, with the grounds VSS and IOVSS at 0 V. The
core of ``plcrx`` draws about 40 mW in the power-virus workload at the typical corner,
and that of ``plcrx8`` about 50 mW, as sign-off's power check measures them on the layouts
handed off (section Parts). The 40 mW power target is that of ``plcrx`` only. The chip
has no on-chip regulator or power-on reset.

Bring the chip up in this order:

1. Apply both supplies, with ``rst_n`` low, ``test_mode``, ``scan_en`` and ``bist_en``
   low and ``spi_cs_n`` high.
2. Start ``clk`` at 115.2 MHz. ``adc_clk`` (1.2 MHz) may start with it or later, but must
   run before the receiver is enabled.
3. Hold ``rst_n`` low for at least 100 ns, then raise it. Wait at least 50 ns before the
   first SPI frame.
4. Load the lane taps and masks over SPI, set the thresholds, and set ``CTRL.RX_EN``.
5. Wait for ``sts_irq`` and read the soft values from ``SOFT``, as the interface
   specification describes.

Memory BIST can run at any time after reset with ``test_mode`` low: raise ``bist_en``
and wait for ``sts_irq``. Afterwards every macro word is zero, so load the taps and masks
again.

Pad ring
--------

Each edge carries the pads that the interface specification lists for it. The twelve
core supply pads, two VDD and two VSS on the north, east and south edges, feed the core
ring on TopMetal1 and TopMetal2. The west edge carries only the ADC pins and one IOVDD and
IOVSS pair, so the ADC end of the core is fed through the grid. The I/O supply needs
3.3 V on IOVDD and the core supply 1.2 V on VDD.

Pinout
------

The chip has 50 pads: 34 signal pads, twelve core supply pads and four I/O supply pads.
They are numbered counter-clockwise as seen from above, from the north end of the west
edge, so pad 1 is the northmost pad of the west edge, where a package has its pin 1. The
bond-pad centre is given in the layout's coordinates, whose origin is the lower-left
corner of the die, and every bond pad is 70 x 70 um on TopMetal2. The domain is the supply
pair that a pad belongs to. Signal pads drive and receive between ``IOVDD`` and ``IOVSS``
(3.3 V) and take only their core side from ``VDD`` and ``VSS``, so they are listed with the
I/O supply pads.

``make pinout`` writes the table of ``plcrx`` from its routed layout's DEF, and
``make pinout PART=plcrx8`` that of ``plcrx8``. Each table stands between markers of its
own, and neither command changes the other part's table. It fails, and leaves the
table as it was, when a pin of the interface specification (Pins) has no pad, stands on
another edge or has another direction, when a signal pad is not in that table, or when
the layout has other than 50 pads. ``make pinout-case`` shows it failing on a copy of the
layout whose ``spi_sck`` pad was moved to the north edge.

Pads of plcrx
~~~~~~~~~~~~~

.. pinout table start

.. Generated by scripts/pinout.py from the routed layout r35. Do not edit by hand:
   run make pinout instead.

.. list-table::
   :header-rows: 1

   * - Pad
     - Name
     - Edge
     - Cell
     - Dir
     - Bond pad x, um
     - Bond pad y, um
     - Domain
   * - 1
     - ``adc_data[11]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1825.0
     - IOVDD/IOVSS
   * - 2
     - ``adc_data[10]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1722.0
     - IOVDD/IOVSS
   * - 3
     - ``adc_data[9]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1619.0
     - IOVDD/IOVSS
   * - 4
     - ``adc_data[8]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1516.0
     - IOVDD/IOVSS
   * - 5
     - ``adc_data[7]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1413.0
     - IOVDD/IOVSS
   * - 6
     - ``adc_data[6]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1310.0
     - IOVDD/IOVSS
   * - 7
     - ``IOVDD``
     - west
     - sg13g2_IOPadIOVdd
     - power
     - 105.0
     - 1207.0
     - IOVDD/IOVSS
   * - 8
     - ``adc_clk``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1104.0
     - IOVDD/IOVSS
   * - 9
     - ``IOVSS``
     - west
     - sg13g2_IOPadIOVss
     - ground
     - 105.0
     - 1001.0
     - IOVDD/IOVSS
   * - 10
     - ``adc_data[5]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 898.0
     - IOVDD/IOVSS
   * - 11
     - ``adc_data[4]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 795.0
     - IOVDD/IOVSS
   * - 12
     - ``adc_data[3]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 692.0
     - IOVDD/IOVSS
   * - 13
     - ``adc_data[2]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 589.0
     - IOVDD/IOVSS
   * - 14
     - ``adc_data[1]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 486.0
     - IOVDD/IOVSS
   * - 15
     - ``adc_data[0]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 383.0
     - IOVDD/IOVSS
   * - 16
     - ``scan_in[0]``
     - south
     - sg13g2_IOPadIn
     - in
     - 397.0
     - 105.0
     - IOVDD/IOVSS
   * - 17
     - ``scan_out[0]``
     - south
     - sg13g2_IOPadOut16mA
     - out
     - 514.0
     - 105.0
     - IOVDD/IOVSS
   * - 18
     - ``VDD``
     - south
     - sg13g2_IOPadVdd
     - power
     - 631.0
     - 105.0
     - VDD/VSS
   * - 19
     - ``VSS``
     - south
     - sg13g2_IOPadVss
     - ground
     - 748.0
     - 105.0
     - VDD/VSS
   * - 20
     - ``test_mode``
     - south
     - sg13g2_IOPadIn
     - in
     - 865.0
     - 105.0
     - IOVDD/IOVSS
   * - 21
     - ``rst_n``
     - south
     - sg13g2_IOPadIn
     - in
     - 982.0
     - 105.0
     - IOVDD/IOVSS
   * - 22
     - ``clk``
     - south
     - sg13g2_IOPadIn
     - in
     - 1099.0
     - 105.0
     - IOVDD/IOVSS
   * - 23
     - ``scan_en``
     - south
     - sg13g2_IOPadIn
     - in
     - 1216.0
     - 105.0
     - IOVDD/IOVSS
   * - 24
     - ``bist_en``
     - south
     - sg13g2_IOPadIn
     - in
     - 1333.0
     - 105.0
     - IOVDD/IOVSS
   * - 25
     - ``VSS``
     - south
     - sg13g2_IOPadVss
     - ground
     - 1450.0
     - 105.0
     - VDD/VSS
   * - 26
     - ``VDD``
     - south
     - sg13g2_IOPadVdd
     - power
     - 1567.0
     - 105.0
     - VDD/VSS
   * - 27
     - ``scan_in[1]``
     - south
     - sg13g2_IOPadIn
     - in
     - 1684.0
     - 105.0
     - IOVDD/IOVSS
   * - 28
     - ``scan_out[1]``
     - south
     - sg13g2_IOPadOut16mA
     - out
     - 1801.0
     - 105.0
     - IOVDD/IOVSS
   * - 29
     - ``VSS``
     - east
     - sg13g2_IOPadVss
     - ground
     - 2106.0
     - 407.0
     - VDD/VSS
   * - 30
     - ``VDD``
     - east
     - sg13g2_IOPadVdd
     - power
     - 2106.0
     - 534.0
     - VDD/VSS
   * - 31
     - ``sts_lock``
     - east
     - sg13g2_IOPadOut16mA
     - out
     - 2106.0
     - 661.0
     - IOVDD/IOVSS
   * - 32
     - ``sts_irq``
     - east
     - sg13g2_IOPadOut16mA
     - out
     - 2106.0
     - 788.0
     - IOVDD/IOVSS
   * - 33
     - ``IOVSS``
     - east
     - sg13g2_IOPadIOVss
     - ground
     - 2106.0
     - 915.0
     - IOVDD/IOVSS
   * - 34
     - ``spi_miso``
     - east
     - sg13g2_IOPadTriOut16mA
     - out
     - 2106.0
     - 1042.0
     - IOVDD/IOVSS
   * - 35
     - ``IOVDD``
     - east
     - sg13g2_IOPadIOVdd
     - power
     - 2106.0
     - 1169.0
     - IOVDD/IOVSS
   * - 36
     - ``spi_mosi``
     - east
     - sg13g2_IOPadIn
     - in
     - 2106.0
     - 1296.0
     - IOVDD/IOVSS
   * - 37
     - ``spi_cs_n``
     - east
     - sg13g2_IOPadIn
     - in
     - 2106.0
     - 1423.0
     - IOVDD/IOVSS
   * - 38
     - ``spi_sck``
     - east
     - sg13g2_IOPadIn
     - in
     - 2106.0
     - 1550.0
     - IOVDD/IOVSS
   * - 39
     - ``VDD``
     - east
     - sg13g2_IOPadVdd
     - power
     - 2106.0
     - 1677.0
     - VDD/VSS
   * - 40
     - ``VSS``
     - east
     - sg13g2_IOPadVss
     - ground
     - 2106.0
     - 1804.0
     - VDD/VSS
   * - 41
     - ``zc_in``
     - north
     - sg13g2_IOPadIn
     - in
     - 1780.0
     - 2106.0
     - IOVDD/IOVSS
   * - 42
     - ``afe_en``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 1630.0
     - 2106.0
     - IOVDD/IOVSS
   * - 43
     - ``VSS``
     - north
     - sg13g2_IOPadVss
     - ground
     - 1480.0
     - 2106.0
     - VDD/VSS
   * - 44
     - ``VDD``
     - north
     - sg13g2_IOPadVdd
     - power
     - 1330.0
     - 2106.0
     - VDD/VSS
   * - 45
     - ``afe_gain[3]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 1180.0
     - 2106.0
     - IOVDD/IOVSS
   * - 46
     - ``afe_gain[2]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 1030.0
     - 2106.0
     - IOVDD/IOVSS
   * - 47
     - ``afe_gain[1]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 880.0
     - 2106.0
     - IOVDD/IOVSS
   * - 48
     - ``VSS``
     - north
     - sg13g2_IOPadVss
     - ground
     - 730.0
     - 2106.0
     - VDD/VSS
   * - 49
     - ``VDD``
     - north
     - sg13g2_IOPadVdd
     - power
     - 580.0
     - 2106.0
     - VDD/VSS
   * - 50
     - ``afe_gain[0]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 430.0
     - 2106.0
     - IOVDD/IOVSS

.. pinout table end

Pads of plcrx8
~~~~~~~~~~~~~~

The pads of ``plcrx8`` stand in the same order on its 2,373 um die. ``make pinout
PART=plcrx8`` writes their table here from that part's routed layout.

.. plcrx8 pinout table start

.. Generated by scripts/pinout.py from the routed layout p21. Do not edit by hand:
   run make pinout PART=plcrx8 instead.

.. list-table::
   :header-rows: 1

   * - Pad
     - Name
     - Edge
     - Cell
     - Dir
     - Bond pad x, um
     - Bond pad y, um
     - Domain
   * - 1
     - ``adc_data[11]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1975.0
     - IOVDD/IOVSS
   * - 2
     - ``adc_data[10]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1862.0
     - IOVDD/IOVSS
   * - 3
     - ``adc_data[9]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1749.0
     - IOVDD/IOVSS
   * - 4
     - ``adc_data[8]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1636.0
     - IOVDD/IOVSS
   * - 5
     - ``adc_data[7]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1523.0
     - IOVDD/IOVSS
   * - 6
     - ``adc_data[6]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1410.0
     - IOVDD/IOVSS
   * - 7
     - ``IOVDD``
     - west
     - sg13g2_IOPadIOVdd
     - power
     - 105.0
     - 1297.0
     - IOVDD/IOVSS
   * - 8
     - ``adc_clk``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 1184.0
     - IOVDD/IOVSS
   * - 9
     - ``IOVSS``
     - west
     - sg13g2_IOPadIOVss
     - ground
     - 105.0
     - 1071.0
     - IOVDD/IOVSS
   * - 10
     - ``adc_data[5]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 958.0
     - IOVDD/IOVSS
   * - 11
     - ``adc_data[4]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 845.0
     - IOVDD/IOVSS
   * - 12
     - ``adc_data[3]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 732.0
     - IOVDD/IOVSS
   * - 13
     - ``adc_data[2]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 619.0
     - IOVDD/IOVSS
   * - 14
     - ``adc_data[1]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 506.0
     - IOVDD/IOVSS
   * - 15
     - ``adc_data[0]``
     - west
     - sg13g2_IOPadIn
     - in
     - 105.0
     - 393.0
     - IOVDD/IOVSS
   * - 16
     - ``scan_in[0]``
     - south
     - sg13g2_IOPadIn
     - in
     - 409.0
     - 105.0
     - IOVDD/IOVSS
   * - 17
     - ``scan_out[0]``
     - south
     - sg13g2_IOPadOut16mA
     - out
     - 538.0
     - 105.0
     - IOVDD/IOVSS
   * - 18
     - ``VDD``
     - south
     - sg13g2_IOPadVdd
     - power
     - 667.0
     - 105.0
     - VDD/VSS
   * - 19
     - ``VSS``
     - south
     - sg13g2_IOPadVss
     - ground
     - 796.0
     - 105.0
     - VDD/VSS
   * - 20
     - ``test_mode``
     - south
     - sg13g2_IOPadIn
     - in
     - 925.0
     - 105.0
     - IOVDD/IOVSS
   * - 21
     - ``rst_n``
     - south
     - sg13g2_IOPadIn
     - in
     - 1054.0
     - 105.0
     - IOVDD/IOVSS
   * - 22
     - ``clk``
     - south
     - sg13g2_IOPadIn
     - in
     - 1183.0
     - 105.0
     - IOVDD/IOVSS
   * - 23
     - ``scan_en``
     - south
     - sg13g2_IOPadIn
     - in
     - 1312.0
     - 105.0
     - IOVDD/IOVSS
   * - 24
     - ``bist_en``
     - south
     - sg13g2_IOPadIn
     - in
     - 1441.0
     - 105.0
     - IOVDD/IOVSS
   * - 25
     - ``VSS``
     - south
     - sg13g2_IOPadVss
     - ground
     - 1570.0
     - 105.0
     - VDD/VSS
   * - 26
     - ``VDD``
     - south
     - sg13g2_IOPadVdd
     - power
     - 1699.0
     - 105.0
     - VDD/VSS
   * - 27
     - ``scan_in[1]``
     - south
     - sg13g2_IOPadIn
     - in
     - 1828.0
     - 105.0
     - IOVDD/IOVSS
   * - 28
     - ``scan_out[1]``
     - south
     - sg13g2_IOPadOut16mA
     - out
     - 1957.0
     - 105.0
     - IOVDD/IOVSS
   * - 29
     - ``VSS``
     - east
     - sg13g2_IOPadVss
     - ground
     - 2268.0
     - 419.0
     - VDD/VSS
   * - 30
     - ``VDD``
     - east
     - sg13g2_IOPadVdd
     - power
     - 2268.0
     - 558.0
     - VDD/VSS
   * - 31
     - ``sts_lock``
     - east
     - sg13g2_IOPadOut16mA
     - out
     - 2268.0
     - 697.0
     - IOVDD/IOVSS
   * - 32
     - ``sts_irq``
     - east
     - sg13g2_IOPadOut16mA
     - out
     - 2268.0
     - 836.0
     - IOVDD/IOVSS
   * - 33
     - ``IOVSS``
     - east
     - sg13g2_IOPadIOVss
     - ground
     - 2268.0
     - 975.0
     - IOVDD/IOVSS
   * - 34
     - ``spi_miso``
     - east
     - sg13g2_IOPadTriOut16mA
     - out
     - 2268.0
     - 1114.0
     - IOVDD/IOVSS
   * - 35
     - ``IOVDD``
     - east
     - sg13g2_IOPadIOVdd
     - power
     - 2268.0
     - 1253.0
     - IOVDD/IOVSS
   * - 36
     - ``spi_mosi``
     - east
     - sg13g2_IOPadIn
     - in
     - 2268.0
     - 1392.0
     - IOVDD/IOVSS
   * - 37
     - ``spi_cs_n``
     - east
     - sg13g2_IOPadIn
     - in
     - 2268.0
     - 1531.0
     - IOVDD/IOVSS
   * - 38
     - ``spi_sck``
     - east
     - sg13g2_IOPadIn
     - in
     - 2268.0
     - 1670.0
     - IOVDD/IOVSS
   * - 39
     - ``VDD``
     - east
     - sg13g2_IOPadVdd
     - power
     - 2268.0
     - 1809.0
     - VDD/VSS
   * - 40
     - ``VSS``
     - east
     - sg13g2_IOPadVss
     - ground
     - 2268.0
     - 1948.0
     - VDD/VSS
   * - 41
     - ``zc_in``
     - north
     - sg13g2_IOPadIn
     - in
     - 1920.0
     - 2268.0
     - IOVDD/IOVSS
   * - 42
     - ``afe_en``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 1756.0
     - 2268.0
     - IOVDD/IOVSS
   * - 43
     - ``VSS``
     - north
     - sg13g2_IOPadVss
     - ground
     - 1592.0
     - 2268.0
     - VDD/VSS
   * - 44
     - ``VDD``
     - north
     - sg13g2_IOPadVdd
     - power
     - 1428.0
     - 2268.0
     - VDD/VSS
   * - 45
     - ``afe_gain[3]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 1264.0
     - 2268.0
     - IOVDD/IOVSS
   * - 46
     - ``afe_gain[2]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 1100.0
     - 2268.0
     - IOVDD/IOVSS
   * - 47
     - ``afe_gain[1]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 936.0
     - 2268.0
     - IOVDD/IOVSS
   * - 48
     - ``VSS``
     - north
     - sg13g2_IOPadVss
     - ground
     - 772.0
     - 2268.0
     - VDD/VSS
   * - 49
     - ``VDD``
     - north
     - sg13g2_IOPadVdd
     - power
     - 608.0
     - 2268.0
     - VDD/VSS
   * - 50
     - ``afe_gain[0]``
     - north
     - sg13g2_IOPadOut16mA
     - out
     - 444.0
     - 2268.0
     - IOVDD/IOVSS

.. plcrx8 pinout table end

Board load
----------

Each output pin is timed into a 9 pF board load, trace and receiver together, in every
mode. Keep ``spi_miso``, on the kit's three-state pad, at 9 pF or less: the pad is
characterized up to 10 pF, its own load included, and the line is shared with the other
SPI targets. The two-state outputs' delay tables reach 15 pF, so a heavier load on them
only adds delay, which the constraints do not cover.

Reset network
-------------

``rst_n`` is buffered right at its pad by a 16x buffer and reaches the reset pin of every
register that it resets through at most nine cells, the synchronizers included, in every
mode. The address, data and mask registers of the macro ports are not reset, and their
reset pins are tied high (interface specification, Resets). In shift and capture it
arrives at all 4,947 reset pins of ``plcrx`` within 3.11 ns at the slow corner (layout r35,
release run full33), and at all 5,855 of ``plcrx8`` within 2.84 ns (layout p21, sign-off
run p8s8), so the tester's 40 ns period leaves room for a slow board edge.
``spi_cs_n``, which holds the SPI target in reset while it is high, has its own 16x buffer
at its pad. ``make check-reset``
checks the depth, the arrival in each mode and the noise on every net that carries a
reset, estimated from the extracted coupling, the driver's holding resistance and the
neighbours' fastest edges in any mode, with every neighbour switching at once, against
0.3 of the supply at every corner. It also prints the router's own figure from each
stage's log, which does not bind. Keep fast-edged board traces away from the
``rst_n`` and ``spi_cs_n`` bond wires, since no check covers the wires outside the chip.

Spare cells and metal-only changes
----------------------------------

The core holds groups of spare cells (section Parts), each with two inverters, a NAND2, a
NOR2, an AND-OR (``a21o``), a 2-input mux, a buffer and a scan flop with reset, and three
tie-low cells that hold every input low. The plan gives their kinds and pattern. The
instances are named ``spare_<group>_<kind>``, and their outputs are open.

A late logic fix can be made in the metal and via layers alone:

1. Pick the nearest group to the logic that changes, from the DEF or the layout view.
2. Disconnect the spare inputs that the fix uses from their tie net, and connect them,
   and the spare outputs, to the nets of the fix.
3. For a spare flop, take the clock from the nearest clock leaf net of the same clock and
   the reset from the nearest reset leaf net (``reset_net_*``), and keep it off the scan
   chains or stitch it in with its neighbours' order.
4. Route only the nets that changed on the routed database, in an incremental global and
   detailed route, and leave the base layers (Activ, GatPoly, Cont) as they are.

Run the whole sign-off on the changed layout. Its equivalence and RTL checks then compare
the patched netlist with the changed RTL, and the spare cells that stay unused need no
waiver in any check.

Keep-out
--------

A 250 x 250 um area at the north-east corner of the core is kept free of cells, wires and
grid on every layer for the process monitor that is shared across the mask set. The
monitor's own supply and pins must be brought in from outside the core ring. Its corners
in each part are given in section Parts.

Test
----

``test_mode`` high puts every register on ``clk``. Two scan chains run from ``scan_in[i]``
to ``scan_out[i]``, balanced within one register, at 25 MHz. Hold ``scan_en`` high to
shift and low to capture. In test mode ``rst_n`` reaches the reset pins directly,
without its synchronizers, so the tester changes it only while ``clk`` is stopped.
Memory BIST runs at the functional clock when ``bist_en`` is raised with ``test_mode``
low, and shows done on ``sts_irq`` and fail on ``sts_lock``.

Set ``test_mode`` before ``clk`` starts and keep it for the whole test. Drive
``scan_en``, ``scan_in[1:0]`` and the other inputs of a pattern against the rising edge of
``clk`` at its pad, as the table gives, and strobe the outputs in the last quarter of the
period.

.. list-table::
   :header-rows: 1

   * - Pin
     - Window after a rising ``clk`` edge
     - Notes
   * - ``scan_en``
     - 0 to 10 ns
     - Falls after the last shift edge of a load, rises after the capture edge
   * - ``scan_in[1:0]``, ``adc_data[11:0]``, ``spi_mosi``, ``spi_cs_n``
     - 0 to 10 ns
     - Taken at the next edge
   * - ``scan_out[1:0]``, ``afe_en``, ``afe_gain[3:0]``, ``spi_miso``, ``sts_irq``, ``sts_lock``
     - Settled from 30 ns to the next edge
     - Change after each edge, into the 9 pF board load

A pattern goes straight from shift to capture and back without a dead cycle. After the
last shift edge of a load, ``scan_en`` falls, so that the next rising edge captures. It
rises again after that edge, and the following edges shift the captured values out while
the next load shifts in. Because ``scan_en`` may change at the clock edge itself, its
buffer tree must reach every scan enable and every clock gate's test enable later than the
clock tree reaches them (section Parts gives their number). The capture constraints time
both of its edges at those pins, and ``make report-scan-enable`` reports the arrival and
the slack by pin kind.

Parts
-----

``plcrx`` and ``plcrx8`` share the top cell, the pins, the pad order and every procedure
above. You build, sign off and hand off ``plcrx8`` with ``PART=plcrx8`` on each make
command. The figures that differ are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plcrx``
     - ``plcrx8``
   * - Lanes, macros
     - 6, 9
     - 8, 11
   * - Die
     - 2,211 um square (4.889 mm2)
     - 2,373 um square (5.631 mm2)
   * - Keep-out corners, um
     - (1,595.60, 1,590.86) to (1,845.60, 1,840.86)
     - (1,757.84, 1,753.40) to (2,007.84, 2,003.40)
   * - Bond-pad centres
     - Pinout, Pads of plcrx
     - Pinout, Pads of plcrx8
   * - Build and hand-off folders
     - ``build/flow``, ``build/flow/handoff``
     - ``build/plcrx8/flow``, ``build/plcrx8/flow/handoff``
   * - Power, virus window at typical
     - 38.68 mW, measured
     - 49.50 mW, measured
   * - Scan flops, lockup latches
     - 5,303 in chains of 2,651 and 2,652, 69 latches
     - 6,289 in chains of 3,144 and 3,145, 85 latches
   * - Scan enables and clock-gate test enables
     - 5,303 and 193
     - 6,289 and 235
   * - Spare cell groups
     - 54 (432 cells)
     - 71 (568 cells)

The layout figures are those of the layouts handed off: r35 of ``plcrx`` (release 1.7,
release run full33) and p21 of ``plcrx8`` (sign-off run p8s8). The README gives the other
figures of ``plcrx`` against their targets, and the run records of ``plcrx8`` those of p21.
