Scan enable timed on layout r16
===============================

Up to release 1.5, every mode held ``scan_en`` constant by case analysis (1 in shift, 0 in
capture, func and bist), and the crossing check took it as static. A scan test moves it
twice in every pattern, so neither of its edges was timed at the 5,304 scan-enable pins
and the 188 clock gates' test enables (SCE) that it reaches. The layout flow timed it only
at the functional period, with a multicycle of four core periods.

Constraints
-----------

The integration notes (section Test) now give ``scan_en`` the window of the other test
inputs: it changes 0 to 10 ns after a rising edge of ``clk`` at its pad, falls after the
last shift edge of a load and rises after the capture edge, with no dead cycle. The
capture constraints leave it free with that input delay, so sign-off times its setup at
the next edge and its hold at the same edge at every pin in its fan-out. Shift still holds
it at 1. The crossing entry keeps it static in func and bist only, where it stays low,
and ``test_mode`` stays static in every mode. The layout flow's hold repair in capture
holds ``scan_en`` low as before, so the rebuilt layout r17 equals r16 byte for byte (DEF,
final and synthesized netlists compared).

Results
-------

Sign-off's timing checks with the new constraints on r16 (run tim35, ``--only``
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
crossings) passed, 268 items of 268. The worst setup and hold slacks of the chip did not
move (+0.380 ns setup in func, +0.162 ns hold at fast), and no slew, capacitance or
fanout limit was newly exceeded (electrical, 37 of 37).

``make report-scan-enable`` takes every path from ``scan_en`` in capture, the latest for
setup and the earliest for hold, and reports each pin kind. On r16 with tim35's
parasitics (arrivals include the 10 ns or 0 ns input delay):

.. code-block:: text

   capture slow_1p08V_125C  clock gate SCE   188 pins  setup arrival 15.028 to 19.171 ns  worst slack  21.875 ns
   capture slow_1p08V_125C  clock gate SCE   188 pins  hold  arrival  3.825 to  7.797 ns  worst slack   1.950 ns
   capture slow_1p08V_125C  scan flop SCE   5304 pins  setup arrival 14.599 to 18.659 ns  worst slack  22.780 ns
   capture slow_1p08V_125C  scan flop SCE   5304 pins  hold  arrival  3.390 to  7.285 ns  worst slack   1.089 ns
   capture typ_1p20V_25C    clock gate SCE   188 pins  setup arrival 13.112 to 15.565 ns  worst slack  25.047 ns
   capture typ_1p20V_25C    clock gate SCE   188 pins  hold  arrival  2.397 to  4.788 ns  worst slack   1.143 ns
   capture typ_1p20V_25C    scan flop SCE   5304 pins  setup arrival 12.857 to 15.303 ns  worst slack  25.525 ns
   capture typ_1p20V_25C    scan flop SCE   5304 pins  hold  arrival  2.125 to  4.529 ns  worst slack   0.618 ns
   capture fast_1p32V_m40C  clock gate SCE   188 pins  setup arrival 12.055 to 13.607 ns  worst slack  26.711 ns
   capture fast_1p32V_m40C  clock gate SCE   188 pins  hold  arrival  1.591 to  3.082 ns  worst slack   0.709 ns
   capture fast_1p32V_m40C  scan flop SCE   5304 pins  setup arrival 11.892 to 13.461 ns  worst slack  27.018 ns
   capture fast_1p32V_m40C  scan flop SCE   5304 pins  hold  arrival  1.421 to  2.951 ns  worst slack   0.384 ns

The worst hold pin at every corner is ``u_core.u_mbist.bist_fail_bits[7]`` (scan flops)
and ``u_core.u_comb.u_push_gate.u_icg`` (gates). ``scan_en`` reaches no other timing
check. The layout flow already timed ``scan_en``'s hold at the launching edge with a zero
minimum input delay, at the functional period, and its hold repair put five delay cells
(``hold9153`` to ``hold9157``, 1.18 ns at fast) at the root of the tree, ahead of the
buffers that repair built. At fast the pins see an edge 1.42 to 2.95 ns after the pad,
where the clock reaches the worst flop at 1.09 ns and the worst gate at 0.87 ns, so the
earliest edge that the window allows is met and no layout change was needed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, scan flops / gates
     - Hold, scan flops / gates
     - Bar
   * - slow
     - +22.780 / +21.875 ns
     - +1.089 / +1.950 ns
     - +0.10 ns
   * - typical
     - +25.525 / +25.047 ns
     - +0.618 / +1.143 ns
     - +0.10 ns
   * - fast
     - +27.018 / +26.711 ns
     - +0.384 / +0.709 ns
     - +0.10 ns

The report fails under +0.10 ns, and ``make report-scan-enable-case`` shows it failing
when ``scan_en`` may change 3 ns before the edge (``tests/cases/scan_enable_early.sdc``):
hold slack -2.616 ns at the scan flops and -2.291 ns at the gates, at fast.

Not covered here: the hand-off views' timing models still hold ``scan_en`` low, as they
model func mode.
