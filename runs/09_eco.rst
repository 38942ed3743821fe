===========================
Run 8: kit-update ECO
===========================

Run 8 is the second half of the release run of commit b07fe8a (run 7). ``make kit-update``
wrote the late kit release into ``build/kit_update/``, ``make eco`` applied it to the frozen
routed database of run 7 (``build/rrq/12_final.odb``) and wrote ``build/rrq_eco/``, ``make
handoff`` built the hand-off views from it, and ``signoff run signoff/rrq_eco.toml --record``
judged it. Verdict: **SIGNOFF PASS rrq_eco: 29 passed**; not applicable: lock (the
clean checkout has no lock to compare), antenna, levels, faults, record.

1 Kit update
============

The kit-update script derives the banned list from the installed Liberty by rule, and scales
the capacitance of the optimization RC and of a copy of the extraction rules. Its own check
printed the counts below.

=====================  =====  =====  =====  =====
Rule                   LVT    RVT    SLVT   Total
=====================  =====  =====  =====  =====
one-third drive        30     30     30     90
three-input group      20     20     20     60
smallest clock gate    1      1      1      3
banned cells           34     34     34     102
=====================  =====  =====  =====  =====

A cell can fall under two rules, so the banned cells are fewer than the sum. Capacitance is
scaled by 1.10 on M1 to M3 and 1.06 on M4 to M7, on every rule row of the layer.

2 Edits
=======

The ECO resizes a banned instance where an allowed drive of the same function exists, and
otherwise remaps its function into allowed gates. It then repairs slew, load, setup and hold
under the updated RC at SS and FF, legalizes only new and changed cells with the macros and the
unchanged cells held, reroutes the touched nets and fills. The figures are from
``build/rrq_eco/reports/14_eco.rpt``.

============================  ===========  ===========
Banned instances by rule      Frozen       ECO
============================  ===========  ===========
one-third drive               31,488       0
three-input group             3,313        0
smallest clock gate           0            0
banned instances              31,530       0
============================  ===========  ===========

=======================================  ========
Change against the frozen design         Count
=======================================  ========
banned instances resized                 27,963
banned instances remapped                3,567
gates in their place                     7,315
cells added                              8,446
cells removed                            3,799
cells resized                            29,446
cells moved                              4,935
nets rerouted                            47,980
route, antenna and DRV violations        0
=======================================  ========

3 Timing
========

The flow's timer gives the slack below under the updated RC, with its own extraction, before
and after the ECO. The remapped gates first left a setup failure of -321 ps at SS (placement
estimate), which one round of repair removed.

===========================  ========  =======  ========  =======
Design                       Setup SS  Hold SS  Setup FF  Hold FF
===========================  ========  =======  ========  =======
frozen, stock RC             +44.9     +15.9    +276.2    +8.1
frozen, updated RC           +32.0     +17.6    +268.7    +9.5
edited, before repair (est)  -321.2    +23.8    +274.5    +8.7
ECO, updated RC              +34.1     +17.9    +259.6    +9.5
===========================  ========  =======  ========  =======

4 Sign-off
==========

The sign-off extracts every corner with the updated rules of ``build/kit_update/``, holds the
pins, outline and macros to the frozen DEF, keeps the frozen synthesized netlist as the
reference of the equivalence check, and holds the committed views equal to the rebuilt ones.
Its figures are compared with run 7 below.

==============================  ===============================  ===============================
Figure                          Run 7 (frozen)                   Run 8 (ECO)
==============================  ===============================  ===============================
Setup slack, func SS (ps)       +61.8                            +54.1
Setup slack, func TT / FF (ps)  +215.6 / +284.4 +188.4 / +265.4
Setup slack, shift SS (ps)      +743.2                           +710.2
Hold slack, FF / SS (ps)        +6.8 / +16.3                     +8.2 / +17.3
Clock latency, mean SS (ps)     218.6                            222.4
Clock skew / port skew (ps)     23.3 / 11.4                      23.3 / 11.7
Clock slew, TT (ps)             28.9                             30.0
Own clock report, all sinks     38.7 ps                          38.7 ps (max 252.7, mean 228.3)
Cells placed                    82,161                           86,808
Cell area (um2)                 11,628                           12,135
Utilization after routing       62.11%                           63.89%
SLVT share                      2.9%                             3.0%
Wire length (um)                671,466                          679,651
Power, workload SS (mW)         100.1                            100.4
Static IR drop, worst rail      2.31%                            2.31% (14.6 mV, VSS)
DRC markers beyond stock        0                                0 (50,173 stock markers)
Router violations               0                                0
Coverage, mutants               same bench                       99.56 / 99.03%, 28/30 and 18/20
==============================  ===============================  ===============================

The worst setup path of the ECO runs from ``u_flip_tracker.offer_entry_q[0]`` to
``offer_line_q[4]`` through a gate that the ECO put in place of a banned one
(``_080115__eco_gate``). Sign-off's frozen check counts 48,167 rerouted nets, against the
stage's 47,980: it also counts nets whose wires moved with a resized cell's pin.

The own checks of the ECO passed: no banned cell among 86,808 netlist and 369,911 DEF instances,
11 macros with their names, places and orientations, the clock report, Vt share and
utilization, and (run by hand on the same netlist, now part of ``make eco-checks``) the scan
shift of all 17,497 flops and the four-state reset run. Their bad-input cases were seen failing.

5 What stays open
=================

* The hand-off model at FF shows -0.6 ps of hold on a ``mem_rsp_data`` input, because a
  model is made without input drivers; sign-off with the driver gives +8.9 ps on the same path
  (Proxima-RRQ integration notes, section 10).
* The DRC deck ran on 65 of the die's 325 windows. Power, IR drop and macro slacks are estimates,
  as in run 7.
