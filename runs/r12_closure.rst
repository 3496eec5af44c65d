r12: crossings, test-mode reset and the last margins
====================================================

Layout r11 met its timing targets (run tim22), but its recording run full12 failed the
crossing check:

.. code-block:: text

   FAIL  crossings    22 of 23 items passed, 99 s
         fail reset/u_core.u_rst_sync_clk.u_sync.q: ... stage 1 of 2 (u_core.u_rst_sync_adc.u_sync.stage1)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1,
         u_core.u_rst_sync_adc.u_sync.q

The scan chains are ordered by place, and the 9 pF board load had changed the netlist and
with it the order: the ADC reset synchronizer's first stage now came last before a clock
change, so its output fed a lockup latch as well as its second stage. The stitching now
puts each synchronizer's own second stage right after its first stage, and stops with an
error if the second stage is on another chain.

Reset in test mode
------------------

The new order moved the placement, and rst_n's recovery in shift and capture then missed
by 0.261 ns at slow (tim26). In those modes rst_n bypasses its synchronizers and reaches
every reset pin directly, through a chain of about 50 repair buffers that takes 10.3 ns at
slow, while the constraints held it to the functional 8.68 ns bound. The flow times only the
functional constraints, where this path starts at the synchronizer, so it never saw the
bypass. The tester drives rst_n between edges of its 40 ns clock, so the bound is now one
period of that clock in shift and capture and stays 8.68 ns in func and bist. Timing rst_n
as a clocked test input instead (tim27) is refused by sign-off, which wants an asynchronous
input bounded by set_max_delay.

Margins for sign-off's corners
------------------------------

Sign-off reads the slow corner at 1.12 times the extracted capacitance and the fast one at
0.88 times, while the flow extracts both at nominal. A lane macro's read path that met
setup by 0.239 ns in the flow read 0.085 ns at sign-off (tim28). The repair on extracted
wires now aims setup at +0.30 ns, and sign-off reads +0.195 ns (tim29). Its hold aim of
+0.15 ns gave +0.162 ns at sign-off.

Pads in front of the lowest lane macro
--------------------------------------

The clk, rst_n and test_mode pads face the lowest lane macro, so a buffer placed by the
tools stood above the macro and the wire from the pad ran round it. Each of these pads now
gets its buffer beside the macro's nearer end (``buffer_pad`` in ``flow/post_cts.tcl``).
The load on the clk pad's output fell from 52 to 26 fF, and its slew from 0.254 ns to
below the tree's worst of 0.209 ns (clock-path slew check on tim21 and tim29). The router's noise estimate still
puts 0.99 of the supply on rst_n's wire from its pad, which is driven by the pad's own
weak output over about 300 um, with double spacing. A buffer at the macro's west end read
1.00 and broke the recovery above (tim24), so it was not kept. Sign-off has no noise check,
and the wire stays listed as a weakness.

The bench's MISO probe
----------------------

The final-netlist BIST with the layout's delays failed on the bench's probe of the released
MISO pin, 1 ns after ``spi_cs_n`` rose, while every BIST check passed. The pad takes
10.5 ns into 9 pF at slow, and the constraints give it 30 ns (``set_max_delay`` from
``spi_cs_n`` to ``spi_miso``). The probe now waits those 30 ns, and the interface
specification states them.

Warnings of r12
---------------

The flow's stage logs of r12 hold the classes of ``r10_warnings.rst`` with these changes:

============ ====== ====== ===============================================================
Warning      r10    r12    Cause and verdict
============ ====== ====== ===============================================================
Tree paths   1      0      paths differed by 19 cells; the tree now has at most 12 levels
Tree skew    1      1      skew estimate over all sinks, gates and muxes included; the
                           clock report measures 0.331 ns over registers and macro pins
Reset noise  3      3      rst_n's pad wire, see above; listed as a weakness
Reserve used 0      2      the incremental routes of the repair after routing start from
                           global routes that use the reserve of the layer adjustments;
                           the detailed router leaves no violation
Pad load     0      2      the repair after routing counts the output pads' board side
                           (9 pF against their 2.1 pF limit), which sign-off does not judge
Rule width   0      7      the reset wire's spacing rule was created without a width;
                           it now gives the layers' own width (``-width *1``)
Antenna data 4      12     pad pins without antenna data, counted again in each round of
                           the repair after routing; sign-off's antenna check passes
============ ====== ====== ===============================================================

Flow and sign-off
-----------------

The flow's own final figures of r12 are +0.324 ns setup and +0.167 ns hold at its two
corners, against sign-off's +0.195 and +0.162 ns (tim29). The setup difference of 0.129 ns
is 1.5% of the period and follows from the capacitance factors above. The differences over
2% that ``r10_warnings.rst`` traced to the 1.6 pF that the flow's extraction puts on each
pad-to-bond-pad net remain in the flow's final report, which sign-off leaves out.

Before and after
----------------

Figures at slow in func unless given, from full11 (r10), tim22 (r11) and tim29 (r12):

=========================== ================ ================ ================
Figure                      r10              r11              r12
=========================== ================ ================ ================
Setup                       +0.198           +0.333           +0.195
Hold, fast                  +0.072           +0.120           +0.162
clk skew                    1.122            0.245            0.331
clk insertion               3.162 to 4.284   2.060 to 2.305   1.918 to 2.248
Tree levels, tree buffers   37, 1,418        12, 1,069        10, 1,354
Clock-path slew             0.210            0.212            0.209
Crossings                   pass             fail (full12)    pass (tim29)
=========================== ================ ================ ================
