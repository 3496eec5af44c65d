r16: the virus with the combiner's pass
=======================================

Release 1.4's virus window ran 66,280 ns from eight samples into data and held no chirp
pass of the combiner, so the combiner's macro and its five gated banks stood idle in
sign-off's power figure and in the static drop (design review, row G1). The window is now
one whole data chirp, and the run gained a search phase beside it. The layout is r16 of
release 1.4, unchanged, and every figure below is of r16.

Changes to the virus run
------------------------

The plan's section Power virus gives each macro's highest rate, its state and what a
phase of 192 passes holds. Only the virus run (``+test=virus``) changed in ``tb/``. Every
other run, and every check of the virus run as at commit 174cd8e (``SAMPLE_CYCLES``
within 66 to 80, ``LOST`` 0, ``STATUS.LOCKED`` and ``sts_lock`` in data), is kept.

- ``FRAME`` sets ``PRE_MIN`` 2 instead of 1, so that the second search period reads back
  the preamble words that the first wrote, and ``REPEATS`` 1 instead of 15, so that every
  data chirp queues a soft value.
- The samples come from the testbench's own generator (a new sample mode) instead of
  ``$urandom``, so that every simulator sends the same ones and the window falls at the
  same time in sign-off's run, in ``make enable-duty`` and in the netlist runs.
- The host reads of every macro kind run back to back from the start of reception to the
  end of the data phase, not only in the window.
- The data phase (FIGURE ``virus_start_ns`` to ``virus_end_ns``) runs from the ADC edge 8
  passes into data for 192 passes. The search phase (FIGURE ``virus_search_start_ns`` to
  ``virus_search_end_ns``) is passes 192 to 383, which end in the pass that locks.
- The run fails a phase with fewer than 192 lane passes or preamble word updates, or a
  data phase without a combiner pass, from two running counts added to the model.
- ``PEAK`` is read with edge 16 of its frame 400 ns after the ADC edge of the locking
  pass, where the interface specification (section Receive processing) now says that it
  still holds the previous lock's value, 0 after ``rst_n``.
- After the data phase reception stops, and the soft values, ``STATUS``, ``PEAK``,
  ``ZC``, the combiner words written and eight preamble words are compared with the model.

The run passes on the RTL, 1.2 s of the 31 s that the twelve runs take, and at nine lanes.
It prints, on every seed:

.. code-block:: text

   FIGURE virus_search_start_ns 726204
   FIGURE virus_search_end_ns 886198
   Virus search phase: 192 lane passes, 192 preamble word updates, 0 combiner passes
   FIGURE virus_start_ns 1027026
   FIGURE virus_end_ns 1187019
   Virus data phase: 192 lane passes, 192 preamble word updates, 1 combiner passes
   FIGURE sample_cycles 72
   FIGURE lost_samples 0

With the data phase cut to 100 passes the run fails (``make bench-virus-case``, in
``make checks-cases``):

.. code-block:: text

   ERROR 1109522.3 ns: virus data phase: 100 lane passes, at least 192 expected
   ERROR 1109522.3 ns: virus data phase: 100 preamble word updates, at least 192 expected
   ERROR 1109522.3 ns: virus data phase: 0 combiner passes, at least 1 expected

Power on the new window
-----------------------

Sign-off's power check (run pw29, ``signoff run --only power,ir`` on r16 with the bench
of commit 5b959c0) gives 39.57 mW over the 159,993 ns window, against 39.58 mW over
full28's 66,280 ns. ``make power-table`` made both tables from the runs' folders. The
combiner's pass adds one edge to each of its banks and two macro accesses in 18,432
cycles, too little to show. The other units moved by up to 0.02 mW with the other
samples and the longer run of host reads.

=============  ========  ========
Class, mW      full28    pw29
=============  ========  ========
Clock             7.538     7.537
Sequential       13.436    13.455
Combinational     5.372     5.394
Macro            13.077    13.046
Pad               0.158     0.140
Total            39.580    39.573
=============  ========  ========

============  ========  ========
Unit, mW      full28    pw29
============  ========  ========
lane0            4.043     4.046
det_energy       1.420     1.415
det_sync         0.360     0.357
comb             0.450     0.447
corr_seq         0.767     0.790
front_end        1.093     1.079
spi_regs         1.813     1.803
clock_tree       6.904     6.903
repair           1.835     1.851
============  ========  ========

The power stays within the 40.0 mW target. Sign-off's static drop in pw29 is 2.22 mV
(0.185%) on VDD, as in full28. The power check took 262 s on the longer window (492 s in
the release run full30, beside the other checks), within its time-out, so the project's
sign-off configuration keeps its default patience.

Enable duty in sign-off's window
--------------------------------

``make enable-duty`` (run duty29) counts in the same window as sign-off, 1,027,026 to
1,187,019 ns, since both simulators now send the same samples. The window is 18,432
cycles. Each combiner bank opens on exactly one edge (0.005%), where release 1.4's window
had none. The other banks open as the plan's table gives: 33.33% for each lane's taps,
sample, product and accumulator, 26.04% for the detector's sums, and 1.04% for the
segment, oldest-sample, detector stage and preamble search banks.

Static drop of each phase
-------------------------

``make virus-ir`` records the data phase (run virus29) and ``make virus-ir
VIRUS_PHASE=search`` the search phase (run virus29s) from netlist runs of r16's final
netlist, and solves each rail at the phase's own power and at 1.25 times it. The power
here is the layout tool's own analysis of the recorded activity, lower than sign-off's,
as in release 1.4.

==============  ==========  ==========  ==========  ==========  ============
Phase           mW at 1.00  VDD, mV     VSS, mV     mW at 1.25  Clock cells
==============  ==========  ==========  ==========  ==========  ============
Data (full28)   34.66       4.07, 5.09  2.54, 3.18  43.32       7.22 mV
Data            34.63       4.07, 5.09  2.54, 3.18  43.29       7.22 mV
Search          34.59       4.07, 5.09  2.54, 3.18  43.24       7.21 mV
==============  ==========  ==========  ==========  ==========  ============

The drops are at 1.00 and 1.25 times, against 24 mV at 1.25 times, and the clock cells'
VDD drop plus VSS rise at 1.25 times against 18 mV. The worst pin of both phases is the
same clock buffer between the lane column and the east macros
(``clkbuf_leaf_48__009_``), whose drop the clock tree sets in every state. The data
phase draws 0.04 mW more than the search phase, so sign-off's window is the worse of the
two, as the plan has it. Release 1.4's window (full28's own run, recomputed from its
results by ``scripts/virus_ir.py``) drew 0.03 mW more than the new data phase: its
macros 0.10 mW more, its registers and logic 0.02 mW less, with other samples and host
reads.

Mutants
-------

Run fn29 (``signoff run --only bench,coverage,mutants,gatesim`` on the bench of 5b959c0)
catches 26 of the 30 mutants over all modules (86.7%, where 85% is asked) and 19 of 20 in
control logic. The PEAK read catches the survivor with ``scan_en`` inverted at the
preamble search's peak gate: that RTL fails the virus run with ``PEAK read before the
locking pass decides: got 0x53300a0, expected 0x0``. The four survivors left are proved
to change no output by ``make mutant-proofs``, now five proofs with the combiner's
``old_value`` clear constant (bit 31 inverted), whose harness ``comb_seen`` leaves every
input of ``comb`` free and models the clock gates' latches. Its nearby mutant, bit 31 of
the first round's constant, fails the proof at step 7 (``make mutant-proofs-case``). In
fn29 the bench passes 17 of 17 items, coverage is 99.0% of lines and 97.8% of branches,
and gatesim passes 24 of 24 items.

Not run
-------

Sign-off's own power and drop were run on the data phase alone, since the specification's
limits name that window. The search phase has only the layout tool's analysis.
