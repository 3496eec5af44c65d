r15: power of the clock-gated layout against r14
================================================

Sign-off's power check gives 39.58 mW on the virus workload for layout r15, against
50.44 mW for layout r14 of release 1.3, at the typical corner in the func mode over the
same 66,280 ns window. The r15 figures come from the recording run rec27 (``signoff run
--record`` with the checks that give the main figures, in the working tree of commit
59c541a, whose layout the release run rebuilds), the r14 figures from run pw14 (runs
record, power by unit and enable duty). Both tables were made by ``make power-table`` from
the runs' folders:

.. code-block:: text

   make power-table POWER_RUN=/var/cache/plcrx/rec27/out POWER_TABLE=build/power/rec27_power.rst
   115032 instances in 22 units
   table total 39.5806 mW, report.json power_mw 39.5806 mW

By kind and class
-----------------

=============  ========  ========  ========
Figure, mW     r14       r15       Change
=============  ========  ========  ========
Internal         40.053    31.402    -8.651
Switching        10.379     8.169    -2.210
Leakage           0.009     0.010    +0.001
Clock             7.626     7.538    -0.088
Sequential       23.761    13.436   -10.325
Combinational     5.827     5.372    -0.455
Macro            13.070    13.077    +0.007
Pad               0.158     0.158     0.000
Total            50.442    39.581   -10.861
=============  ========  ========  ========

The registers' own power fell by 10.3 mW. The clock class holds the tree, the 188 clock
gates and the two test clock muxes. The tree grew from 1,243 to 1,892 cells, since each of
the 188 gates has a tree of its own behind it, but fewer of its cells switch: the clock
tree row of the table below fell from 7.62 to 6.90 mW, and the gates took 0.63 mW. The
combinational power fell with the 4,000 enable multiplexers that synthesis no longer
makes, and the repair buffers' power with them. The macros' power did not change, since
their accesses did not.

By unit
-------

============  =========  =========  ===========  ===========  ========  ========
Unit          Registers  Gates r15  Regs r14 mW  Regs r15 mW  r14 mW    r15 mW
============  =========  =========  ===========  ===========  ========  ========
lane0               493         22        2.353        1.260     5.042     4.043
lane1               493         22        2.310        1.266     4.988     4.024
lane2               493         22        2.373        1.251     5.069     4.047
lane3               493         22        2.348        1.314     5.024     4.089
lane4               493         22        2.332        1.246     5.029     4.082
lane5               481         22        2.315        1.271     4.968     4.051
det_energy          380         12        1.781        1.072     2.087     1.420
det_sync            353         17        1.541        0.311     1.562     0.360
comb                502         21        2.440        0.411     2.444     0.450
corr_seq            147          0        0.715        0.722     0.760     0.767
front_end           277          0        1.078        1.086     1.085     1.093
spi_regs            619          6        1.787        1.792     1.800     1.813
mbist                76          0        0.372        0.371     0.372     0.371
clock_tree            0          0        0            0         7.623     6.904
repair                0          0        0            0         2.402     1.835
scan                 69          0        0.006        0.051     0.006     0.051
other                58          0        0.010        0.010     0.180     0.181
total             5,427        188       23.761       13.436    50.442    39.581
============  =========  =========  ===========  ===========  ========  ========

Registers are r15's (each lane's ``host_rd_last`` is new, and the 69 scan lockup latches
count as registers). A lane's macro takes 2.18 mW in both. Gates count the clones. The
``other`` row holds the core glue, chip top, reset tree, pads and spare cells.

Enable duty on the netlist
--------------------------

The activity of sign-off's netlist run of r15e (full25, the same netlist logic as r15)
gives each gate's ``GATE`` pin the same duty as the
monitor measured on the RTL of release 1.3 (``runs/r14_power.rst``), within 0.01 points:
33.35 to 33.37% for the lanes' taps, sample, product and accumulator gates, 1.03 to 1.05%
for the segment, oldest-sample and detector stage gates, 25.94% for the detector's sums,
0.07% or less for the read data gates and 0.00% for the combiner's and the configuration
gate.

What is left
------------

Of r15's 39.58 mW, the macros take 13.08 mW (33%), with each lane's 66 accesses per sample.
The tree takes 6.90 mW. The registers on the free clock take about 5.7 mW: the sequencer
(0.72), the front end (1.09), the SPI bridge and status registers (1.79), MBIST (0.37) and
in each lane the result, port, step and host-read registers (about 0.3 of each lane's
1.26 mW). The plan lists them and why they stay on the free clock. Glitch power is not
counted by sign-off, and the window holds no chirp pass of the combiner (design review
row G1).
