r06: utilization and hold in scan capture
=========================================

Run r05 closed setup and slew in sign-off run full2, but left two misses. The routed core
was 50.6% full against the 53% target, because the die had been sized for 18% growth of
the cells after synthesis and the tree and repairs added only 8%. And hold failed in scan
shift and capture on the ADC data pins:

.. code-block:: text

   fail hold/capture/slow_1p08V_125C: -0.50213 ns (at least 0), adc_data[10] to
        u_core.u_adc_if.sample_word[10]$_DFFE_PN0P_/D; 5 of 11651 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.010263 ns (at least 0), adc_data[10] to
        u_core.u_adc_if.sample_word[10]$_DFFE_PN0P_/D; 1 of 11642 endpoints miss

In test mode the clock mux puts ``adc_if`` on clk, so the ADC pins are timed against the
clk pin, whose edge reaches ``adc_if`` through the pad, the tree and the mux about 2 ns
later. The flow repaired hold only with the functional constraints. The clock-tree hook
now repairs hold a second time with the capture constraints and then returns to the
functional ones, and the die is sized for 8% growth.

.. code-block:: text

   Floorplan: cells 650851 um2 (with scan and 1.08 growth), macros 511863 um2
   Floorplan: core 1481.1 um square at 53%, lane column 1198.6 um with 260.82 um channels
   Floorplan: die 2212 um, core 365.28 365.40 1846.56 1843.38
   hold repair in capture: 23 hold buffers inserted

======================== ======== ========
Figure                   r05      r06
======================== ======== ========
Die, um                  2,250    2,212
Routed utilization       50.6%    53%
Worst setup, ns          +0.264   +0.183
Worst hold, ns           -0.502   +0.031
Router violations        0        0
======================== ======== ========

The setup and hold figures are sign-off's (runs full2 and slack3, slack and electrical
only). The flow's own final report of r06 reads -2.43 ns, because the capture
constraints' output delays on ``afe_en`` and the status pins stay loaded after the
functional constraints are read again. Sign-off reads each mode's constraints alone and
does not see them. They still steer the flow's repair after global routing, which is not
yet measured.
