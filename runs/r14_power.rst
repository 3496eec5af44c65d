r14: power by unit and enable duty of the register banks
========================================================

Sign-off gives the power of layout r14 in the virus window as one total split by kind and
by class. To plan clock gates for the register banks you also need to know where that
power sits by unit, and how often each bank really takes a new value. This record splits
sign-off's power run pw14 by unit with ``scripts/power_table.py`` and measures the share of
core cycles in which each bank's enable is high in the virus run of the RTL (run duty14).

Runs
----

Run pw14 is ``signoff run signoff/plcrx.toml --only power --out /var/cache/plcrx/pw14/out``
on layout r14 of release 1.3, in the working tree of commit 035642e. It took 3 min 37 s.
Sign-off takes its activity from its own run of the testbench's virus test on the final
netlist and computes the power at the typical corner in the func mode:

.. code-block:: text

   pass  annotated  100 % (at least 95), of 146781 pins
   pass  total      50.44 mW on the run test=virus, mode func, corner typ_1p20V_25C
   note: activity comes from a run without cell delays, so glitch power is left out
   note: activity is counted from 1.05286e+06 to 1.11914e+06 ns of the run's 1.12908e+06

The table is made from the run folder, with the duty file of run duty14 beside it:

.. code-block:: text

   make power-table POWER_RUN=/var/cache/plcrx/pw14/out POWER_DUTY=/var/cache/plcrx/duty14/enable_duty.tsv \
     POWER_TABLE=build/power/pw14_power.rst
   120514 instances in 22 units
   table total 50.4417 mW, report.json power_mw 50.4417 mW
   79 banks, 3909 registers, 3064.9 idle register edges per cycle

Run duty14 is ``make -C /var/cache/plcrx/duty14/src enable-duty
DUTY_TSV=/var/cache/plcrx/duty14/enable_duty.tsv``, in a ``git archive`` of commit 035642e
with the monitor, the make rules and the simulator's command copied in, so the RTL is that
of 035642e. A first run of the virus test on the RTL finds the window from the testbench's
own figures, and a second run takes it with the monitor ``scripts/enable_duty.sv`` beside the
testbench. Both passes together took under 5 s, four-state with four threads:

.. code-block:: text

   FIGURE virus_start_ns 1207852
   FIGURE virus_end_ns 1274132
   BENCH PASS
   window 1207852 to 1274132 ns matches the run's figures
   79 banks over 7636 cycles written to /var/cache/plcrx/duty14/enable_duty.tsv

Power by kind and class
-----------------------

These are pw14's own figures over its 66,280 ns window:

.. table:: Power by kind over 66280 ns

   =========  ======  =======
   Kind           mW  Share %
   =========  ======  =======
   Internal   40.053     79.4
   Switching  10.379     20.6
   Leakage     0.009      0.0
   Total      50.442    100.0
   =========  ======  =======

.. table:: Power by class over 66280 ns

   =============  ======  =======
   Class              mW  Share %
   =============  ======  =======
   Clock           7.626     15.1
   Sequential     23.761     47.1
   Combinational   5.827     11.6
   Macro          13.070     25.9
   Pad             0.158      0.3
   Total          50.442    100.0
   =============  ======  =======

Power by unit
-------------

Each instance of the flat layout goes to a unit by its name. Cells inside a unit, its
registers, clock gates and tie cells, go with the unit by hierarchy. Cells that the layout
adds at chip top go to their own rows, so the repair buffers (``rebuffer``, ``hold``,
``fanout``, ``remap``, ``max_cap``, ``load_slew``) stand apart from the units whose paths
they drive. Registers are the flip-flops and latches counted by cell, and register power
is their total. The one synthesized cell at chip top (``chip_top``) is the select gate of
the SPI reset. ``pads`` includes the input buffer of ``test_mode``, which the pad-side
clock and reset rules do not take.

.. table:: Power by unit

   ==========  =========  =========  ===========  ===========  ========  ========  =======
   Unit        Instances  Registers  Clock gates  Register mW  Macro mW  Total mW  Share %
   ==========  =========  =========  ===========  ===========  ========  ========  =======
   lane0            3065        492            0        2.353     2.177     5.042     10.0
   lane1            3067        492            0        2.310     2.179     4.988      9.9
   lane2            3062        492            0        2.373     2.176     5.069     10.0
   lane3            3054        492            0        2.348     2.175     5.024     10.0
   lane4            3019        492            0        2.332     2.181     5.029     10.0
   lane5            3006        480            0        2.315     2.172     4.968      9.8
   det_energy       3329        380            0        1.781     0.001     2.087      4.1
   det_sync         2137        353            0        1.541     0.010     1.562      3.1
   comb             2443        502            0        2.440     0.000     2.444      4.8
   corr_seq          689        147            0        0.715     0.000     0.760      1.5
   front_end        2035        277            0        1.078     0.000     1.085      2.2
   spi_regs         2598        619            1        1.787     0.000     1.800      3.6
   mbist             269         76            0        0.372     0.000     0.372      0.7
   core_glue         195          4            0        0.010     0.000     0.021      0.0
   chip_top            1          0            0        0.000     0.000     0.000      0.0
   clock_tree       1243          0            0        0.000     0.000     7.623     15.1
   reset_tree        786          0            0        0.000     0.000     0.001      0.0
   pads              281          0            0        0.000     0.000     0.158      0.3
   spares            594         54            0        0.000     0.000     0.000      0.0
   scan               10          4            0        0.006     0.000     0.006      0.0
   repair           6876          0            0        0.000     0.000     2.402      4.8
   physical        78755          0            0        0.000     0.000     0.000      0.0
   total          120514       5356            1       23.761    13.070    50.442    100.0
   ==========  =========  =========  ===========  ===========  ========  ========  =======

Sign-off's clock class (7.626 mW) is the ``clock_tree`` row (7.623 mW) with the one clock
gate, counted in ``spi_regs``, and the two clock muxes, counted in ``core_glue`` (3.2 uW
together). Its sequential class equals the register power of the table (23.761 mW).

Enable duty of the register banks
---------------------------------

Duty is the share of the 7,636 rising core clock edges in duty14's window at which the
bank's enable is high. Idle edges are registers times (1 - duty), the register clock edges
per cycle that a gate on the bank's enable would remove. Registers are counted from the
RTL of 035642e. The six lanes give the same figures but one. The virus's host reads reach
lanes 0 to 4 once each in the window, so ``rdata`` is high for 2 cycles there and never in
lane 5. The ``result`` and ``port`` banks stay on the free clock and are listed for
reference with duty 1. The total counts the rows of each lane six times.

============  ==============================================  =========  ======  ==========
Unit          Bank and enable                                 Registers  Duty %  Idle edges
============  ==============================================  =========  ======  ==========
each lane     ``oldest``, ``load_oldest_q | pipe_clear``             13    1.05        12.9
each lane     ``taps``, ``load_tap_q | pipe_clear``                  24   33.36        16.0
each lane     ``sample``, ``load_sample_q | pipe_clear``             12   33.36         8.0
each lane     ``product``, ``mul_en_q | pipe_clear``                 72   33.34        48.0
each lane     ``acc``, ``mac_en_q | pipe_clear``                     88   33.34        58.7
each lane     ``segment_low``, ``close_en_q & ~close_seg_q``         88    1.03        87.1
each lane     ``segment_high``, ``close_en_q & close_seg_q``         88    1.05        87.1
each lane     ``rdata``, ``host_rd_qq`` and the cycle after          32    0.03        32.0
each lane     ``result``, free clock                                 22  100.00         0.0
each lane     ``port``, free clock                                   39  100.00         0.0
det_energy    ``sum_up``                                             48   25.94        35.5
det_energy    ``sum_down``                                           48   25.94        35.5
det_energy    ``energy``, ``pipe_clear | finish``                    65    1.05        64.3
det_energy    ``mask``, ``mask_trail[1]``                            32    1.03        31.7
det_energy    ``host_rdata``, ``host_drop | host_trail[1]``          32    0.07        32.0
det_energy    ``pipeline``, ``valid_1 | valid_2``                    89   50.84        43.8
det_sync      ``up_down``, ``clear | energy_valid``                  64    1.05        63.3
det_sync      ``old_value``, ``clear | trail[1]``                    32    1.05        31.7
det_sync      ``aged``, ``clear | trail[2]``                         32    1.05        31.7
det_sync      ``new_value``, ``clear | trail[3]``                    32    1.05        31.7
det_sync      ``search``, ``clear | trail[4] | pkt_done``            77    1.05        76.2
det_sync      ``peak``, ``trail[4]``                                 41    1.05        40.6
det_sync      ``host_rdata``, ``host_drop | host_trail[1]``          32    0.07        32.0
comb          ``metric``, ``pipe_clear | chirp_valid``               32    0.00        32.0
comb          ``old_value``, ``pipe_clear | trail[1]``               32    0.00        32.0
comb          ``total``, ``pipe_clear | trail[2]``                   32    0.00        32.0
comb          ``push``, ``pipe_clear | (synced & trail[3])``         17    0.00        17.0
comb          ``queue``, ``push_taken``                             272    0.00       272.0
comb          ``host_rdata``, ``host_drop | host_trail[1]``          32    0.07        32.0
total                                                             3,909   21.59     3,064.9
============  ==============================================  =========  ======  ==========

The lane's segment enables also take ``pipe_clear``, and the detector's sums take
``pipe_clear | result_start`` with ``valid_3 & used_3`` and ``~down_3`` or ``down_3``. In
``det_sync``, ``clear`` is ``pipe_clear | ~rx_en``. The ``search`` bank holds ``state``,
``offset``, ``fresh_count``, ``period``, ``max_value``, ``max_offset``, ``down_count``,
``lock_count``, ``locked`` and ``synced``, 77 bits. The routed netlist keeps fewer bits of
three banks than the RTL holds: 20 of the 32 ``mask`` bits of ``det_energy``, 16 of the 32
``peak_energy`` bits of ``det_sync`` and 1 of the 13 ``chain_out`` bits of lane 5.

Where the sequential and clock power sits
-----------------------------------------

Registers take 23.76 mW (47.1%) and the clock tree 7.62 mW (15.1%), together 62% of
pw14's 50.44 mW. The six lanes hold 14.03 mW of the register power, the detector, preamble
search and combiner 5.76 mW, and the SPI registers 1.79 mW. Because the combiner does no
chirp pass in the window, its 2.44 mW is almost all the internal power of its 502 idle
registers, and its switching power is 0.0025 mW. The banks above hold 3,909 of the 5,356
registers of the netlist, and 3,064.9 of their edges per cycle are idle (78% of the banks'
edges, 57% of all register edges). In each lane the two segment banks, the accumulators
and the products give 281 of the 350 idle edges.

Not covered
-----------

- Glitch power. Sign-off counts its activity in a run without cell delays.
- Other corners. The power is that of the typical corner (1.2 V, 25 C).
- Duty on the netlist. Duty comes from the RTL in the simulator's four-state run, whose
  window (1,207,852 to 1,274,132 ns) differs from that of sign-off's netlist run
  (1,052,858 to 1,119,138 ns, in pw14's activity log). Both last 66,280 ns.
- The combiner's data path. No chirp pass of the combiner falls in either window. In
  duty14 the receiver syncs at 1,201.3 us and its next peak offset comes one chirp (192
  samples, 160 us) later, after the window ends. A monitor run from 900,000 ns to the
  window's end (duty14w) counted the ``metric`` enable high in none of 43,102 cycles, and
  in pw14's activity ``chirp_valid`` and the outputs of the combiner's ``trail``,
  ``total``, ``push_value`` and ``queue`` registers never toggle. The ``comb`` duties of 0
  are those of this window, not of reception.
