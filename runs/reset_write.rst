Falls of rst_n during macro writes on layouts r13 and r14
=========================================================

Each of the nine macro ports registers its command next to the macro: the six lane ports
(64 x 64), the mask port (256 x 32), the preamble port and the combiner port (512 x 32 each).
In layout r13 the fall of ``rst_n`` clears the address, data and sample-write registers of
each port asynchronously together with the memory and write enables, so the byte mask of a
lane follows the clear of its sample-write register. The interface specification (Resets)
says that ``rst_n`` leaves the macro contents alone, and the taps and masks are loaded only
once by the host. Sign-off does not time this crossing: reset assertion is asynchronous, no
constraint asks for a path from ``rst_n`` through a register's clear to a macro pin, and the
netlist runs with delays so far dropped ``rst_n`` only with no macro write in flight
(``runs/bist_netlist.rst``).

This record is the test of that crossing on the routed netlist of r13 with the layout's
delays. The test fails on r13 at both corners and on every port, and it is the reason for
the RTL change that takes the asynchronous clear off the address, data and sample-write
registers.

The test
--------

``make reset-write`` writes SDF from the routed database at the slow and the fast corner
(``flow/write_sdf.tcl``) and runs the testbench's ``+test=reset_write`` on the final
netlist, with the larger delay of each pair at slow and the smaller one at fast, both side
by side with three simulator threads each. ``scripts/reset_write_windows.py`` first reads
the setup and hold limits of the macros' address, data, mask and enable pins from the
delay file and passes them to the bench.

The bench loads the 192 tap words and 18 mask words over SPI and gives every other macro
word a value of its own by hierarchical reference, so that a moved write changes the word
that it lands on. It then takes these steps:

#. Probe falls. For each kind of port the bench waits until the write reaches the macro
   pins after edge k-1, holds ``clk`` low so that no edge follows, drops ``rst_n`` and
   takes the time at which each pin of every macro clears. Host writes of all ones to word
   63 of each lane, to mask word 255 and to word 511 of the preamble and combiner macros
   give every address and data pin a one to clear, and a lane sample write gives the byte
   mask. The probes also count the ``A_CLK`` edges from the start of the traffic to the
   write (34 from the first command of a lane pass, 284 from a host frame started 1 ns
   after a ``clk`` edge).
#. Sweep. For each kind, the lead of the fall before the reference macro's ``A_CLK`` edge
   k runs from the earliest to the latest clear found in the probes, against that
   reference, widened on each side by the largest setup or hold limit of the port, in
   equal steps of at most 20 ps. The reference is lane 0 for the lanes, whose clock pins
   lie up to 0.218 ns apart, and the macro itself for the other ports. Edge k is counted
   from the start of the traffic, because at slow the lead exceeds the clock period and
   the fall comes before the write reaches the pins.
#. Judgement, 120 ns after each fall. Every word of every macro is compared with its
   content just before the fall. A word is allowed to change only if its macro took a
   write command to it at an edge after the fall (the command read at the ``A_CLK`` fall
   before that edge). The kit's macro model takes its pins at the edge itself, so the
   bench also applies the delay file's limits at edge k: an address pin that clears before
   the end of its own hold time, at an edge where both enables clear after their own setup
   time, leaves the write's location undefined and fails the step. A step whose command at
   edge k is not the awaited write counts as missed and fails the run.
#. The bench restores every word that changed, releases ``rst_n``, sets ``RX_EN`` again for
   a lane step and goes on with the next step.

Lane steps run with the receiver enabled and sweep its sample writes to word 32 (the first
pass after the reset). Mask, preamble and combiner steps sweep host writes to the port's
last word with the receiver stopped, because a receiver pass can delay a host access by a
cycle and the edge is counted ahead. The combiner's own writes need a synchronized frame in
every step, and the preamble's first writes after a reset go to offsets 0 to 3, whose
address has at most two ones, so neither is swept. The host writes pass the same port
registers.

Each corner prints one line per kind of port, and the make target fails on a missing log,
a missing line, a simulator exit other than 0, a run stopped after 600 s of wall time or a
bench verdict other than ``BENCH PASS``.

Results on r13
--------------

Run resetwr6 (``make reset-write BUILD=build/flow37 RESETWR_DIR=build/resetwr6``, 2 min
39 s for both corners including the SDF) gives the figures below. Run resetwr5 gave the
same figures with a bench that differed only in the wording of the error lines.

The clears reach the macro pins at these times after ``rst_n`` falls at its pad:

=========== ======= ============= ============= ============= ============= ==============
Port        Corner  A_ADDR, ns    A_DIN, ns     A_BM, ns      A_MEN/A_WEN,  Swept lead, ns
                                                              ns
=========== ======= ============= ============= ============= ============= ==============
lanes       slow    7.317 - 8.470 7.222 - 8.350 7.312 - 8.921 7.410 - 8.176 5.960 - 9.793
mask        slow    7.071 - 7.226 6.848 - 7.297 none          6.894 - 7.124 5.920 - 8.225
preamble    slow    7.125 - 7.382 7.038 - 7.385 none          7.094 - 7.307 6.111 - 8.312
combiner    slow    7.257 - 7.617 7.143 - 7.523 none          7.201 - 7.532 6.207 - 8.553
lanes       fast    3.010 - 3.545 2.985 - 3.551 3.060 - 3.793 3.033 - 3.407 2.469 - 4.077
mask        fast    2.895 - 2.971 2.865 - 3.055 none          2.800 - 2.913 2.435 - 3.420
preamble    fast    2.922 - 3.036 2.958 - 3.105 none          2.907 - 2.990 2.542 - 3.470
combiner    fast    3.002 - 3.142 3.007 - 3.159 none          2.960 - 3.090 2.592 - 3.527
=========== ======= ============= ============= ============= ============= ==============

The byte mask of the mask, preamble and combiner ports is tied high. The lanes' byte mask
bits 31:13 rise when the sample-write register clears.

The delay files give these limits for the falling edges that the clears make (largest over
the port's pins and macros):

=========== ========================== ========================== ==========================
Port        Enable setup, slow / fast  Address hold, slow / fast  Widest limit, slow / fast
=========== ========================== ========================== ==========================
lanes       0.482 / 0.221 ns           0.726 / 0.294 ns           1.090 / 0.422 ns
mask        0.497 / 0.225 ns           0.648 / 0.264 ns           0.928 / 0.365 ns
preamble    0.503 / 0.231 ns           0.652 / 0.266 ns           0.927 / 0.365 ns
combiner    0.468 / 0.216 ns           0.682 / 0.278 ns           0.936 / 0.368 ns
=========== ========================== ========================== ==========================

The address setup limits are negative (-0.14 to -0.75 ns), so a changing address is taken
up to that long after the edge. An enable that clears first protects the write only if the
address clears at least the enable setup plus the address hold later, about 1.15 to 1.21 ns
at slow and 0.49 to 0.52 ns at fast. In every macro the first address clear and the first
enable clear lie far closer together than that, and in lanes 0 and 5 an address pin clears
before either enable:

=========== =============================== ===============================
Macro       First A_ADDR minus first        First A_ADDR minus first
            enable clear, slow              enable clear, fast
=========== =============================== ===============================
lane 0      -0.113 ns                       -0.086 ns
lane 1      +0.015 ns                       +0.015 ns
lane 2      +0.059 ns                       +0.046 ns
lane 3      +0.036 ns                       +0.030 ns
lane 4      +0.196 ns                       +0.091 ns
lane 5      -0.068 ns                       -0.016 ns
mask        +0.177 ns                       +0.095 ns
preamble    +0.031 ns                       +0.015 ns
combiner    +0.056 ns                       +0.042 ns
=========== =============================== ===============================

So the window exists on every port at both corners, and the sweep finds it:

=========== ======= ===== ====== ======= ================== =====================
Port        Corner  Steps Missed Changed Steps with the     Leads of those steps,
                                 words   address in its     ns
                                         hold time
=========== ======= ===== ====== ======= ================== =====================
lanes       slow    193   0      0       84                 6.679 - 8.336
mask        slow    117   0      0       49                 6.437 - 7.390
preamble    slow    112   0      0       55                 6.508 - 7.578
combiner    slow    119   0      0       54                 6.605 - 7.658
lanes       fast    82    0      0       37                 2.727 - 3.442
mask        fast    51    0      0       19                 2.651 - 3.006
preamble    fast    48    0      0       24                 2.680 - 3.134
combiner    fast    48    0      0       23                 2.731 - 3.169
=========== ======= ===== ====== ======= ================== =====================

Both corners end in ``BENCH FAIL`` and ``reset_write slow: FAIL`` and ``reset_write fast:
FAIL``. In the lane steps it is ``A_ADDR[5]`` of all six lanes, the bit that takes a
sample write from word 32 to tap word 0. The first failing step of each port at slow:

.. code-block:: text

   reset_write slow lane lead 8.336 ns: lane 1 A_ADDR[5] clears at -0.084 ns from the edge and the first enable at -0.429 ns, so the write to word 32 may land on another word
   reset_write slow mask lead 7.390 ns: mask A_ADDR[2] clears at -0.319 ns from the edge and the first enable at -0.496 ns, so the write to word 255 may land on another word
   reset_write slow preamble lead 7.578 ns: preamble A_ADDR[6] clears at -0.453 ns from the edge and the first enable at -0.484 ns, so the write to word 511 may land on another word
   reset_write slow combiner lead 7.658 ns: combiner A_ADDR[3] clears at -0.401 ns from the edge and the first enable at -0.457 ns, so the write to word 511 may land on another word

No word changed in the simulated arrays. The swept writes have ones only in address bits
whose clear comes after the enables in the model, which takes its pins at the edge without
windows, so the early address pins of lanes 0 and 5 do not show as a moved sample write to
word 32. The simulator's report of the macros' own timing checks, which does not change
the model's state, lists 3,400 violations on the nine macros at slow (3,372 setup, 28
hold) and 2,856 at fast (1,889 setup, 967 hold) in the same runs.

Results on r14
--------------

Layout r14 (``r14_reset_eco.rst``) is r13 with the reset pins of the 356 address, data and
mask registers tied high by a metal-only ECO. Run resetwr10 (``make reset-write
reset-write-case RESETWR_DIR=build/resetwr10`` in the working tree on r14, 2 min 14 s for
both corners) passes at both corners; run resetwr9, the same target before the bench's
``reset_write`` code was built for netlist runs alone, gave the same lines. The probe falls
see no address, data or mask pin clear on any macro. Only the enables clear, and the sweep
covers their span:

=========== ======= ==================== ===== ====== ======= ==================
Port        Corner  A_MEN/A_WEN, ns      Steps Missed Changed Steps with the
                    against the                       words   address in its
                    reference A_CLK                           hold time
=========== ======= ==================== ===== ====== ======= ==================
lanes       slow    7.237 - 7.924        145   0      0       0
mask        slow    6.893 - 7.124        106   0      0       0
preamble    slow    7.047 - 7.236        104   0      0       0
combiner    slow    7.200 - 7.530        112   0      0       0
lanes       fast    2.928 - 3.253        60    0      0       0
mask        fast    2.800 - 2.913        44    0      0       0
preamble    fast    2.888 - 2.958        42    0      0       0
combiner    fast    2.960 - 3.090        45    0      0       0
=========== ======= ==================== ===== ====== ======= ==================

The swept leads run from 9.014 to 6.147 ns for the lanes at slow and from 3.676 to
2.505 ns at fast. Both corners end in ``BENCH PASS``, and the case still fails as it must
(word 127 of the mask macro changed), since its edit drives an address pin from the
``rst_n`` pad's net. Run resetwr11 ran the same bench on r13 again (``make reset-write
BUILD=build/flow37 RESETWR_DIR=build/resetwr11``) and gave resetwr6's lines, failing at both
corners. In ``make signoff`` the target runs on the layout being signed off, and the
release run of r14 is full21 (``full21.rst``).

Cause and fix
-------------

The clear of the address, data and sample-write registers races the clear of the enables
to the macro pins through the same reset tree, and nothing sets their order. At slow the
clears arrive 6.8 to 8.9 ns after the pad, longer than the clock period, so the fall that
reaches a write comes before the write has reached the pins (leads of 6.4 to 8.3 ns). The fix takes the asynchronous clear off the
address, data and sample-write registers, so that a fall of ``rst_n`` can only turn a write
off. The same target must then pass on the new layout, where only the enables clear and
the sweep covers their span alone.

Case
----

``make reset-write-case RESETWR_DIR=build/resetwr6`` edits the final netlist with
``tests/cases/reset_write_mask_address_reset.sed``, which drives address bit 7 of the mask
macro from the ``rst_n`` pad's net, and runs the fast corner on it with the fast delays.
The bit clears 1.659 ns after the fall, well ahead of the enables, so host writes to mask
word 255 land on word 127 in 57 of the 108 steps (swept leads 1.294 to 3.420 ns), and the check
fails as it must with ``mask word 127 changed from 0x3d96007f to 0xffffffff``. The case
needs the array comparison and fails on any layout, since the edit does not depend on the
port registers' reset.

Runs
----

=========== ===================================================================== =========
Folder      Command                                                               Outcome
=========== ===================================================================== =========
resetwr5    ``make reset-write BUILD=build/flow37 RESETWR_DIR=build/resetwr5``,   FAIL, and
            then ``make reset-write-case BUILD=build/flow37                       the case
            RESETWR_DIR=build/resetwr5``                                          fails
resetwr6    the same two commands with ``RESETWR_DIR=build/resetwr6``, after the  the same
            error lines were reworded (2 min 39 s and 1 min 36 s)
resetwr8    ``make reset-write BUILD=build/flow37 RESETWR_DIR=build/resetwr8``,   the same
            with the final bench (2 min 30 s)
resetwr7    ``make reset-write-fast BUILD=build/flow37 RESETWR_DIR=build/resetwr7 FAIL on
            RESETWR_SECONDS=30``, to see a stopped run fail                       time-out
=========== ===================================================================== =========

Runs resetwr1 to resetwr4 ran drafts of the bench on r13. In resetwr1 the probe fall came
2.5 ns after edge k-1 with ``clk`` running, and at slow edge k came before any clear, so
the run stopped with no clear seen. resetwr2 read the command at half a period before the
edge, before the clock pin's fall, and missed every slow step. resetwr3 judged only the
arrays and passed at both corners with no changed word, which is why the bench now also
applies the macro limits. resetwr4 applied one limit for the whole port. The SDF that every
run wrote is byte for byte that of run bistnet43.

Not checked
-----------

The receiver's own preamble and combiner writes and sample writes at other
pointers were not swept. The bench's judgement uses the delay file's limits of the macro
pins, read per pin for the falling edges, and the kit's functional model, so which word a
write in its window reaches is not known. The arrival times were not
checked against a static path report from ``rst_n`` through the registers' clear arcs. The
fall of ``rst_n`` was only placed against ``clk``, with ``adc_clk`` and ``spi_sck`` free.
