First full pass of plcrx8
=========================

The eight-lane part was laid out to a sealed and filled GDS on its own floorplan and signed off
once in every mode and corner. Three layouts were signed off on the way (runs table). The
pass that this record judges is layout p05 of commit 56dc127, with sign-off run p8s3
(``signoff run signoff/plcrx8.toml`` at slow, typical and fast in func, shift, capture and
bist, as a recording run, 30 minutes on 10 cores) and every own check of ``make signoff``
(``make -k own-checks PART=plcrx8`` on p05 and p8s3's outputs, 24 minutes). Its verdict is
SIGNOFF FAIL with 28 checks passed and only the routing tool row failing, and 18 of the 20 own
checks pass. The scan capture with delays passed after a fix of its write-through (run
sc8a), and the reset network check after a route ECO (layout p09, run p8s5), on which every
own check passes. The layout picture is ``runs/plcrx8_layout.png``.

Result by class
---------------

====================== ======= ===================================================================
Class                  Result  Figures on p05 (p8s3 and own checks)
====================== ======= ===================================================================
Setup                  pass    +0.278 ns func and bist at slow, +2.97 typical, +3.30 fast; shift
                               and capture +8.38 ns at slow
Hold                   pass    +0.158 ns at fast in every mode, +0.43 ns at slow
Slew and capacitance   pass    every pin within its limit at every corner (37 of 37 items)
Clock tree             pass    clk skew 0.337 ns, insertion 2.182 to 2.519 ns, clock-path slew
                               0.240 ns, all at slow; adc_clk 0.036 ns, spi_sck 0.089 ns
IR drop                pass    static 2.88 mV VDD (0.24%), 2.45 mV VSS, limit 1.6%; virus at
                               1.25 times 4.08 mV VDD, 5.89 mV VSS, limit 24 mV
Clock-buffer drop      pass    5.23 mV of 14.4 mV static, 9.40 mV of 18.0 mV at 1.25 times, over
                               2,470 tree cells
Power                  pass    49.82 mW on the virus window at typical (clock 9.33 mW, registers
                               16.07 mW, macros 17.40 mW)
DRC                    pass    no marker, density included
LVS                    pass    27 of 27 items
Scan                   fixed   shift and reset on the final netlist pass, two chains of 3,145
                               flops with 32 and 53 lockup latches, ``scan_en`` hold +0.422 ns at
                               fast; the capture with delays did not start, and passes after the
                               fix below: 25,160 bits at slow and fast, 0 wrong, no timing check
MBIST                  pass    RTL, gate netlist and final netlist with delays at slow and fast,
                               11 macros
Reset network          FAIL    depth 9 cells, arrival 3.31 ns (shift, capture) and 2.43 ns (func,
                               bist) at slow, noise estimate 0.280 of 0.3; one coupled net of no
                               named kind (below). Reset during write: 0 words changed at slow
                               and fast, 11 macros watched
Tie nets               pass    longest 121 um to reset pins, 50 um to macro pins
Utilization            pass    54.4% placed, 53.3% routed, target 53 +/- 2
Routing layers         tool    34 bond pads on TopMetal2 counted as signal nets (pending row);
                               781,760 signal segments on Metal1 to Metal5
Throughput             pass    ``sample_cycles`` 72 of 80, ``lost_samples`` 0, the virus window
                               holding 256 lane passes and one combiner pass
Bench                  pass    12 runs, 99.03% lines, 97.82% branches, mutants 26 of 30 and 19
                               of 20, the 5 survivors' proofs passing
====================== ======= ===================================================================

The design has 45,715 standard cells in the layout (568 of them spares in 71 groups) and 35,567
from synthesis, 11 macros, and a die of 2,373 um square (5,631,129 um2) with a core of 2,688,444
um2. Crossings, constraints, exceptions, corners, parasitics, equivalence (with ``scan_en`` at 0),
gate-level simulation, structure, macros, grid, antenna and placement pass as well.

Failing classes
---------------

Scan capture with delays. ``make scan-capture-sdf`` stops before any simulation::

    u_core.gen_lane[7].u_lane.u_sram.u_macro: 5 registers
    ERROR: chain 0 needs both 0 and 1 at place 29

The bench writes every macro's output through at the last load edge, so that the zero-delay
reference holds no unknown bit: ``A_MEN`` must be high one edge before the load ends and low at
its end. Chain 0 holds the enable flops of lanes 5 and 7 side by side (places 30 and 29), so the
bit that sets lane 5's enable high must set lane 7's low one edge later. On ``plcrx`` no two
enable flops are neighbours.

The low enable at the capture edge is not needed for the capture itself, since the registers
take the macro's output before the edge and its change after the edge reaches no captured bit.
``scripts/scan_preload.py`` now lets that one level give way to a neighbour's bit and says so::

    u_core.gen_lane[7].u_lane.men_q$_DFF_PN0_ is left to its neighbour's bit at the capture
    edge: chain 0 place 29 holds the bit that u_core.gen_lane[5].u_lane.men_q$_DFF_PN0_ needs

For ``plcrx`` it writes the same 45 load bits as before (compared with full32's file). On p05
``make scan-capture-sdf PART=plcrx8`` (run sc8a) then checked 4 x 3,145 bits at each of
slow and fast, with 0 wrong, 0 unknown in the reference and no timing check outside its class,
and its two cases fail as they must (sc8c).

Reset network. ``make check-reset`` ends in::

    net10591, 0.0031 pF on reset_net_0_0_502, of no named kind: no tie cell, spare cell or
    case value holds it at slow_1p08V_125C
    reset network: FAIL: 1 coupled net of no named kind without an edge, such as net10591

The timing repair put a buffer (``rebuffer10591``, buf_2) behind the tie-low cell
``u_core._2793__4``, which holds three D pins of ``u_det_energy`` at 0. The net is constant,
but the check names a net without an edge only when a tie cell, spare cell or case value
drives it. The buffer serves no function. The planned fix is in the flow: take repair buffers
off tie nets after each repair, so that the pins hang on the tie cell again.

Routing layers. The tool row of ``plcrx`` holds for this part too (``signoff/pending``).

After the fixes: layout p09
---------------------------

Commit 98b0931 takes repair buffers off tie nets in the route ECO, on the routed layout and
inside the incremental routing window of the tie groups, so that no other cell moves. Layout
p09 equals p05 but for ``rebuffer10591`` and one more filler, and its detailed router reports
no violation. ``plcrx`` has no such buffer, and its rebuilt layout r23 equals r16 byte for
byte. Sign-off run p8s5 (recording) ends in SIGNOFF OPEN with 28 checks passed and only the
pending routing row open, and every own check passes on p09: the reset network check
(``reset network: PASS``, noise estimate 0.280 of 0.3 on ``reset_net_0_0_520`` at slow), the
scan capture with delays (25,160 bits, 0 wrong), the clock report (skew 0.337 ns) and clock
slew (0.240 ns) as on p05. The clock-buffer drop script was started before sign-off had
written its drop maps and stopped on the missing file; run again on the finished maps it
passed with 5.23 mV of 14.4 mV. The setup, hold, power and drop figures equal p05's within
1 ps and 0.01 mW, and the record rows in ``runs/signoff.csv`` are those of p8s5.

Fix tried on layout p07
-----------------------

Commit 7936ea4 took repair buffers off tie nets after the tree's repairs, and layout p07 lost
the one such buffer. ``plcrx`` has none, and its layout r22 equalled r16 byte for byte. In
sign-off run p8s4 and its own checks the reset network check passed, but the detailed
placement had moved with the removed cell, and three checks that p05 passes failed:

=============================== ====================== ======================
Check                           p05 (p8s3)             p07 (p8s4)
=============================== ====================== ======================
Reset network                   FAIL, net10591         pass
Clock-path slew at slow         0.240 ns               0.252 ns at
                                                       ``clkbuf_leaf_41__009_/A``
clk skew at slow                0.337 ns               0.365 ns
BIST with delays at slow        pass                   ``$recovery`` 5 ps short at
                                                       ``u_rst_sync_clk.u_sync.q``
Setup, hold                     +0.278, +0.158 ns      +0.335, +0.122 ns
=============================== ====================== ======================

Commit 1fd3e44 took the change back, so the committed flow builds p05 again (layout p06 equals
it byte for byte), and the record rows in ``runs/signoff.csv`` are those of p8s3. The tree's
margin to its skew and slew limits, 13 ps and 10 ps on p05, is too small to absorb a moved
cell: the fix of the reset network check needs a tree with more margin first.

Findings of the earlier layouts
-------------------------------

========== ================================================ ============================================
Layout     Miss                                             Cause and fix
========== ================================================ ============================================
p02, p8s1  ``load_slew9275`` (buf_1) at 324 fF of 300 fF    sign-off reads slow at 1.12 times the
           at slow, in every mode                           extraction and the routed repair leaves
                                                            loads alone: ``CAP_MARGIN`` 15 (p03)
p02, p8s1  mutants 25 of 30, 83.3% against 85%; lines       the bench never wrote a lane's word from
           98.88%, branches 97.62%                          the last lane down, and its energy shift
                                                            saturated both energies at eight lanes:
                                                            two checks added (commit 2144c00)
p04, p8s2  routed utilization 56.6%, outside 53 +/- 2       the core was sized with the shared growth
           (54.2% placed)                                   of 1.08, and p04 grew 1.21 times from
                                                            synthesis: the part's own growth (p05)
p04, p8s2  clock-path slew 0.272 ns at slow at              a 1,318 um trunk net; p05's tree, on its
           ``clkbuf_3_0__f__009_/A``, skew 0.294 ns         larger core, meets 0.250 ns (0.240)
========== ================================================ ============================================

Before and after
----------------

=========================== ============ ============ ============
Figure                      p02 (p8s1)   p04 (p8s2)   p05 (p8s3)
=========================== ============ ============ ============
Die                         2,322 um     2,322 um     2,373 um
Lane channel                241.92 um    241.92 um    257.04 um
Utilization, routed         56.6%        56.6%        53.3%
Setup at slow               +0.246 ns    +0.327 ns    +0.278 ns
Hold at fast                +0.154 ns    +0.143 ns    +0.158 ns
Power on the virus          49.94 mW     49.80 mW     49.82 mW
Static drop                 2.64 mV      2.65 mV      2.88 mV
Sign-off checks failing     4            1            1
=========================== ============ ============ ============

``make -k checks-cases PART=plcrx8`` on p05 (run cases8a) saw every case fail as it must but
the two scan capture cases, which could not start while the scan capture itself stopped, and
which fail as they must after the fix (sc8c). The noise
probes and the strict antenna deck were not run for ``plcrx8``. Power and
drop use the typical corner's activity of a run without cell delays, as for ``plcrx``.
