=================
Proxima-RRQ runs
=================

1 Run table
===========

The table below lists the runs that decided something, in order. Timing is at SS (0.63 V,
100 C) with 5% derates and the specification's uncertainty, from the flow's own timer unless the
stage says sign-off. Hold is the worst of SS and FF. Area is the standard-cell area without
macros. A dash marks a figure that the stage does not give.

====  ========  ======================  ========  ========  =======  ========  ======  ==========
Run   Commit    Stage reached           WNS (ps)  TNS (ps)  Hold     Overflow  DRC     Area (um2)
====  ========  ======================  ========  ========  =======  ========  ======  ==========
1     a4245ad   detailed placement      -1.7      -1.7      +11.1    --        --      10,657
2     (a)       detailed route          +5.8      0         --       554, 27   2, 0    --
3     (b)       detailed route          +73.8     0         +3.8     27        774, 0  --
4     (b)       sign-off: slack, slew   --        --        --       --        0       --
5     3e120f9   detailed placement      -19.1     -19.1     --       --        --      --
6     60047a6   GDS, whole sign-off     +86.9     0         +2.4     7 (c)     0       11,591
7     b07fe8a   release, sign-off       +61.8     0         +6.8     1 (d)     0       11,628
8     b07fe8a   release, ECO sign-off   +54.1     0         +8.2     --        0       12,135
9     67f87f8   functional ECO, SO      +79.1     0         +8.7     --        0       12,871
10    37f4735   metal-only ECO, SO      +79.1     0         +9.9     --        0       12,871
11    eafc9b2   release, metal-only SO  +79.1     0         +9.9     --        0       12,871
12    863163e   measurement of 1.0-1.2  --        --        --       --        --      --
13    045988a   1 GHz grade, SO         +40.7     0         +12.0    7 (e)     0       12,186
14    8065f53   release run, 1 GHz SO   +40.7     0         +12.0    7 (e)     0       12,186
15    e9b3647   release run, all SOs    +40.7     0         +12.0    7 (e)     0       12,186
16    6eb5b50   release run, 2 streams  +40.7     0         +12.0    7 (e)     0       12,186
17    6111ace   mended RTL, 1 GHz SO    +18.3     0         +11.1    2 (e)     0       12,163
18    0c196a6   victim mend, 1 GHz SO   +58.8     0         +13.7    4 (e)     0       12,109
====  ========  ======================  ========  ========  =======  ========  ======  ==========

Where a cell holds two figures, they are before and after the fix of that run. Runs 2 and 3
ran on RTL that was still being completed and was committed later: (a) the RTL of a4245ad with
the core units of 583df3b in progress (61,952 cells), (b) the RTL of ee91356 before
``REPLAY_DEPTH`` was set to 8 (67,681 cells). Runs 6 to 8 are timed by the sign-off command;
(c) gcell edges over the 10% capacity cut after repair, none over the real capacity; (d) gcell
edges over the adjusted capacity by one track, with free tracks. Runs 7 and 8 are the release
run of commit b07fe8a (``make signoff`` on a clean checkout): run 7 is the frozen design and the
start of the kit-update ECO, run 8 is that ECO, the design handed over at release 1.0. Run 9 is
release 1.1's functional ECO on run 8's database, rebuilt from the release commit's own tree,
with its whole sign-off. Run 10 is release 1.2's metal-only ECO on run 9's database, from the
release run of 37f4735, which also signed off runs 7 to 9 again as released (SIGNOFF PASS, 27,
29 and 29 checks). Run 10's sign-off failed three checks for a missing synthesized netlist. Run
11 is the release run of eafc9b2 after the fix: every level rebuilt on a clean clone, the
metal-only ECO to the same final DEF as run 10, and SIGNOFF PASS at all four levels (``rrq`` 27,
``rrq_eco`` 29, ``rrq_eco2`` 29 and ``rrq_eco3`` 30 checks). Run 12 measured the released
layouts of releases 1.0 to 1.2 and built nothing. Run 13 is the first build of ``rrq_1g``, the 1
GHz grade of release 2.0, with its whole sign-off at 1.000 ns (SIGNOFF FAIL on gatesim and
record, 29 checks passed); (e) gcell edges over the adjusted capacity after the router's
passes, none short of tracks, with no violation after detailed routing. Run 14 is the release
run of 8065f53 on a clean clone: releases 1.0 to 1.2 rebuilt to their released final DEFs, and
``rrq_1g`` rebuilt to run 13's figures and signed off with ``--record`` (SIGNOFF OPEN, 29 checks
passed, gatesim open on the item in ``tb/pending``); the released levels' sign-offs had not
run when it was recorded. Run 15 is the release run of e9b3647 on a clean clone, run to its end:
``rrq_1g`` rebuilt to run 13's final DEF and signed off with ``--record`` (SIGNOFF OPEN, the same
figures), and ``rrq``, ``rrq_eco`` and ``rrq_eco2`` signed off again as
released (SIGNOFF PASS, 28, 30 and 30 checks); ``rrq_eco3`` was signed off beside it from the
run's release-1.2 tree (SIGNOFF PASS, 30 checks), since the run's own sign-off of it could not
end before landing; the table's figures are ``rrq_1g``'s. Run 16 is the release run of 6eb5b50,
with the released levels signed off two at a time and ``rrq_1g`` alone after them: all 13 steps
in 3 h 42 min, every released level SIGNOFF PASS again with the figures of run 15, and
``rrq_1g`` rebuilt to the same final DEF and figures (SIGNOFF OPEN on the listed item); the
table's figures are ``rrq_1g``'s. Run 17 is ``rrq_1g`` laid out from the mended RTL of findings
F1 to F8 of the design review, with its whole sign-off with ``--record`` (SIGNOFF PASS, 30 checks
passed) in the working tree of 6111ace. Run 18 is ``rrq_1g`` laid out again after the mend of
finding F9, the victim choice of a fill, with its whole sign-off with ``--record`` on commit
0c196a6 (SIGNOFF PASS, 30 checks passed).

2 Records
=========

Each run above has a short record:

* ``01_first_placement.rst``: size at the first synthesis, REPLAY_DEPTH, placed timing.
* ``02_route_congestion.rst``: global-route overflow over the data macros and pin shorts.
* ``03_macro_pin_access.rst``: 774 router violations at the third data-macro column.
* ``04_scan_enable_slew.rst``: slew on the scan enable tree, seen only at sign-off.
* ``06_first_signoff.rst``: the whole sign-off runs and the fixes between them.
* ``07_mutants.rst``: the mutant runs of the testbench and the four survivors.
* ``08_closure.rst``: the changes after run 6 and the frozen design's sign-off.
* ``09_eco.rst``: the kit update, the ECO's edits, its timing before and after, and its
  sign-off.
* ``10_eco2.rst``: release 1.1's functional ECO: the patch, the attempts at placing and routing
  it, input hold, its sign-off, its wire length and counts.
* ``11_eco3.rst``: release 1.2's metal-only ECO (runs 10 and 11): the patch on the spares, the
  maps tried, the held route and its sign-off.
* ``12_release_1_2_weaknesses.rst``: the clock spacing of release 1.2's patch wires and the
  misplaced macro pin blockages of releases 1.0 to 1.2.
* ``13_rrq_1g.rst``: the 1 GHz grade: area, timing classes at placement and after routing, the
  repair on the routed database, the sign-off and the testbench conflict in gatesim.
* ``15_release_run_2_0.rst``: the release run of release 2.0: the fix before it, every step and
  its verdict, ``rrq_1g`` against runs 13 and 14, the released levels against the README, and
  its time.
* ``16_release_run_2_0_streams.rst``: the release run of release 2.0 with the released levels
  signed off two at a time: every step, the released levels and ``rrq_1g`` against run 15, its
  time and memory.
* ``17_rrq_1g_mended.rst``: ``rrq_1g`` from the mended RTL: the mends and their cases, timing
  classes, slew and input hold on the routed database and the attempts on them, the sign-off
  and its survivors.
* ``18_rrq_1g_fill_way.rst``: ``rrq_1g`` after the victim-choice mend: the fault and its case,
  the layout and its deeper clock tree, the drop-in case fix, the sign-off and own checks.

Report excerpts of runs 7, 8, 9, 11, 13, 15, 16, 17 and 18 are in ``signoff_excerpts.txt``. The floorplan picture of the
final layout is ``rrq_floorplan.png`` and the routed picture is ``rrq_layout.png``; both are of
run 7's layout, which the ECO keeps apart from its cell edits. ``rrq_eco2_floorplan.png`` and
``rrq_eco2_layout.png`` are the same pictures of run 9. ``rrq_eco3_floorplan.png`` is run 10's
layout (run 11's final DEF is the same, byte for byte), and ``rrq_eco3_patch.png`` and ``rrq_eco3_patch_zoom.png`` show the patch's wires alone. ``rrq_1g_floorplan.png`` is run
18's layout of ``rrq_1g``.
