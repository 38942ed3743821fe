======================================================
Run 17: ``rrq_1g`` laid out from the mended RTL
======================================================

Run 17 is the build of ``rrq_1g`` from main's RTL after the mends of findings F1 to F8 of the
Proxima-RRQ design review (``make handoff-1g-commit``, ``flow/2_floorplan.tcl`` to
``flow/12_final.tcl`` and the hand-off views), its whole sign-off with ``--record`` (``make
signoff-1g SIGNOFF_RECORD=--record``) and its own checks (``make checks-1g``), in the working
tree of commit 6111ace on this machine at 4 threads. The flow's figures are from
``build/rrq_1g/logs`` and ``reports``, the sign-off's from ``build/signoff/1g/report.json``.

1 The RTL
=========

The mends change five modules and add no pipeline stage. Each mend has a directed case in the
testbench that fails on the RTL of release 1.2 and passes on main's (design review, F1 to F8).

=======  ==================================================================  ===================
Finding  Mend                                                                Case
=======  ==================================================================  ===================
F1       a flip's row write sets its page's bit for lines in L2 and L3       ``flip_row_stale``
F2       flips that wait on GOs pin at most three ways of a set              ``return_set_pinned``
F3       window offsets formed from the registers and copied with them       ``snoop_copy_edge``
F4       static registers cleared one ``cfg_clk`` cycle after the enable     ``cfg_reset_enable``
F5       the act clears only the failures from before the core saw the rise  ``failed_after_rise``
F6       after a core reset the core waits for an enable rise seen after it  ``core_reset_table``
F7       a line that re-enters with an outcome parks on a new flip           ``abort_new_flip``
F8       the line that starts a flip reads from the host at once             ``flips_in_flight``
=======  ==================================================================  ===================

The first form of F1 compared the full page of the update with the lines in L2 and L3, but the
flip tracker sends no tag with a flip completion, so the compare never matched and
``flip_row_stale`` still failed (RdOwnNoData of a page in device bias at cycle 2907). The flip
sets only the bit of its own way, which only its vector hits, so set and page now select its
lines. All twelve bench lists pass on the RTL at 1.000 and 1.111 ns, and ``test=random`` seed 12
also from random start states 2, 3, 5 and 7.

Synthesis gives 69,776 cells and 17,651 flip-flops, against 70,486 and 17,725 for the RTL of
release 1.2 on the same kit. The window offsets are now kept once, in the register port, where
each of the two window units kept its own.

2 Floorplan, placement and timing classes
=========================================

The starting utilization with the spares is 54.56% (54.40% without), within the band of 53% +/-
2%, and the scan netlist as placed fills 61.53% of the core. The frozen check and the floorplan
step matched the die, the 2,026 signal pins and the 11 macros with release 1.2's final DEF.

At placement, before any repair and with ideal clocks, three classes start negative. The same
classes on the extracted final design are in the last column (``reports/8_classes.rpt``,
``reports/12_final_classes.rpt``).

=========================================  ==========  ==========
Class                                      Placed      Final
=========================================  ==========  ==========
memory ready into the local limit          -117.4      +28.3
memory ready into the outstanding count    -77.9       +79.6
snoop address into the snoop compare       -59.9       +95.0
return staging into the data macros        +17.0       +37.9
window compare                             +33.0       +120.6
issue offer registers                      +42.6       +87.4
tag macro read data                        +69.9       +10.5
owned map of the flips                     +69.9       +39.4
bias macro read data                       +99.3       +86.3
page compare against the flips             +160.9      +87.4
=========================================  ==========  ==========

The worst final class is the tag macro's read data into the write enable of the bias macro, the
check of a fill's vector against the row that it is about to write. The classes that read the
macros take the typical views derated by the kit's corner ratios, so those figures are
estimates.

3 Slew and input hold on the routed database
============================================

The first global routes overflowed by 2 tracks on 2 gcell edges after the router's passes, none
short of tracks, and the detailed route ended with no violation. The routed extraction then
showed 468 slew misses on the CXL data input nets (up to 391 ps against 250 ps), far more than
the 18 of run 13: the timing-driven placement set the 512 data input registers a mean 113 um
from their pins (up to 197 um). The repair stage on the routed database with a 10% slew margin
left 8 of them (up to 277 ps), because the nets that it routes again came out up to 11% longer
than the wires that it sized them on. At 30% it leaves none.

That repair speeds up the same input nets, which costs the hold from the inputs of the chip's
fast timing model. The input hold stage repaired it to 10 ps before routing, and the final
layout showed -0.3 ps at ``cxl_h2d_data_data[331]``. The own drop-in check had passed it, because
it took the first path that the timer returned, the worst of the ``cfg_clk`` group (6.8 ps at
``reg_wdata[3]``). The check and the input hold stage now take the worst over both clocks, and
the check then failed on that layout. The same fix, applied to a rebuild of run 13's build inputs
(commit 991daf8, whose final DEF equals run 13's), gives +3.8 ps at ``cxl_h2d_data_data[285]``
where runs 13 to 16 reported +15.4 ps at ``reg_wdata[11]``. Three further attempts were made.

==============================================================  =========  ===========  ==========
Attempt                                                         Model      Setup, SS    Slew
                                                                hold, FF   (flow)       misses
==============================================================  =========  ===========  ==========
input hold margin 10 ps before routing                          -0.3 ps    +12.2 ps     0
margin 25 ps (kept)                                             +1.6 ps    +10.5 ps     0
margin 40 ps, global route slew margin 40%                      +1.6 ps    +12.9 ps     0
margin 10 ps, then a hold repair of the inputs to 15 ps after   +17.6 ps   -44.6 ps     194
the routed repair, in a session of the fast corner alone
margin 25 ps, then the same to 8 ps with no cell sized down     +12.1 ps   -39.2 ps     278
==============================================================  =========  ===========  ==========

Whatever margin the stage before routing leaves, the routed repair takes all but about 1.6 ps of
it. A repair after it, in a session with the fast corner alone, cannot see setup at the slow
corner, and its hold cells on the long input nets broke setup and slew there. The layout keeps
the margin of 25 ps and +1.6 ps in the model (``make check-drop-in``), which meets the drop-in
rule of a slack above zero with little to spare. Placing the CXL data input registers at their
pins would shorten those nets, but moves 512 wires of the return path across the die, and was
not tried.

4 Sign-off
==========

The sign-off ran from 23:37 to 01:29 (1 h 52 min) at ``-j 4`` and gave SIGNOFF PASS with 30
checks passed. Antenna (the kit has no antenna rules), levels and faults were not applicable,
and record wrote its 20 figures to ``runs/signoff.csv`` instead of comparing them. The bench
passed 16 of 16 runs and gatesim 24 of 24, the random run of seed 12 included, from the three
random starts and from all ones on both netlists. The equivalence of the final netlist with the
RTL is not a full proof: 23 of 55,363 compare points, the write data of
``u_return_buffer.u_data_ram_8``, rest on 20,000 random cycles. The figures are listed below.

==============================================  ==============================  ======================
Figure                                          rrq_1g, run 17                  run 13 (RTL of 1.2)
==============================================  ==============================  ======================
setup, ``func``, SS / TT / FF                   +18.3 / +155.4 / +201.1 ps      +40.7 / +146.2 / +195.9
hold, FF / TT / SS                              +11.1 / +20.4 / +36.9 ps        +12.0 / +22.7 / +39.0
setup, ``shift``, SS                            +170.0 ps                       +482.1
clock arrival at the port registers, SS         213.6 ps (release 1.2: 229.9)   228.2
clock arrival, TT / FF                          167.5 / 143.1 ps                179.8 / 154.4
clock skew, port skew                           29.1 ps, 12.2 ps                24.4, 12.6
clock slew at TT                                23.7 ps                         21.9
IR drop                                         2.57% (16.2 mV)                 2.56%
power at the workload, SS                       112.2 mW                        112.8
wire length                                     695,508 um                      699,030
cells placed, cell area                         86,749, 12,162.7 um2            87,308, 12,185.9
SLVT share                                      2.6%                            2.8%
DRC beyond a stock block's, router violations   0, 0                            0, 0
coverage, lines and branches                    99.65%, 98.97%                  99.76%, 99.21%
mutants, all and control                        27 of 30, 18 of 20              28 of 30, 18 of 20
device-bias hit latency, lines and beats        5 cycles, 1000 and 1000         same
==============================================  ==============================  ======================

The setup slack at SS is lower than run 13's. The worst path at sign-off, as in the flow, is
the check of a fill's vector against the tag row into the write enable of the bias macro, which
reads the macro's typical view, so the figure is an estimate. Three hold buffers sit on that
path (about 100 ps at SS), put there for the bias macro's write enable at FF. The shift setup fell because the
window offsets are now formed on the copy path from the ``cfg_clk`` registers, which the
crossing bound of one ``clk`` period also times in ``shift`` (+156 ps in the flow's report of
that path at SS in ``func``).

Five mutants survived. Better tests were written for them after the sign-off, and each new
test was run against the sign-off's own mutant netlist, built with the new testbench. The
results are listed below.

========  ============================================  ============================================
Mutant    Change                                        Outcome
========  ============================================  ============================================
3         the hold of a line's mark in L4 stuck at 1    not visible at the ports: a line that waits
                                                        in L4 gains a mark, but every marked line is
                                                        ahead of it, so the drain of a return ends
                                                        in the same cycle. ``snoop_hit_stream`` (a
                                                        return under a stream of local hits) passes
                                                        with and without it
7         entry 2 of the replay queue missing from its  not visible: a line in entry 2 is counted by
          busy flag                                     the lookup, a fill or a flip in every state
                                                        but two cycles of READY, shorter than the
                                                        quiet counts of the idle report and the act
27        the old mark of failed-vector entry 3 kept    caught by ``failed_old_new``: old failures
          when a new failure enters it                  in entries 0 to k - 1 and a new one in entry
                                                        k during the pending rise, for k = 1 to 3
103       a flip entry freed with requests outstanding  equivalent: no request is outstanding once an
                                                        entry has left ACTIVE, which an assertion in
                                                        every bench run checks (design review C16)
107       the sequence bit toggled by an enable write   not visible with resets of the specified
          instead of a disable                          length: the idle report seen after a disable
                                                        already carries the new echo, and only a
                                                        one-cycle register-port reset showed it
========  ============================================  ============================================

Mutants 3, 7 and 107 change only state that the ports do not show. The testbench's checks on
internal state (``make check-internal``, in CI) read such state, but they were not run against
these three mutants. The new tests were not part of run 17's sign-off. CI runs them with the
bench, coverage and mutants.

5 Own checks
============

``make checks-1g`` passed every check, and every bad-input case failed as it must: no banned cell
among 86,749 cells, the 11 macros as in release 1.2, spares (400 gates, 32 flops, 50 ties over 18
of 18 bins), scan shift through 8 chains (7 of 2,439 or 2,440 flops in ``clk``, 575 in
``cfg_clk``, all 17,651 shifted), four-state reset on RTL and netlist, the 12 runs of the checks
on internal state, clock report over 17,087 sinks (max 235.9 ps, skew 29.5 ps, port registers
within 12.2 ps of their mean), drop-in (mean port arrival 212.1, 165.8 and 141.3 ps at SS, TT and
FF against release 1.2's 229.9, 181.7 and 156.2 ps, FF model input hold +1.6 ps), SLVT 2.6% and
utilization 54.40% at the floorplan.

6 What was not run
==================

The release run (``make signoff``) was not run on the mended RTL in this session, so the
released levels were not signed off again beside it and the build was made at 4 threads only.
The protocol models were not changed for the mends and ``make model`` was not run.
