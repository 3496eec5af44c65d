r10: clock-tree branches sized for their routed slew
====================================================

The own checks of layout r09, run on the sign-off data of its recording run full8, failed
three times (the four-state checks passed):

.. code-block:: text

   FAIL  chain 0 branches or stops after u_core.u_det_sync.aged[15]$_DFFE_PN0P_ (0 next elements)
   FAIL  chain 1 branches or stops after u_core.gen_lane[5].u_lane.segment[1][7]$_DFFE_PN0P_ (0 next elements)
   ERROR: sg13g2_and2_2 scan_out_gate_0 on a chain is neither buffer, inverter nor lockup latch
   func   slow_1p08V_125C    8107 pins, worst 0.263 ns at clkbuf_23_28__f__009_/A, limit 0.250 ns, 6 over
     over: clkbuf_0_u_core__1447_/A 0.254
     over: clkbuf_22_9_0__009_/X 0.263
     over: u_core.u_clk_mux_spi.u_mux/X 0.254

The first two are the project's chain tracers, in the floorplan check and in the scan
shift simulation, which stopped at the new scan-output gate of r09. Both now follow an
AND gate whose other input comes from the ``test_mode`` pad through buffers, and stop at
any other. A case with the gate's select removed shows the floorplan check failing (``make
check-floorplan-final-case``), and the scan tracer failed on a copy of the netlist with
the select tied to the gate's own output.

The third is the layout's. ``clkbuf_22_9_0__009_`` is a buf_1 that drives three buffers
over 120 um, and the SPI clock mux, a mux2_2 in the RTL, had become a mux2_1 that drives
the root inverter of its tree 107 um away. Loading the stages one by one showed that the
mux stays mux2_2 through placement and changes inside the tree builder, which sizes every
driver to just meet its aim of 0.22 ns with the estimated wires. On the placed layout both
drivers read 0.219 and 0.224 ns; the routed branch nets added up to 0.04 ns.

Trial layouts, each placed as r09 and built again from the clock tree, timed by sign-off
(``--only timing,electrical``) and by the own clock-slew check at slow:

======= ============================================ ======== ======== ===============
Run     Tree                                         Setup    Hold     Clock slew
======= ============================================ ======== ======== ===============
tim13   aim 0.22 ns, clock cells kept from repair    +0.211   +0.069   0.258, 5 over
tim14   aim 0.20 ns, clock cells kept                +0.206   +0.066   0.260, 4 over
tim15   aim 0.19 ns, clock cells kept                +0.046   +0.048   0.231
tim16   aim 0.20 ns, branch drivers sized, kept      +0.198   +0.072   0.210
tim17   aim 0.22 ns, branch drivers sized, kept      +0.184   +0.059   0.221
======= ============================================ ======== ======== ===============

A lower aim alone moved the miss to other branches, since the tree builder again sized
each driver to its aim. Layout r10 is tim16's: the tree aims at 0.20 ns, and after it every
driver of a net that feeds only tree cells is sized up one step while its estimated slew
exceeds 0.16 ns (``CLOCK_BRANCH_SLEW`` in ``flow/config.mk``; 7 cells). The SPI clock
mux read less than that on the new tree and stays a mux2_1. The 1,452 cells of the clock network are then kept from the setup repair with
``set_dont_touch``. The worst clock-path slew is now the ADC clock pad's 0.210 ns.

The clk skew at slow grew from 0.942 to 1.122 ns (insertion 3.16 to 4.28 ns), which no
limit bounds and which the sign-off slack includes. Figures of the whole run are in the
runs table, from the recording run full10.
