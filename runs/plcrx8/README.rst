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
==== ======== =========== ====== ======== ======== ======== ===== ======= =========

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
======== ====== ======== ======== ======= ========================================================
