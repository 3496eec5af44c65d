r24 to r31: SPI inputs timed from the falling SCK edge
======================================================

Commit 094b903 gives ``spi_mosi`` and ``spi_cs_n`` their 20 ns input delay from the falling
SCK edge (``-clock_fall``), as the host drives them in mode 0. They may then change until
45 ns after a rising edge and are taken at the next one, so setup and the recovery of the
SPI frame reset have 5 ns inside the chip, where the rising-edge launch gave them 30 ns.
Hold and removal have half an SCK period more than before. Commit f868b79, laid out in the
same runs, changes the combiner's limits and the blanker's copy of ``BLANK``.

What the first layout showed
----------------------------

Layout r24 (the flow of f868b79 with 094b903's constraints) ended at -1.80 ns of setup in
the flow's own report, and the eight-lane part's p10 at -1.10 ns, both on ``spi_mosi``.
Seven delay gates stood between the ``spi_mosi`` pad and ``request_address[0]``:

.. code-block:: text

   20.00   45.00 v input external delay
    2.43   49.25 v u_pad_spi_mosi.u_cell/p2c (sg13g2_IOPadIn)
    0.81   50.09 v hold11478/X (sg13g2_dlygate4sd3_1)
    ...                                      (four more, then the a22oi and two more)
           54.20   data arrival time
           52.39   data required time
           -1.80   slack (VIOLATED)

The gates come from the hold repair of scan capture, which the flow runs after the tree and
again on the routed layout. In capture the SPI registers run on clk through the test mux,
and the pins may change at the clk edge, so the paths need about 0.7 ns of delay at fast
against clk's 1.0 ns of insertion. The repair placed 0.6 to 1.05 ns more than that at fast
(the hold slack left on these pins in r25 to r28), about 2 to 5 ns at slow. With 30 ns of
setup the surplus never showed.

Tries
-----

r25 and r26 delayed SCK ahead of its test mux by four and six delay gates, which moves only
the functional capture edge. Sign-off run rec31 on r28 (= r26) passed every check of the
sign-off command, ``spi_mosi`` with +2.695 ns, but four own checks failed on it: the clock
report (``spi_sck`` insertion 5.251 ns against the limit of 3.0 ns, and clk skew 0.390 ns
against 0.35 ns), the clock-path slew (0.264 ns against 0.250 ns at two clock gates' clones
in lane 2), the reset check (15 cells deep against 10) and the bist run with the layout's
delays at fast (a clock gate's enable inside its setup window 3.4 ns after a fall of
``rst_n``). The SCK delay cannot meet the insertion limit, so it was taken out again.

r29 left the SPI inputs out of the repair after the tree and relied on the repair of the
routed layout. That repair put ten delay gates on ``spi_mosi`` (-3.57 ns), so r30 takes
both SPI inputs out of every capture hold repair and gives ``spi_mosi`` a fixed delay of
four gates after its pad (``flow/post_cts.tcl``). Capture times no path from ``spi_cs_n``.

The delay gate after the SPI select gate had kept the SPI reset mux on a net of its own. A
plain buffer takes its place in r30, and r31 keeps that buffer at the top of its source's
tree, as the mux itself would be. The reset check stayed 15 cells deep on r31 (run
rec32) and on p17 (19 cells, run p8s7), for another cause: a repair buffer between the ADC
domain's synchronizer and its mux, which ``r35_clock_reset.rst`` describes with its fix. The bist
run's check lies on the configuration registers' clock gate, whose enable is the write
strobe or a low ``rst_n`` and so changes at the fall itself. The registers behind it are
held by the same fall, so the check joins the reset-fall class of
``signoff/netlist_timing_checks.toml``.

Flow figures on the extracted layouts (ns):

====== ============================ ========= ============ ============ ======== =============
Layout Change                       WNS       ``spi_mosi`` ``spi_cs_n`` MISO     Capture hold,
                                    (flow)    setup        recovery              ``spi_mosi``
====== ============================ ========= ============ ============ ======== =============
r24    constraints only             -1.80     -1.80        +1.75        -        -
r25    four gates on SCK            +0.204    +0.59        +4.53        +13.40   +0.78
r26    six gates on SCK             +0.185    +1.33        +5.62        +12.08   +0.81
r29    no repair after the tree     -3.57     -3.57        -            -        -
r30    fixed four gates, no repair  +0.199    +0.20        +2.16        +15.84   +0.24
====== ============================ ========= ============ ============ ======== =============

r27 moves the removal of repair buffers on tie nets out of the route stage
(``eco/route_tie_buffers.tcl``), since r26 and p12 had none. It equals r26 byte for byte
(``6_final.def``, ``6_final.v``), as p13 equals p12. r28 and p14 are ``make`` at commit
5916782 and equal r26 and p12. On r30 the clock report and the clock-path slew passed
(clk skew 0.263 ns, ``spi_sck`` insertion 1.580 ns, both at slow).

Sign-off on r31 and p17
-----------------------

Runs rec32 (r31, commit 5da8241) and p8s7 (p17) are ``make signoff`` with the recording
flag. Both end in SIGNOFF OPEN with the routing-layer tool row as the only open item and
28 checks passing: setup +0.316 and +0.209 ns, hold +0.160 and +0.151 ns, power 39.01 and
49.76 mW. The own checks failed on the reset depth (15 and 19 cells against 10) and, on
p17, on the clk skew (0.378 ns against 0.35 ns) and the clock-path slew (0.258 ns against
0.250 ns). ``r35_clock_reset.rst`` gives their causes and the layouts that meet them.
