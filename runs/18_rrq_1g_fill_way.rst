==========================================================
Run 18: ``rrq_1g`` laid out after the victim-choice mend
==========================================================

Run 18 is the build of ``rrq_1g`` from main's RTL after the mend of finding F9 of the
Proxima-RRQ design review (``make handoff-1g-commit``, ``flow/2_floorplan.tcl`` to
``flow/12_final.tcl`` and the hand-off views), its whole sign-off with ``--record`` (``make
signoff-1g SIGNOFF_RECORD=--record``) and its own checks (``make checks-1g``), on commit 0c196a6
on this machine at 4 threads. The flow's figures are from ``build/rrq_1g/logs`` and ``reports``,
the sign-off's from ``build/signoff/1g/report.json``.

1 The fault and the mend
========================

With three ways of a set pinned by flips that wait on GOs, a return's fill could find the fourth
way excluded at every try. The victim choice excluded the way hit by the line in L3 and by the
line in L4, whatever their outcome. A try also marks the lines of its set in L2 and L3 stale, and
a stale line that would start a flip retries: it parks and enters L1 again. In the reported
case (set 52, a hinted AR of four lines of the fourth way's vector accepted 30 cycles after the
snoop of an uncached fifth vector), the AR's last line was in L3 at the first try, 36 cycles
after the snoop, was sent round by it, and was back in L3 at every later try, five cycles apart
as the update port allows. The fill never wrote its row, the return never ended, the three snoop
responses behind it never left, and the host held the three GOs that the flips waited on.

A line that goes local or to the host acts on a bias that a fill does not change (rule 2), and a
line in L3 at a try is stale and cannot start a flip. Only a line in L4 that may still start a
flip, a hinted host-bias line whose set has room, uses its way after the row write. The victim
choice now excludes only that line's way beside the pinned ways (``rtl/rrq_bias_cache.sv``,
commit 0aabbd2). Such a line finds at most two other ways pinned by flips that wait on GOs, so
a fill waits only on write-backs and on that line leaving L4 for the host queue.

``test=fill_last_way`` (seed 54, in the list of ``test=snoop``) builds the case at the ports. On
the RTL before the mend it fails at 1.111 and 1.000 ns: 3,000 cycles after the AR, one line has
no R beats, three GOs are held and all four snoops are unanswered. On the RTL of release 1.2 it
fails earlier, because the fourth hinted line starts a fourth flip (F2). On main's RTL it
passes at both periods, the four snoops answered RspIHitI 42 to 44 cycles after they were
sampled. The case hangs the RTL before the mend only with the AR accepted 30 to 33 cycles after
the snoop (AR times from 18 to 60 cycles were tried at 1.111 ns), so the test holds the AR to
that cycle and fails if it is accepted at another. A stream of non-hinted reads of the fourth
way's vector, one per cycle for 200 and 1,000 lines, gave no failure before or after the mend;
before it, the return waited out the stream (344 to 1,709 cycles). All twelve bench lists pass
on main's RTL at 1.000 and 1.111 ns, and ``fill_last_way`` also at ``REPLAY_DEPTH`` 32 in a
scratch top, where it fails the same way before the mend.

The report of the fault also saw the hang in random traffic confined to one set at depth 32. A scratch copy of the bench
whose random pool holds 18 vectors of set 0 ran ``test=random`` with ``+keep_going=1`` for seeds
1 to 24 at ``REPLAY_DEPTH`` 8 and 32 at 1.111 ns, on main's RTL and on the RTL before the mend.
No run hung and no check of the RTL failed; the hang was not reproduced before the mend
either, so these runs show no regression and do not cover the fault. The reference model failed 1 to 3 of its judgements
of hinted host reads in 10 of the 24 seeds at depth 32 and 1 at depth 8 on main's RTL (2 at
depth 32 before the mend). The one examined (seed 5, depth 32) is a fault of the model: lines
of a page sent to the host without a flip while three other ways of the set had flips in flight
claimed the flip that the page started 105 cycles later, after its vector had been refilled into
another way, and the line that allocated that flip was then judged to have none. The model
judges reads in the order sent and lets the first one claim a flip whatever its count of flips
in the set. It was not changed, since the bench's own lists do not meet the case.

2 Layout
========

The flow and constraints are those of run 17. Synthesis gives 69,775 cells and 17,650
flip-flops (69,776 and 17,651 in run 17); the starting utilization is 54.51% with the spares
(54.36% without). The placed timing classes before repair are those of run 17 (-117.4, -77.9 and
-59.9 ps at the three negative classes); every class is positive on the final extracted design,
the worst the return staging into the data macros at +57.7 ps (``reports/12_final_classes.rpt``).
Global routing ended, after the repair and its incremental route, with 4 gcell edges over the
adjusted capacity by one track each, all with free tracks (run 17: 2), and detailed routing
with no violation. The repair on the routed database cleared 498
slew, capacitance or fanout misses and left none (setup at SS -49.6 ps after routing, +45.2 ps
after the repair, in the flow's timer).

The clock tree of ``clk`` came out deeper than run 17's: 1,306 buffers (1,172 at the leaves) and
8 to 10 levels, against 1,032 (937) and 6 to 7, with the same settings and sinks. The most
common buffer fanout is 15 where run 17's was 20, which points to the 15 um cluster diameter
splitting the placed registers into smaller clusters; that was not examined further. The clock
arrives about 36 ps later: mean 255.8 ps at SS
over all sinks (run 17: 219.5), skew 28.1 ps in sign-off. The port registers' mean arrival is
248.7, 193.9 and 164.8 ps at SS, TT and FF, 18.8, 12.2 and 8.6 ps after release 1.2's, within
the 25 ps of the drop-in rule but with 6.2 ps to spare at SS. The own drop-in case that moved
the reference 40 ps up then lay 21.2 ps from the arrival and passed: it now moves the reference
60 ps up and 60 ps down, and both fail (commit af88056). The later clock at the port registers
raises the fast model's input hold to +6.5 ps (run 17: +1.6 ps). The tree was not rebuilt to
recover the 36 ps, since every clock figure meets its limit.

3 Sign-off
==========

The sign-off ran from 04:09 to 06:35 (2 h 26 min) at ``-j 4``, with ``make ci`` on a clean clone
beside it for its first 35 minutes and the own checks later, and gave SIGNOFF PASS with 30
checks passed. Antenna (the kit has no antenna rules), levels and faults were not applicable,
and record wrote its 20 figures to ``runs/signoff.csv``. The bench passed 16 of 16 runs and
gatesim 24 of 24. The equivalence of the final netlist with the RTL is not a full proof: 25 of
55,360 compare points, the write data of ``u_return_buffer.u_data_ram_8``, rest on 20,000 random
cycles.

==============================================  ==============================  ======================
Figure                                          rrq_1g, run 18                  run 17
==============================================  ==============================  ======================
setup, ``func``, SS / TT / FF                   +58.8 / +152.0 / +203.2 ps      +18.3 / +155.4 / +201.1
hold, FF / TT / SS                              +13.7 / +22.8 / +38.6 ps        +11.1 / +20.4 / +36.9
setup, ``shift``, SS                            +217.5 ps                       +170.0
clock arrival at the port registers, SS         249.7 ps (release 1.2: 229.9)   213.6
clock arrival, TT / FF                          195.1 / 166.3 ps                167.5 / 143.1
clock skew, port skew                           28.1 ps, 15.4 ps                29.1, 12.2
clock slew at TT                                23.6 ps                         23.7
IR drop                                         2.56% (16.2 mV)                 2.57%
power at the workload, SS                       111.3 mW                        112.2
wire length                                     694,503 um                      695,508
cells placed, cell area                         87,585, 12,109.0 um2            86,749, 12,162.7
SLVT share                                      4.2%                            2.6%
DRC beyond a stock block's, router violations   0, 0                            0, 0
coverage, lines and branches                    99.64%, 98.97%                  99.65%, 98.97%
mutants, all and control                        28 of 30, 18 of 20              27 of 30, 18 of 20
device-bias hit latency, lines and beats        5 cycles, 1000 and 1000         same
==============================================  ==============================  ======================

The worst setup path at SS is now an input, ``cxl_h2d_data_data[122]`` into
``u_cxl_if.data_data_q[122]`` at +58.8 ps, which the later clock at the port registers helps; the
check of a fill's vector against the tag row into the bias macro's write enable, run 17's worst
at +18.3 ps, is above it. The shift setup rose to +217.5 ps on the same offset copy path as run
17. Four mutants survive, those of run 17 less the failed-vector one, which ``failed_old_new``
now catches: 3 (the hold of a line's mark in L4 stuck at 1), 7 (entry 2 missing from the replay
queue's busy flag) and 107 (the sequence bit toggled by an enable write) are not visible at the
ports with in-spec stimulus, and 103 (a flip entry freed with requests outstanding) is
equivalent under its assertion (design review C16), as run 17's record gives.

4 Own checks
============

``make checks-1g`` passed every check, and every bad-input case failed as it must: no banned cell
among 87,585 netlist cells, the 11 macros as in release 1.2, spares (400 gates, 32 flops, 50 ties
over 18 of 18 bins), scan shift through 8 chains (7 of 2,439 or 2,440 flops in ``clk``, 575 in
``cfg_clk``, all 17,650 shifted), four-state reset on RTL and netlist, the 12 runs of the checks on
internal state, clock report over 17,086 sinks (max 279.7 ps, skew 38.6 ps, port registers within
16.3 ps of their mean), drop-in (figures in section 2, FF model input hold +6.5 ps at
``cxl_h2d_data_data[80]``), SLVT 4.2%. The first run of the checks missed the drop-in case of
section 2; after its fix the whole target ran again and passed.

5 What was not run
==================

The release run (``make signoff``) was not run on this RTL, so the released levels were not
signed off again beside it and the build was made at 4 threads only. The protocol models were
not changed for the mend and ``make model`` was not run.
