Runs of plcrx8
==============

Each layout row is one run of the layout flow on the eight-lane part, from the synthesized
netlist of the commit shown (``make all PART=plcrx8``, layouts other than p04 with their own
``BUILD``). WNS is the flow's own setup figure on the extracted layout at both corners, hold
and setup at sign-off are those of the sign-off run named, overflow is the global router's
last figure and DRC counts the detailed router's violations. Area is the standard-cell area
without fill, in um2.

==== ======== =========== ====== ======== ======== ======== ===== ======= =========
Run  Commit   Stage       WNS    Setup    Hold     Overflow DRC   Area    Sign-off
==== ======== =========== ====== ======== ======== ======== ===== ======= =========
p01  cd55803  GDS, filled +0.36  -        -        1,132    0     815,276 -
p02  1839497  GDS, filled +0.28  +0.246   +0.154   729      0     816,223 p8s1
p03  51d0aa0  GDS, filled +0.34  +0.327   +0.143   773      0     817,756 p8s2
p04  51d0aa0  GDS, filled +0.34  +0.327   +0.143   773      0     817,756 p8s2
p05  56dc127  GDS, filled +0.35  +0.278   +0.158   312      0     820,677 p8s3
p06  56dc127  GDS, filled +0.35  +0.278   +0.158   312      0     820,677 -
p07  7936ea4  GDS, filled +0.36  +0.335   +0.122   309      0     817,197 p8s4
p08  1fd3e44  GDS, filled +0.35  +0.278   +0.158   312      0     820,677 -
p09  98b0931  GDS, filled +0.35  +0.278   +0.158   312      0     820,668 p8s5
p10  094b903  GDS, filled -1.10  -        -        146      0     819,853 -
p11  094b903  GDS, try    -      -        -        150      0     818,688 -
p12  5916782  GDS, filled -      -        -        162      0     818,939 -
p13  5916782  GDS, filled -      -        -        162      0     818,939 -
p14  5916782  GDS, filled -      +0.337   +0.161   162      0     818,939 p8s6
p15  5916782  GDS, try    -      -        -        172      0     820,532 -
p16  5916782  GDS, try    -      -        -        172      0     818,150 -
p17  5da8241  GDS, filled -      +0.209   +0.151   177      0     817,213 p8s7
p18  5da8241  GDS, try    -      +0.311   +0.160   175      0     815,633 q32
p19  5da8241  GDS, try    -      +0.333   +0.156   137      0     818,763 q33
p20  5da8241  GDS, try    -      +0.336   +0.018   136      0     817,246 q34
p21  f7f694b  GDS, filled -      +0.317   +0.160   144      0     815,252 p8s8
==== ======== =========== ====== ======== ======== ======== ===== ======= =========

p10 to p21 are laid out beside ``plcrx``'s r24 to r35 with the same flow
(``runs/r31_spi_inputs.rst``, ``runs/r35_clock_reset.rst``): p10 with the SPI inputs timed from the falling SCK edge, p11
and p12 with four and six delay gates on SCK, p13 and p14 equal to p12, p15 without capture
hold repair after the tree, p16 with the fixed delay on ``spi_mosi``, p17 with the reset gate
buffer, p18 to p21 with the reset and clock tree changes. A row marked try ran an uncommitted
change of the flow on the commit shown. The flow's own reports of p11 to p21 were overwritten
before they were read, and their area is the design area less the macros. The quick runs q32
to q35 give sign-off's parasitics, slack and clocks checks and the clock and reset checks.

p01 has the floorplan of ``plcrx`` unchanged: channels of 238.14 um from the density rule, a
column tested without rows or rooms. p02 lays the column out by the shared procedure with
64-row channels (241.92 um). p03 adds the capacitance margin of the repairs, and p04 is the
same layout built in the part's own folder, whose ``6_final.def`` and ``6_final.v`` equal
p03's byte for byte. p05 sizes the core with the part's measured growth of 1.21 and takes
68-row channels. p06 is ``make all PART=plcrx8`` at the same commit in the part's own folder,
equal to p05 byte for byte. p07 takes the repair buffer off the tie net that the reset network
check found in p05. Its tree moved with the placement and missed the clock checks, so commit
1fd3e44 took the change back, and the committed flow builds p05 again (p08, byte for byte). p09
takes the buffer off on the routed layout instead, where no other cell moves. The WNS of p01 and p02 was read from their final reports before later runs
in hard-linked copies of their folders rewrote those reports, so their other figures come
from their logs and sign-off runs.

Sign-off runs
-------------

======== ====== ======== ======== ======= ========================================================
Run      Layout Setup    Hold     IR      Result
======== ====== ======== ======== ======= ========================================================
p8s1     p02    +0.246   +0.154   0.22%   FAIL: mutants 25 of 30 (83.3%), routing tool row, one
                                          pin at 324 fF of 300 fF, no record row; 26 passed
p8s2     p04    +0.327   +0.143   0.22%   recording run: FAIL on the routing tool row alone, 28
                                          passed; own checks stopped after the routed utilization
                                          (56.6%) and clock slew (0.272 ns) misses
p8s3     p05    +0.278   +0.158   0.24%   recording run of the designed floorplan: FAIL on the
                                          routing tool row alone, 28 passed; own checks 18 of 20
                                          pass, scan capture (passes in sc8a) and reset network
                                          fail; ``first_pass.rst``
cm1      -      -        -        -       ``plcrx`` coverage and mutants with the eight-lane
                                          bench: 99.03% lines, 97.82% branches, 27 of 30 and 19
                                          of 20
ci18     -      -        -        -       CI in a fresh clone of 51d0aa0, both parts: 10 of 10
                                          steps pass in 438 s, plcrx8's five in 111 s
cases8a  p05    -        -        -       ``make -k checks-cases PART=plcrx8`` on p05: every case
                                          fails as it must (37 failures with their messages) but
                                          the two scan capture cases, which cannot start since
                                          ``make scan-capture-sdf`` stops on p05
p8s4     p07    +0.335   +0.122   0.24%   recording run of the tie-buffer fix: OPEN on the pending
                                          routing row alone, 28 passed; the reset network check
                                          passes, but clock slew (0.252 ns), clk skew (0.365 ns),
                                          the BIST run with delays (a recovery check 5 ps short)
                                          and the scan capture fail; the fix was taken back and
                                          the record rows are p8s3's again
ci19     -      -        -        -       CI in a fresh clone of 7996f9c, both parts: 10 of 10
                                          steps pass in 371 s, plcrx8's five in 109 s
sc8a     p05    -        -        -       scan capture with delays after the write-through fix:
                                          PASS at slow and fast, 25,160 bits, 0 wrong, no timing
                                          check outside its class
sc8c     p05    -        -        -       its two cases fail as they must
p8s5     p09    +0.278   +0.158   0.24%   recording run of the route-stage tie-buffer fix: OPEN on
                                          the pending routing row alone, 28 passed; every own
                                          check passes (the clock-buffer drop script, started
                                          before sign-off's drop maps existed, passed when run
                                          again)
ci20     -      -        -        -       CI in a fresh clone of 79e44db, both parts: 10 of 10
                                          steps pass in 422 s, plcrx8's five in 159 s
p8s6     p14    +0.337   +0.161   0.23%   recording run, SCK delayed by six gates: OPEN on the
                                          routing tool row alone, 28 passed; own checks fail on the
                                          ``spi_sck`` insertion (5.245 ns) and reset depth (19)
p8s7     p17    +0.209   +0.151   0.31%   recording run of 5da8241: OPEN on the routing tool row
                                          alone, 28 passed, 49.76 mW; own checks fail on clk skew
                                          (0.378 ns), clock slew (0.258 ns) and reset depth (19)
p8s8     p21    +0.317   +0.160   0.23%   recording run of f7f694b: OPEN on the routing tool row
                                          alone, 28 passed, 49.50 mW; every own check passes (clk
                                          skew 0.307 ns, clock slew 0.240 ns, reset depth 9)
cases8b  p21    -        -        -       ``make -k checks-cases PART=plcrx8`` at d87df7d: 38 of 39
                                          fail as they must; ``bist_scan_enable_high`` fails the
                                          MBIST run but not at the monitor line it expects
mon8     p21    -        -        -       ``make bist-netlist-monitor-case PART=plcrx8`` at 03e99c1:
                                          both monitor cases fail as they must
ci22     -      -        -        -       CI in a fresh clone of f95bfe2, both parts: 10 of 10
                                          steps pass in 416 s
ci21     -      -        -        -       CI in a fresh clone of 83bb5c6, both parts: 10 of 10
                                          steps pass in 495 s
rt1      p21    -        -        -       routing group alone with sign-off 1.6d: OPEN on the
                                          tool row alone, 5 of 6 items pass, 34 nets on TopMetal2
ci23     -      -        -        -       CI in a fresh clone of 3c45a9c, both parts: 10 of 10
                                          steps pass in 457 s
======== ====== ======== ======== ======= ========================================================
