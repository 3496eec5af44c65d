Scan enable and chain ends
==========================

The first routed layout missed setup by 2.53 ns with a total of 2,975 ns in the flow's
constraints, which leave ``scan_en`` free so that the scan paths get hold repair::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_core.u_adc_if.sample_word[0]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by adc_clk)
     2.17    7.74 v input external delay
     2.31   10.06 v u_pad_scan_en.u_cell/p2c (sg13g2_IOPadIn)
                                 -2.53   slack (VIOLATED)

Two causes lay behind it. In the flow's view ``scan_en`` was timed at one core period,
also into the ADC and SPI registers under the one-period bound between clock domains,
although it is held in functional mode and changes only between shift cycles of 40 ns.
And with ``scan_en`` held as in the functional sign-off mode, one miss stayed, because
chain 0 began at an SPI register (``u_spi_target.edge_count[5]/SCD``, -1.93 ns):
``scan_in`` is timed on clk, so its first flop crossed into spi_sck.

The chains now begin and end on registers of the port clock, and the registers of other
clocks lie between runs of clk registers, so that no two outside domains meet in a
chain. The flow's own constraints give ``scan_en`` four core periods and cut its setup
paths into the ADC and SPI domains. Once the bond pads are extracted, the pad inputs see
about 1.5 pF, which the board driver of the constraints takes 2 ns to charge.

=================================== ============ ==========
Figure (routed, extracted)          Before       After
=================================== ============ ==========
Setup WNS, flow constraints, ns     -2.53        0.00
Setup TNS, ns                       -2,975       0.00
Setup WNS, scan_en held, ns         -1.93        0.00
Hold, worst, ns                     +0.077       +0.087
=================================== ============ ==========

The sign-off modes were not run on this layout.
