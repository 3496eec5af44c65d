Clock tree with balanced SRAM clocks
====================================

The first layouts of the six-lane netlist built the clock tree with a buffer distance
of 100 um and the router's default of spending skew on purpose. The tree reached 36
levels, and the SRAM clock pins were clocked about 1.8 ns ahead of the registers, because
the tree bought setup on the SRAM read paths and hold on their inputs with skew::

   tree builder: buffer distance 151.2 um, 36 levels
   tree builder: latency 2107.4 to 3461.5 ps, skew 1354.2 ps, largest slew at a register 163.1 ps
      0.92         network latency u_core.gen_lane[2].u_lane.u_sram.u_macro/A_CLK
              3.32 network latency u_core.u_regs.pre_age[2]$_DFFE_PP0P_/CLK

A skew limit of 0.25 ns alone changed neither the depth nor the early SRAM clocks. The
buffer distance was then left to the tree builder, and ``-useful_skew 0`` keeps it from
spending skew, so that the SRAM clock pins are balanced with the registers. The hold
buffers that the early SRAM clocks had saved now go into the SRAM inputs, whose hold
requirement is 1 ns at the slow corner.

============================== =============== ===============
Figure                         Before          After
============================== =============== ===============
Tree levels                    36              11
Latency, ps                    2,107 to 3,462  1,922 to 2,457
Skew reported by the tree, ps  1,354           536
SRAM clock against registers   1.8 ns early    balanced
Setup slack after repair, ns   +0.632          +0.171
Hold buffers                   453             847
============================== =============== ===============

The skew that the tree still reports comes from the lockup latches and the clock muxes,
whose pins it counts as sinks. Clock latency and skew at the registers of port paths
are judged by the sign-off run, not here.
