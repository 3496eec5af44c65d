MBIST on the final netlist of layouts r12 and r13
=================================================

The memory BIST runs March C- on all nine macros at once at the core clock. The
testbench run ``+test=bist`` starts it in mid-traffic and checks the outcome of every
run through the ``BIST`` register: ``DONE`` set, ``FAIL`` clear and no fail bit of any
macro (``0x0001_0000``), ``sts_lock`` low, every macro word zero afterwards and the
macros serving the host again. It also times the run from ``bist_en`` and from
``rst_n``, and drops ``bist_en`` for 20.4 and 69.4 ns early, in the middle and near the
end of a March. This record runs it on the routed netlists of layout r12 (release 1.0)
and layout r13 (releases 1.1 and 1.2), with the kit's cell and SRAM models. The first
drafts of this record, on layout r10, are in the history of this file.

Without delays
--------------

``make bist-netlist`` runs the netlist four-state from unknown, without the cells'
specify blocks, as the four-state and scan shift checks do. It is one of the own checks
of ``make signoff`` and passed in the release runs full15 (r12) and full18 (r13):

.. code-block:: text

   20.4 ns drop near the end: BIST done 5139 cycles after bist_en rose again
   69.4 ns drop near the end: BIST done 5133 cycles after bist_en rose again
   Run bist: 649 checks (0 STATUS reads after decisions), 0 errors
   BENCH PASS

With the layout's delays
------------------------

The router writes SDF from the routed database (``flow/write_sdf.tcl``, ``write_sdf`` on
the flow's extraction at the slow and the fast corner). ``make bist-netlist-sdf`` runs the
same testbench with the larger delays of the slow file and the smaller ones of the fast
file, both side by side, with the specify blocks on and timing checks reported without
notifiers, so that a violation is listed and the register keeps a 0 or a 1. Every cell is
matched, and the 50 wire delays that are not applied end on the 34 bond pads and the
antenna diodes, which the netlist does not hold. Since release 1.2 it is one of the own
checks of ``make signoff``, and it fails unless the bench passes and every reported timing
check falls in one of the classes of ``signoff/netlist_timing_checks.toml``
(``scripts/check_netlist_timing.py``):

================================ ================================ ============ ==============
Class                            Instances                        Pins         Window
================================ ================================ ============ ==============
start-up                         any                              any          to the first
                                                                               rise of rst_n
reset fall                       registers, macros, lockup        any          20 ns from each
                                 latches                                       later fall
synchronizer first stage         ``u_core.*.u_sync*.stage1``      D            whole run
scan data behind a lockup latch  registers whose SCD a            SCD          whole run
                                 ``scan_lockup_*`` latch drives
================================ ================================ ============ ==============

Each class carries its reason in that file. The pin of a reported check is the pin whose
limit in the delay file equals the reported limit to 1 ps; where two pins share the limit,
a class that names pins holds the check only if both are among them. The testbench prints
every edge of ``rst_n`` in the bist run, which gives the windows. Beside the bench runs a
monitor that the script writes from the delay file and the netlist, which fails the run
where a class's reason does not hold: scan enable not low at a clock edge of a register
behind a lockup latch outside test mode; a register of the RTL (5,298 of them) whose reset
pin is not low 20 ns after a later fall of ``rst_n``; or a macro write outside BIST at a
clock edge while ``rst_n`` is low or within 20 ns of its fall. It also counts the edges on
the 909 nets that drive the registers' scan enable pins after ``rst_n`` first rises; where
there are none, a later check whose limit SCE shares with another pin is placed on that
pin. Three cases fail the check as they must (``make bist-netlist-sdf-case``, ``make
bist-netlist-monitor-case``, run on bistnet43): a delay file in which
``u_det_sync.host_trail[1]`` needs 9 ns of setup on D (``tests/cases/bist_sdf_late_setup.sed``:
78 checks in no class), a netlist with ``u_det_sync.host_trail[0]``'s scan enable tied high
(``tests/cases/bist_scan_enable_high.sed``: the monitor errs at every clock edge, and the
bench fails with 77 errors), and a netlist with ``u_det_sync.addr_q[0]``'s reset pin tied
high (``tests/cases/bist_reset_tied_high.sed``: not in reset at both falls).

Runs bistnet43 (r13, the working tree's layout, byte for byte that of full17 and full18)
and bistnet44 (r12, on release 1.0's layout and delay files from runs bist5 and bist6, with
this testbench and monitor) place the checks so:

============================== ======= ======= ======= =======
Class                          r13     r13     r12     r12
                               slow    fast    slow    fast
============================== ======= ======= ======= =======
start-up                       448     0       51      88
reset fall                     0       0       3       11
synchronizer first stage       22      10      23      9
scan data behind a lockup      1       1       0       0
latch
in no class                    0       0       0       0
============================== ======= ======= ======= =======

Every BIST outcome check passes at both corners on both layouts, with runs of 5,140 cycles
from ``bist_en`` and 5,142 from ``rst_n``. In all four runs the monitor saw 398,892 clock
edges at the four registers behind lockup latches, 270 macro clock edges in reset windows,
both later falls of ``rst_n`` with every register in reset 20 ns on, no edge of scan enable
after the reset, and no error. ``rst_n`` first rises at 152 ns, and falls again at 770.981
and 822.545 us at slow and at 770.972 and 822.536 us at fast: the bench waits on the chip's
outputs, so its times follow the delays. An earlier form of the check (runs bistnet41 and
bistnet42, and the release candidate run full19), without the reset and scan enable parts
of the monitor, placed the same checks but left five r12 checks at fast in no class, as
below.

Where the checks come from
--------------------------

Each case below was traced in a dump of every net of the netlist over a window of 22 ns
before the check, made with a scratch module beside the bench and a scratch script that
walks from the checked pin back through the netlist to the last input that changed. The
dump runs gave the same timing-check reports as the runs without it. Neither script is
kept. The path reports come from the project's timing script (``scripts/read_layout.tcl``)
on sign-off's layout and parasitics of full17 (r13) and full13 (r12), with the func
constraints.

``u_det_sync.host_trail[0]`` on r13, 8 ps short at 824.486 us at slow and 21 ps at
140.301 us at fast. The limit (300 and 122 ps) is that of the scan data pin SCD, not of D.
SCD is driven by the lockup latch ``scan_lockup_0_3``, which takes
``u_spi_target.shift_out[19]`` on spi_sck's low phase, since the chain passes from the SPI
target's registers to the clk registers there. At both times the latch opened on a falling
spi_sck edge (GATE_N at 824.485978 and 140.300499 us) during a host frame, and its output
fell 273 ps and 114 ps later, inside the setup window of the next clk edge. Sign-off times
that path only as a crossing from spi_sck to clk, bounded to one core period (slack +8.005
ns at slow, +8.402 at fast). Its D path has +2.275 ns at slow (from ``u_regs.rx_en``) and
+6.211 ns at fast (from ``u_regs.pipe_clear``). Scan enable is low outside test mode, so the register takes D and
never SCD: the class "scan data behind a lockup latch", with the monitor's check.

r12's eleven at fast, at 822.540 us (``u_det_sync.addr_q[0]`` and ten checks on eight
macros). They follow the second fall of ``rst_n`` in the bist run, at 822.536 us, where the
abort test begins with a power-up; the testbench did not print that fall before, and this
record wrongly took them for checks apart from any fall of ``rst_n``. The fall reached the
reset pins through r12's chain of repair buffers and cleared registers between clock edges:
``addr_q[0]``'s D fell 3.6 ns after the pin, from ``u_spi_bridge.preamble_host_addr[0]``,
whose reset pin had fallen 0.4 ns before; the macros' address pins (for example
``u_mask_sram`` ``A_ADDR[0]``, from ``u_det_energy.addr_q[0]``, and lane macros'
``A_BIST_ADDR``) fell about 0.2 ns after a macro clock edge. At those edges every macro was
disabled (``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` low). Sign-off finds no path from
``rst_n`` through a register's clear-to-output arc to a D pin, as no constraint asks for one
(reset assertion is asynchronous), and gives ``preamble_host_addr[0]``'s release +7.034 ns
of recovery at fast. The class "reset fall". r12's three at slow, at 770.991 us, follow the
first fall in the same way.

Five r12 checks at fast lie on ``u_fe_cdc.u_sync_flag.stage1`` with a limit (8 and 28 ps
short) that D and SCE share. The dump at 142.896 us shows D changing, from
``u_adc_if.sample_flag`` on an adc_clk edge, and scan enable still: they are the ADC flag
synchronizer's first stage. The check now places them there because scan enable has no
edge after the reset in the run.

Start-up checks fire in the first 9.1 ns (r13, slow) and 7.9 ns (r12), while ``rst_n`` is
held low for 150 ns: the chip settles from unknown. The synchronizer checks lie on
``u_fe_cdc.u_sync_flag`` (the ADC flag, every corner), ``u_spi_bridge.u_sync_request``
and ``u_mbist.u_sync_bist`` (r13 slow).

Not checked
-----------

The delays rest on the flow's one extraction, at both corners. The BIST ran with the
testbench's clock at 8.68 ns only. A check whose limit two pins share, one outside the
class and neither of them SCE, stays in no class. The bist run drops ``rst_n`` twice, both times with no macro
write in flight: that a fall of ``rst_n`` during a functional write leaves the other
macro words alone, as the interface specification says, is not shown by any run, and the
cleared address register could move such a write.
