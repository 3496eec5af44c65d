r09: scan outputs held low outside test mode
============================================

Run full7 ended with one own check failing. The four-state check of the outputs after
reset, run on the final netlist, found ``scan_out`` unknown in 448 samples:

.. code-block:: text

   ERROR 343641.3 ns during a frame: sts_irq 0 sts_lock 0 afe_en 1 afe_gain 0000
         spi_miso 0 scan_out xx
   448 errors
   XCHECK FAIL

The RTL ties the scan outputs low, and the layout's stitching connects each pad to the
last register of its chain. In functional mode that register holds datapath bits
without reset (``u_det_sync.aged[15]`` and ``gen_lane[5].u_lane.segment[1][7]``), so the
pads started unknown and then toggled with the data into their 10 pF loads. The stitching
now puts an AND gate with ``test_mode`` between the last register and the pad, so that
the scan outputs stay low outside test mode, as in the RTL.

=============================== ========== ==========
Figure                          r08        r09
=============================== ========== ==========
Four-state check, final netlist 448 errors pass
Setup, ns (sign-off)            +0.187     +0.159
Hold, ns (sign-off)             +0.049     +0.064
Excepted endpoints              22,500     22,492
=============================== ========== ==========

The new layout is placed and routed again from global placement, so its paths differ a
little from r08. Eight fewer endpoints are covered by exceptions. The scan outputs, which
are now constant in func and bist where a two-period bound covered them, are the likely
cause, but the endpoints were not listed one by one. The figures are those of the
recording run full8, which wrote ``signoff.csv`` for this layout.
