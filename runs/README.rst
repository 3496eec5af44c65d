Runs
====

Each row is one run of the layout flow on the full chip, from the synthesized netlist
of the commit shown. WNS, TNS and hold are the flow's own figures on the extracted layout
at both corners, in the flow's constraints (the functional ones with ``scan_en`` free),
unless the stage says otherwise. Overflow is the global router's, and DRC counts the
detailed router's violations. Area is the standard-cell area without fill, in um2. The
records below the table tell what each run decided.

==== ======== ============= ======== ========= ======= ======== ===== =======
Run  Commit   Stage         WNS, ns  TNS, ns   Hold    Overflow DRC   Area
==== ======== ============= ======== ========= ======= ======== ===== =======
r01a 55c0fa1  clock tree    +0.632   0         +0.100  not run  -     -
r01b 55c0fa1  clock tree    +0.171   0         +0.100  not run  -     -
r02a f4e62c8  GDS           -2.53    -2,975    +0.077  493      0     648,545
r02b f4e62c8  GDS           +0.000   0         +0.087  -        0     648,222
r03a f88b596  route         +0.000   0         +0.055  1,494    199   656,673
r03b ff2f9ae  GDS           +0.275   0         +0.039  1,128    0     656,238
r04  e412f86  GDS, filled   -1.21    -4.68     -0.166  969      0     651,382
r05  93187c5  GDS, filled   +0.44    0         +0.045  -        0     652,382
r06  5d6c5b2  GDS, filled   +0.183   0         +0.031  -        0     650,742
r07  bc6ec4f  GDS, filled   +0.183   0         +0.031  -        0     650,742
r08  d6c34c5  GDS, filled   +0.22    0         +0.08   -        0     657,820
r09  436a850  GDS, filled   +0.26    0         +0.09   -        0     654,993
r10  2000514  GDS, filled   +0.12    0         +0.09   -        0     661,068
r11  ae7f8b5  GDS, filled   +0.355   0         +0.163  -        0     656,107
r12  0bf2874  GDS, filled   +0.324   0         +0.167  -        0     666,453
r13  0798dc7  GDS, filled   +0.376   0         +0.168  -        0     673,578
r14  c401fe0  ECO, filled   +0.368   0         +0.168  -        0     673,578
r15a a0b0d68  GDS, filled   +0.280   0         +0.169  -        0     651,776
r15b a0b0d68  GDS, filled   +0.334   0         +0.168  -        0     -
r15c a0b0d68  GDS, filled   +0.353   0         +0.161  -        0     724,064
r15e 8f9c292  GDS, filled   +0.334   0         +0.168  -        0     688,358
r15  59c541a  GDS, filled   +0.377   0         +0.167  -        0     689,499
r16a 7258e87  GDS, filled   +0.318   0         +0.155  -        0     685,740
r16c 7258e87  GDS, filled   +0.216   0         +0.153  -        0     688,861
r16d 7258e87  GDS, filled   +0.255   0         +0.162  -        0     690,762
r16  7258e87  GDS, filled   +0.380   0         +0.162  -        0     683,729
r17  f13d7cc  GDS, filled   +0.380   0         +0.162  -        0     683,729
r18  9904b4b  GDS, filled   +0.380   0         +0.162  -        0     683,729
r19  3731884  GDS, filled   +0.380   0         +0.162  -        0     683,729
r20  1839497  GDS, filled   +0.380   0         +0.162  -        0     683,729
r21  56dc127  GDS, filled   +0.380   0         +0.162  -        0     683,729
r23  98b0931  GDS, filled   +0.380   0         +0.162  -        0     683,729
r24  094b903  GDS, filled   -1.80    -         -       -        0     680,039
r25  094b903  GDS, try      +0.204   0         -       -        0     680,609
r26  5916782  GDS, filled   +0.185   0         -       -        0     680,467
r27  5916782  GDS, filled   +0.185   0         -       -        0     680,467
r28  5916782  GDS, filled   +0.183   0         +0.158  -        0     680,467
r29  5916782  GDS, try      -3.57    -         -       -        0     681,601
r30  5916782  GDS, try      +0.199   0         -       -        0     681,113
r31  5da8241  GDS, filled   +0.316   0         +0.160  -        0     680,772
r32  7a6340d  GDS, try      +0.321   0         +0.143  -        0     682,650
r33  7a6340d  GDS, try      +0.216   0         +0.161  -        0     683,269
r34  7a6340d  GDS, try      +0.229   0         +0.160  -        0     683,789
r35  f7f694b  GDS, filled   +0.253   0         +0.164  -        0     681,705
==== ======== ============= ======== ========= ======= ======== ===== =======

Rows r23 to r35: r23 rebuilds r16 byte for byte at commit 98b0931. A row marked try ran
an uncommitted change of the flow on the commit shown, which its record gives. The WNS of
r24 to r27, r29 and r30 is the flow's own (``r31_spi_inputs.rst``); for r28 and r31 to r35
WNS and hold are those of the sign-off runs on the layout (rec31, rec32 and q32 to q35 in
the table below), since the flow's reports of those layouts were overwritten before they
were read. r24 to r35 have the RTL of f868b79, and their area is the design area less the
macros.

The clock-tree rows give the flow's slack after the repair that follows the tree, with
estimated wires. The layout flow was not yet committed for r01 to r03b, and its changes
are the subject of each record. Run r04 is timed with the port budgets of e412f86, which
count from the clock pin's edge instead of the mean clock arrival. Its misses are the
output ports (``scan_out``, ``sts_irq``, ``afe_en``, ``sts_lock``, up to -1.21 ns) and the
hold of ``adc_data`` into ``u_adc_if`` (-0.166 ns). An output path holds 3.8 ns of clock
latency, of which the board driver takes 1.9 ns to charge the 1.8 pF of the clock pad and
bond pad, and 4.8 ns of the output pad into 10 pF, so no placement of the output register
meets the 8.38 ns left. The routed netlist of r03b and r04 is equivalent to the RTL with
``scan_en`` held low, and the GDS of r04 passes the kit's density deck.

Runs r05 and r06 follow the first whole sign-off run (``full1.rst``). In r05 the level
outputs are bounded to two core periods in func and bist and the test-mode select is
buffered at its pad; its WNS is the flow's. Run r06 (``r06_capture_hold.rst``) sizes the
die for the growth measured in r05 and repairs hold in scan capture; its WNS and hold are
the sign-off figures of run ``slack3``, because the flow's own report of r06 still
carries the capture mode's output delays (-2.43 ns on ``afe_en``, which sign-off does
not apply in func).

Run r08 (``r08_grid_and_tree.rst``) clears the grid's DRC markers and the clock-path
slew, and removes the capture constraints before the later stages, so its WNS and hold
are the flow's own again. Its layout is the same from commit ba62588 on, and d6c34c5 is
the commit of sign-off run full7.

Run r13 (``r13_reset.rst``) raises the macros 15 um off the south core edge, builds the
reset network by script with buffers at the reset pads, and places 432 spare cells. Its
area includes the spares and their 162 tie cells.

Runs r15a to r15e and r15 (``r15_clock_gating.rst``) lay out the clock-gated RTL of
commit a0b0d68 on release 1.3's floorplan and differ in the clock tree: one step (r15a),
gates split into clones of 8 and trees behind them built first (r15b, r15c) or clones of 24
(r15e), and r15 with the tree drivers of nets across a macro sized up. The flow of r15a to
r15c was not yet committed. Area is the standard-cell area by sign-off; r15b was not
measured.

Runs r16a, r16c, r16d and r16 (``r16_ties.rst``) group the tie cells at macro pins, one tie
cell for up to 8 pins within 25 um. r16a groups them after the first repair on the global
placement, r16c and r16d move the root buffers behind clock gates beside their gates after
or before the trees from the pads; these three miss the clock report's skew limit and are
not kept. r16 is r15 to global routing and groups the ties on the routed layout. Their flow
was committed as 7258e87 for r16 only: r16a, r16c and r16d ran on the working tree before
it, with the grouping in the placement stage and the moves in the tree scripts, which that
commit does not hold. WNS and hold are sign-off's (slack, electrical and clocks runs).

Run r14 (``r14_reset_eco.rst``) is a metal-only ECO on r13's routed database, rebuilt from
release 1.2's commit: the reset pins of the 356 address, data and mask registers of the
macro ports move to constant-high nets, and only the nets whose pins changed are routed
again, so its cells and area are r13's. Its WNS and hold are the finishing report's on the
flow's extraction.

Runs r11 and r12 (``r11_clock_tree.rst``, ``r12_closure.rst``) build the clk tree from
the tree builder's own spacing and repair once more on extracted wires after detailed
routing. Their global routes exceed the adjusted capacity of some gcell edges (the
reserve that the layer adjustments keep free on Metal2 and Metal3), with free tracks on
every edge, and the detailed router leaves no violation.

Run r09 (``r09_scan_out_gate.rst``) gates each scan output with ``test_mode``, which
full7's four-state check of the final netlist called for. Run r10
(``r10_clock_branches.rst``) sizes the clock tree's branch drivers for the routed slew,
which r09 missed at slow. Both are placed and routed again from global placement, so
their paths differ from r08's.

Sign-off runs
-------------

=========== ======== ======== ========= ======== ============================================
Run         Layout   Setup    Hold      IR, VDD  Verdict
=========== ======== ======== ========= ======== ============================================
full1       r03b     +0.264   +0.045    0.23%    FAIL: 23 passed, 7 failed (``full1.rst``)
full2       r05      -        -0.502    0.22%    stopped after the timing and power checks
full3       r06      +0.183   +0.031    -        stopped before DRC, when r07 replaced r06
full4       r07      +0.183   +0.031    0.22%    FAIL on DRC, see ``full4.rst``
drc5        r07      -        -         -        DRC alone on the snapped fill: 2 markers open
drc6        r08 grid -        -         -        DRC alone on the new grid: no marker
tim7        r08 tree +0.129   +0.051    -        timing only, tree aimed at 0.22 ns: slew 0.261 ns
tim8        r08 tree -0.217   +0.065    -        timing only: rst_n to the MISO bond pin missed
tim8b       r08 tree +0.299   +0.065    -        timing only, with the bond pin bound: clk pad 0.257 ns
tim9        r08 tree +0.295   +0.045    -        timing only, rows kept under the lowest lane: 0.265 ns
tim10       r08      +0.187   +0.049    -        timing only, on the layout that full5 rebuilt
tim11       r08 tree -0.616   +0.057    -        timing only, tree without buffer distance
full5       r08      +0.187   +0.049    0.22%    FAIL on record only: ``signoff.csv`` held r07
full6       r08      +0.187   +0.049    0.22%    recording run; its DRC read a GDS without fill
full7       r08      +0.187   +0.049    0.22%    OPEN, two listed rows; ``full7.rst``
tim12       r09      +0.159   +0.064    -        timing, structure, equivalence, crossings, gatesim
full8       r09      +0.159   +0.064    0.22%    recording run: OPEN, two listed rows; own checks failed
tim13       r10 tree +0.211   +0.069    -        timing only, clock cells kept: slew 0.258 ns
tim14       r10 tree +0.206   +0.066    -        timing only, aim 0.20 ns: slew 0.260 ns
tim15       r10 tree +0.046   +0.048    -        timing only, aim 0.19 ns: slew 0.231 ns
tim16       r10      +0.198   +0.072    -        timing only: slew 0.210 ns
tim17       r10 tree +0.184   +0.059    -        timing only, aim 0.22 ns with sizing: slew 0.221 ns
full9       r09      -        -         -        make signoff, stopped in the fill when full8's own checks failed
full10      r10      +0.198   +0.072    0.23%    recording run: OPEN, two listed rows
full11      r10      +0.198   +0.072    0.23%    OPEN, two listed rows, all own checks pass; ``full11.rst``
tim18       r10      -        -         -        electrical at the 9 pF board load: MISO pad 9.25 pF passes
tim19       r11 tree +0.197   -0.012    -        timing only, builder's own spacing: a scan input misses hold
tim20       r11 tree +0.217   +0.168    -        timing only, one round of repair on extracted wires
tim21       r11 tree +0.350   +0.168    -        timing only, clock pads buffered: clk pad 0.254 ns
tim22       r11      +0.333   +0.120    -        timing only: clk skew 0.245 ns, clock-path slew 0.212 ns
full12      r11      +0.333   +0.120    0.23%    recording run: FAIL on crossings, the ADC reset synchronizer
                                                 fed a lockup latch
tim23       r12 pads +0.393   +0.168    -        timing only, pad buffers beside the lowest lane macro
tim24       r12 pads +0.382   +0.154    -        timing only, rst_n buffer at the macro's west end:
                                                 recovery in shift -0.252 ns, not kept
tim26       r12 scan +0.085   +0.162    -        timing only, synchronizer pairs kept together on the
                                                 chains: rst_n recovery in shift -0.261 ns
tim27       r12 scan +0.085   +0.162    -        timing only, rst_n as a clocked test input: refused by
                                                 the sdc and constrained checks, not kept
tim28       r12 scan +0.085   +0.162    -        timing only, rst_n bound to one test clock period
tim29       r12      +0.195   +0.162    -        timing only, repair aims setup at +0.30 ns
full13      r12      +0.195   +0.162    0.23%    recording run: OPEN, only the routing-layer tool row
full14      r12      +0.195   +0.162    0.23%    OPEN, only the routing-layer tool row, all own checks pass
full15      r12      +0.195   +0.162    0.23%    release bars: FAIL on the tool row alone, all own checks
                                                 pass; ``full15.rst``
tim30       r13 try  +0.415   +0.107    -        timing only, first reset tree: 778 of its nets read
                                                 no parasitics, since each net had its buffer's name
tim31       r13 try  +0.198   +0.105    -        timing only, nets renamed, 432 spares: SPI frame removal
                                                 0.105 ns at fast
tim32       r13 try  +0.119   +0.093    -        timing only, synchronizer loads split: clock-pin slew
                                                 0.151 ns at typical, SPI removal 0.093 ns
tim33       r13 try  +0.432   +0.149    -        timing only, delay gate and leaf clock sizing: a reset
                                                 leaf spans 930 um along a lane gap
full16      r13 try  +0.432   +0.149    0.22%    whole sign-off on tim33's layout: 28 passed, routing-layer
                                                 tool row open, record FAIL against r12's figures
tim34       r13      +0.361   +0.162    -        timing only, lane gaps count as macros for the tree
full17      r13      +0.361   +0.162    0.22%    recording run: OPEN, only the routing-layer tool row; own
                                                 checks: reset check fails on the router's noise figure,
                                                 hand-off read-back failed on the spares' open outputs
full18      r13      +0.361   +0.162    0.22%    release bars: FAIL on the tool row alone; own checks pass
                                                 but the reset check's router figure; ``full18.rst``
probes1     r13      -        -         -        router noise probes on the clock-tree database: buf_1,
                                                 buf_4, buf_16 drivers 0.80, 0.78, 0.77 (``tools/README.rst``)
rcA1        r13      -        -         -        reset check bound on the estimate, edges of every mode:
                                                 PASS, 0.217 at slow (``r13_reset.rst``)
bistnet41   r13      -        -         -        MBIST with delays: every timing check in a class at slow
                                                 and fast (``bist_netlist.rst``)
bistnet42   r12      -        -         -        the same on r12: five checks at fast in no class, their
                                                 limit shared by D and SCE
full19      r13      +0.361   +0.162    0.22%    release bars on commit f312992: FAIL on the tool row alone;
                                                 every own check passes; ``full19.rst``
bistnet43   r13      -        -         -        monitor also checks the resets and scan enable: every
                                                 timing check in a class, three cases fail as they must
bistnet44   r12      -        -         -        the same on r12: every timing check in a class
full20      r13      +0.361   +0.162    0.22%    release bars: FAIL on the tool row alone; every own check
                                                 passes; ``full20.rst``
resetwr6    r13      -        -         -        reset-during-write test: FAIL at slow and fast on every
                                                 port, address pins in their hold time (``reset_write.rst``)
eco1        r14      +0.235   +0.162    -        frozen, structure, equiv, slack, electrical, clocks: all
                                                 pass, 0 cells changed, 260 nets rerouted
eco2        r14      -        -         -        rtl, DRC, LVS, grid, antenna and more: pass; routing open
                                                 on the tool row; power and IR could not build the bench
resetwr10   r14      -        -         -        reset-during-write test: PASS at slow and fast, no pin
                                                 but the enables clears; the case fails as it must
full21      r14 try  +0.235   +0.162    0.22%    release bars on commit 4a9edef: FAIL on the tool row and
                                                 the record; three own checks failed; ``full21.rst``
full22      r14      +0.235   +0.162    0.22%    recording run: OPEN, only the routing-layer tool row; own
                                                 checks pass but the reset check, which stopped at an open
                                                 reset buffer output
full23      r14      -        -         -        release bars on commit e26f2e3, stopped after 16 minutes
                                                 when full22's reset check failed
full24      r14      +0.235   +0.162    0.22%    release bars: FAIL on the tool row alone; every own check
                                                 passes; ``full24.rst``
cases16     r14      -        -         -        checks-cases in full24's checkout: 28 of 28 cases fail as they must
ci7         r14      -        -         -        CI in a fresh clone of 5102d4d: 5 of 5 steps pass
pw14        r14      -        -         -        power alone: 50.44 mW, the table by unit (``r14_power.rst``)
duty14      -        -        -         -        enable duty of the planned banks on the RTL of 035642e
so_r15a     r15a     +0.269   +0.156    -        slack, clocks, electrical, power: 36.70 mW; own clock
                                                 report: clk skew 0.488 ns at slow, over 0.35
so_r15b     r15b     +0.328   +0.121    -        the same: electrical fails, a tree root of 21 loads
so_r15c     r15c     +0.328   +0.108    -        the same: 42.70 mW, clk skew 0.385 ns
so_r15e     r15e     +0.314   +0.147    -        the same: 39.49 mW, clk skew 0.276 ns
full25      r15e     +0.314   +0.147    0.18%    recording run: OPEN on the tool row and mutants; own
                                                 checks fail on clock slew (0.270 ns) and MBIST with delays
so_r15f     r15      +0.377   +0.162    -        the same partial run: 39.58 mW, clock slew 0.221 ns,
                                                 clk skew 0.227 ns
rec27       r15      +0.377   +0.162    0.18%    recording run with the checks of the main figures
full27      r15      +0.377   +0.162    0.18%    release bars: FAIL on the tool row and mutants; own checks
                                                 pass but the routed utilization, 55.1%; ``full27.rst``
cases17     r15      -        -         -        checks-cases in the working tree: 25 of 29 fail as they
                                                 must, the other four after commit 2ac1fdc
ci9         r15      -        -         -        CI in a fresh clone of 2ac1fdc: 5 of 5 steps pass
so_r16a     r16a     +0.318   +0.155    -        slack, electrical, clocks; own clock scripts: clk skew
                                                 0.365 ns, clock slew 0.259 ns, both over their limits
so_r16c     r16c     +0.216   +0.153    -        the same: clock slew 0.205 ns, clk skew 0.350 ns, over
so_r16d     r16d     +0.255   +0.162    -        the same: clk skew 0.356 ns; electrical fails on a lane
                                                 macro output at 66.1 fF
so_r16g     r16      +0.380   +0.162    -        the same: clk skew 0.227 ns, clock slew 0.221 ns, 54.8%
rec28       r16      +0.380   +0.162    0.18%    recording run with the checks of the main figures: OPEN on
                                                 the routing-layer tool row alone; 39.58 mW
full28      r16      +0.380   +0.162    0.18%    release bars on commit 174cd8e: FAIL on the tool row and
                                                 mutants; every own check passes; ``full28.rst``
cases18     r16      -        -         -        checks-cases in full28's checkout: 29 of 29 fail as they must
ci10        r16      -        -         -        CI in a fresh clone of 174cd8e: 5 of 5 steps pass
ci11        r16      -        -         -        CI in a fresh clone of 7f45625: 5 of 5 steps pass
fn29        -        -        -         -        bench, coverage, mutants, gatesim on the bench of 5b959c0:
                                                 26 of 30 and 19 of 20 mutants; ``r16_virus.rst``
pw29        r16      -        -         0.19%    power and drop on the virus window of one data chirp:
                                                 39.57 mW; ``r16_virus.rst``
duty29      -        -        -         -        enable duty in sign-off's window: every combiner bank
                                                 opens once
virus29     r16      -        -         -        virus drop, data phase: 5.09 mV VDD at 1.25 times, clock
                                                 cells 7.22 mV
virus29s    r16      -        -         -        the same for the search phase: 5.09 mV, 7.21 mV
ci12        r16      -        -         -        CI in a fresh clone of 932643c: 5 of 5 steps pass
full29      r16      -        -         -        release bars on commit 932643c, stopped in the sign-off run
                                                 (15 checks passed), since its record check would fail on
                                                 the new window
rec29       r16      -        -         -        recording run of the bench and power figures: the new
                                                 window, 39.57 mW
ci13        r16      -        -         -        CI in a fresh clone of b8aac68: 5 of 5 steps pass
full30      r16      +0.380   +0.162    0.19%    release bars on commit b8aac68: FAIL on the tool row alone;
                                                 every own check passes; ``full30.rst``
cases19     r16      -        -         -        checks-cases in full30's checkout: 32 of 32 fail as they must
ci14        r16      -        -         -        CI in a fresh clone of 9302e52: 5 of 5 steps pass
scancap2    r16      -        -         -        scan capture with delays: FAIL at slow, 89 bits behind two
                                                 macros whose BIST enable moved at the last load edge
scancap3    r16      -        -         -        the same after the fix: PASS, but the testbench strobed
                                                 each unload's first bit before the capture edge
scancap3c   r16      -        -         -        its two cases fail as they must
tim35       r16      +0.380   +0.162    -        timing checks with scan_en free in capture: PASS, scan_en
                                                 hold +0.384 ns at fast; ``r16_scan_enable.rst``
rec30       r17      +0.380   +0.162    -        recording run of the timing figures: 73,024 endpoints,
                                                 19 exceptions
scancap4    r18      -        -         -        scan capture with delays, scan_en and scan_in at 10 and
                                                 0 ns, strobe at 30 ns: PASS at slow and fast, 10,608
                                                 bits, no timing check (``scan_capture.rst``)
scancap4c   r18      -        -         -        its two cases fail as they must
ci15        r16      -        -         -        CI in a fresh clone of 2717988: 5 of 5 steps pass
full31      r16      +0.380   +0.162    0.19%    release bars on commit 2717988: FAIL on the tool row alone;
                                                 every own check passes, the reset report's note stale;
                                                 ``full31.rst``
ci16        r16      -        -         -        CI in a fresh clone of 849a562: 5 of 5 steps pass
full32      r16      +0.380   +0.162    0.19%    release bars on commit 849a562, release 1.6: FAIL on the tool
                                                 row alone; every own check passes; ``full32.rst``
cases21     r16      -        -         -        checks-cases in full32's checkout: 34 of 34 fail as they must
ci17        r16      -        -         -        CI in a fresh clone of 64dccb4: 5 of 5 steps pass
cm1         r16      -        -         -        coverage and mutants with the bench of commit 2144c00:
                                                 99.03% lines, 97.82% branches, 27 of 30 and 19 of 20
ci18        -        -        -         -        CI in a fresh clone of 51d0aa0, both parts: 10 of 10 steps
                                                 pass in 438 s
rec31       r28      +0.183   +0.158    -        recording run, SCK delayed by six gates: OPEN on the tool
                                                 row alone; own checks fail on clock report, clock slew,
                                                 reset depth 15, bist with delays; ``r31_spi_inputs.rst``
q29         r29      -2.195   +0.143    -        quick run (parasitics, slack): spi_mosi setup misses
q30         r30      +0.283   +0.160    -        quick run with clock and reset checks: clocks pass, reset
                                                 depth 15
q31         r31      +0.316   +0.160    -        the same on r31: clocks pass, reset depth 15
rec32       r31      +0.316   +0.160    0.18%    recording run of 5da8241: OPEN on the tool row alone; 39.01
                                                 mW; own checks fail on reset depth 15
q32         r32      +0.321   +0.143    -        quick run: depth 9; clock slew 0.271, reset noise 0.313
q33         r33      +0.216   +0.161    -        quick run: clock and reset checks pass
q34         r34      +0.229   +0.160    -        quick run: clock and reset checks pass
q35         r35      +0.253   +0.164    -        quick run of f7f694b: clock and reset checks pass;
                                                 ``r35_clock_reset.rst``
rec33       r35      +0.253   +0.164    0.19%    recording run of f7f694b: OPEN on the tool row alone; 38.68
                                                 mW; every own check passes; ``r35_clock_reset.rst``
ci21        -        -        -         -        CI in a fresh clone of 83bb5c6, both parts: 10 of 10 steps
                                                 pass in 495 s
full33      r35      +0.253   +0.164    0.19%    release bars on commit 83bb5c6, release 1.7: FAIL on the tool
                                                 row alone; every own check passes; ``full33.rst``
cases22     r35      -        -         -        checks-cases at 83bb5c6: 38 of 39 fail as they must; the reset
                                                 noise case, named for r15's net, does not
cases22b    r35      -        -         -        that case after d87df7d: fails as it must (0.53 on
                                                 reset_net_0_0_260)
mon22       r35      -        -         -        ``make bist-netlist-monitor-case`` at 03e99c1: both monitor
                                                 cases fail as they must
ci22        -        -        -         -        CI in a fresh clone of f95bfe2, both parts: 10 of 10 steps
                                                 pass in 416 s
rt1         r35      -        -         -        routing group alone with sign-off 1.6d: OPEN on the tool
                                                 row alone, 5 of 6 items pass, 34 nets on TopMetal2
ci23        -        -        -         -        CI in a fresh clone of 3c45a9c, both parts: 10 of 10 steps
                                                 pass in 457 s
=========== ======== ======== ========= ======== ============================================

Runs full5 and full7 are ``make signoff`` from a clean checkout of commits 8a654f5 and
d6c34c5, which rebuild the layout from the RTL. Full5 stopped after the sign-off command's
FAIL, and its own checks were run by ``make -k own-checks`` in the same checkout; ``make
signoff`` now goes on to them in any case. Full6 ran on a copy of the layout that was
taken before the fill was merged into the GDS, so its DRC failed on Metal4 density (M4.j,
M4Fil.h). Its figures, which do not depend on the fill, equal those of full5 and are the
ones in ``signoff.csv``. The rows marked tree and grid are the trial layouts that
``r08_grid_and_tree.rst`` describes.

Run r07 differs from r06 only in the supply pads' TopMetal2 plates, which are split into
pieces of at most 25 um so that none needs the kit's slits (rule Slt.c.TM2, five markers
in full1 and full2). Its WNS and hold are those of full4.

Runs full8 and full10 are recording runs on the layouts of r09 and r10, built in the
working tree, and their own checks were run by ``make -k own-checks`` on their data. Full11
is ``make signoff`` from a clean checkout of commit 45f3f28; its rebuilt DEF and netlist
are byte for byte those of full10's layout.

Run full13 is the recording run of layout r12, built in the working tree. Runs full14 and
full15 are ``make signoff`` from clean checkouts of commit d76406b, the commit of release
1.0, without and with the release bars (``SIGNOFF_FLAGS=--release``). Both rebuilt the
layout from the RTL, and their routed DEF and netlist are byte for byte those of full13's
layout.

Run full16 is a whole sign-off of the layout of tim33, built in the working tree, whose
reset tree r13 changed afterwards; it showed that the spare cells and the tree pass every
sign-off check. Run full17 is the recording run of layout r13, built in the working tree.
Its own checks ran with the flow's folder named differently from the layout's build, so
``make`` rebuilt the layout before them; the rebuilt DEF and netlist, exported as
sign-off exports them, are byte for byte those that full17 signed off. Run full18 is
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 2ce49ba, the
commit of release 1.1, and rebuilt the layout byte for byte as full17's.
Runs full19 and full20 are the same command from clean checkouts of commits f312992 and
ecc59cf, the second the commit of release 1.2, and rebuilt the layout byte for byte as
full17's. Runs probes1, rcA1 and bistnet41 to bistnet44 ran in the working tree on the
layouts of full17 (r13) and full13 (r12). Runs resetwr5 to resetwr11 (the table shows
resetwr6 and resetwr10, ``reset_write.rst`` all of them), eco1 and eco2 ran in the working
tree, on r13 rebuilt as full17's and on r14 as built by ``make``. Runs full21, full23 and full24
are ``make signoff SIGNOFF_FLAGS=--release`` from clean checkouts of commits 4a9edef,
e26f2e3 and 5102d4d, the last the commit of release 1.3; each rebuilt r13 from release
1.2's commit, byte for byte as full20's, and made the ECO of r14 on it. Run full22 is the
recording run of r14 in the working tree (``signoff run --record``, then the own checks).

Runs so_r15a to so_r15f are ``signoff run --only slack,clocks,electrical,power`` on the
r15 layouts in the working tree, each with its own folder. Run full25 is ``make signoff
SIGNOFF_FLAGS=--record`` in the working tree on r15e, and rec27 ``signoff run --record``
with the checks that give the main figures on r15, after the fix of the clock drivers. Run
full27 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 9de473d,
the commit of release 1.4, and rebuilt r15 byte for byte as rec27's.

Runs r17 and r18 are ``make all`` in the working tree at commits f13d7cc and 9904b4b,
after the capture constraints left ``scan_en`` free. Both rebuilt r16's DEF and netlist
byte for byte, since the layout flow holds ``scan_en`` low in its capture repair, so their
figures are r16's. Runs tim35, rec30, scancap2 to scancap4c ran in the working tree on
r16's layout as r16, r17 or r18. Runs full31 and full32 are ``make signoff
SIGNOFF_FLAGS=--release`` from clean checkouts of commits 2717988 and 849a562, the second
the commit of release 1.6, and rebuilt r16 byte for byte.

Runs r19 to r22 are ``make all`` in the working tree after the part selection (commit
3731884), after the shared lane-column procedure (1839497), at 56dc127 and at 7936ea4,
whose change commit 1fd3e44 took back, so that the layout flow is that of 56dc127 again. Each
rebuilt release 1.6's synthesized
netlist and r16's ``6_final.def`` and ``6_final.v`` byte for byte. Run cm1 ran sign-off's
coverage and mutants on ``plcrx`` with the bench that gained two checks for eight lanes: one
more mutant is caught than in full32. Run rt1 is ``signoff run --only routing`` with
sign-off 1.6d on r35 in the working tree, and on p21 for ``plcrx8``, to try the routing tool
row again. The runs of the eight-lane part ``plcrx8`` are in ``plcrx8/README.rst``.

Records
-------

- ``releases.rst``: every release with its commit, layout, release run and changes.
- ``r01_clock_tree.rst``: the tree spent skew on the SRAMs, now balanced.
- ``r02_scan_paths.rst``: scan enable timing and the ends of the scan chains.
- ``r03_pad_straps.rst``: the core supply pads joined to the grid.
- ``r04_fill.rst``: Activ, GatPoly and metal density of the GDS.
- ``full1.rst``: the first whole sign-off run and what it changed.
- ``r06_capture_hold.rst``: utilization and hold in scan capture.
- ``full4.rst``: the sign-off run of layout r07.
- ``r08_grid_and_tree.rst``: the power grid's clearances, the clock tree's slew and the
  flow's constraints after the capture repair.
- ``full7.rst``: ``make signoff`` from a clean checkout on layout r08.
- ``full11.rst``: ``make signoff`` from a clean checkout on layout r10.
- ``r09_scan_out_gate.rst``: the scan outputs held low outside test mode.
- ``r10_clock_branches.rst``: the clock tree's branch drivers and the own checks of r09.
- ``r10_warnings.rst``: every violation and warning class of r10, and the flow's figures
  against sign-off's.
- ``r11_clock_tree.rst``: the clock tree rebuilt from its levels.
- ``r12_closure.rst``: crossings, the test-mode reset bound and the last margins of r12.
- ``r13_reset.rst``: the reset network of r12 traced to its cause, the designed reset
  tree and the spare cells of r13.
- ``reset_write.rst``: falls of ``rst_n`` during macro writes with the layout's delays, on
  r13, where the test fails, and on r14, where it passes.
- ``r14_reset_eco.rst``: the metal-only reset ECO of r14, its plan, route and margins.
- ``full21.rst``: a release run of the first reset ECO, and the fixes that it called for.
- ``full24.rst``: the release run of release 1.3, on layout r14.
- ``r14_power.rst``: the power of layout r14 by unit and class, and the enable duty of
  the register banks in the virus run.
- ``r15_clock_gating.rst``: layout r15 of the clock-gated RTL and its clock tree.
- ``r15_power.rst``: the power of r15 beside r14, by class and unit.
- ``full27.rst``: the first release run of release 1.4, on layout r15.
- ``r16_ties.rst``: the tie cells at macro pins grouped on the routed layout, r16.
- ``full28.rst``: the release run of release 1.4, on layout r16.
- ``full30.rst``: the release run of release 1.5, on layout r16 with the virus window of
  one data chirp.
- ``full15.rst``: the release run, ``make signoff`` with the release bars from a clean
  checkout of release 1.0, and plain ``make signoff`` (full14) beside it.
- ``full18.rst``: the release run of release 1.1, on layout r13.
- ``full19.rst``: a release run of commit f312992, on layout r13.
- ``full20.rst``: the release run of release 1.2, on layout r13.
- ``virus_ir.rst``: the power virus and the static drop at 1.25 times its power, with the
  maps ``virus_vdd.png`` and ``virus_vss.png``.
- ``r16_virus.rst``: the virus window of one whole data chirp with the combiner's pass, its
  search phase, their power, duty and drops on r16, and the mutants it catches.
- ``bist_netlist.rst``: MBIST on the final netlist, without and with the layout's delays.
- ``full31.rst``, ``full32.rst``: the release runs with ``scan_en`` timed in capture.
- ``r16_scan_enable.rst``: the timing of ``scan_en``'s edges at its pins on r16.
- ``r31_spi_inputs.rst``: r24 to r31, the SPI inputs timed from the falling SCK edge.
- ``full33.rst``: the release run of release 1.7, on layout r35.
- ``r35_clock_reset.rst``: r32 to r35, the reset relays behind repair buffers, the clock
  gate clones at macros and the second driver of a 16x tree buffer.
- ``scan_capture.rst``: a scan load, capture and unload on the final netlist with the
  layout's delays, ``scan_en`` at the latest and earliest times that the tester may use.
- ``signoff.csv``: the main figures of the layout in force, written by sign-off's
  recording run (``signoff run --record``) for later runs to be compared with.

``ir_vdd.png`` and ``ir_vss.png`` map the static drop of each rail in run full17 (layout r13), drawn by
``scripts/ir_map.py`` (``make ir-maps``). Red is the worst drop of the rail.

Layout
------

``plcrx_layout.png`` shows the routed chip without fill, grid and wires (``make picture``).
