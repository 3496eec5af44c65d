Integration notes
=================

The receiver is delivered as a complete chip: core, 50-pad ring, seal ring and metal fill
in one GDS, with the top cell ``plcrx_chip``. You place it on a reticle or a multi-project
wafer as it is. The pins, registers and timing that a board designer needs are in the
receiver interface specification.

Hand-off views
--------------

``make handoff`` writes the views of the last routed layout to ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS with seal ring and fill
     - ``plcrx_chip.gds``
     - The routed database, streamed with the kit's cells and pads, fill added
   * - Abstract
     - ``plcrx_chip.lef``
     - The routed database
   * - Timing views
     - ``plcrx_chip_slow.lib``, ``plcrx_chip_typ.lib``, ``plcrx_chip_fast.lib``
     - One session for each corner, from the func mode's constraints
   * - Netlist
     - ``plcrx_chip.v``
     - The routed database, with scan and the clock tree
   * - Parasitics
     - ``plcrx_chip.spef``
     - Extraction of the routed database at nominal RC
   * - Constraints
     - ``plcrx_func.sdc``, ``plcrx_shift.sdc``, ``plcrx_bist.sdc``, ``plcrx_capture.sdc``
     - The project's constraints, one file per mode with its shared parts

Pad ring
--------

Each edge carries the pads that the interface specification lists for it. The twelve
core supply pads, two VDD and two VSS on the north, east and south edges, feed the core
ring on TopMetal1 and TopMetal2. The west edge carries only the ADC pins and one IOVDD and
IOVSS pair, so the ADC end of the core is fed through the grid. The I/O supply needs
3.3 V on IOVDD and the core supply 1.2 V on VDD.

Board load
----------

Each output pin is timed into a 9 pF board load, trace and receiver together, in every
mode. Keep ``spi_miso``, on the kit's three-state pad, at 9 pF or less: the pad is
characterized up to 10 pF, its own load included, and the line is shared with the other
SPI targets. The two-state outputs' delay tables reach 15 pF, so a heavier load on them
only adds delay, which the constraints do not cover.

Keep-out
--------

A 250 x 250 um area at the north-east corner of the core is kept free of cells, wires and
grid on every layer for the process monitor that is shared across the mask set. The
monitor's own supply and pins must be brought in from outside the core ring.

Test
----

``test_mode`` high puts every register on ``clk``. Two scan chains run from ``scan_in[i]``
to ``scan_out[i]``, balanced within one register, at 25 MHz. Hold ``scan_en`` high to
shift and low to capture. Memory BIST runs at the functional clock when ``bist_en`` is
raised with ``test_mode`` low, and shows done on ``sts_irq`` and fail on ``sts_lock``.
