=========================================
Run 15: the release run of release 2.0
=========================================

Run 15 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit e9b3647, with an
empty HOME, the build folder a fresh link under ``/var/cache`` and the lock beside the clone,
on this machine's 15 cores. It started at 01:08:41 (UTC, 2026-12-25) and had ended 11 of its 13
steps at 06:17:35, 5 h 9 min later. The last two, the sign-off of release 1.2's ``rrq_eco3`` and
its own checks, could not end before this session had to land, so ``rrq_eco3`` was signed off
beside the run from the run's own release-1.2 tree (section 4), and the run's own sign-off of
``rrq_eco3`` was paused at its start and stopped with the session. The run's whole time is
therefore not known (section 5).
It builds releases 1.0, 1.1 and 1.2 in their own commit trees and ``rrq_1g`` on main, signs off
``rrq_1g`` with ``--record`` and every released level as released, and runs each level's own
checks. A step whose sign-off ends in any verdict other than SIGNOFF PASS counts as failed.

1 The fix before the run
========================

The release run of 8065f53 (run 14) was stopped once ``rrq_1g`` had been signed off. Its log
showed the next step, the sign-off of release 1.0's ``rrq``, ending with "there is no file
build/rrq/final.gds" in drc and lvs after 144 s: the build step made release 1.0's ``rrq`` up to
its final DEF only, and the sign-off step takes the build as made. Commit e9b3647 builds ``rrq``
to GDS in the build step (``make release-1.0``: ``final gds``). No build input of a level
changed.

2 Steps
=======

Steps, in the order the two streams finished them (from ``build/release-run/*.log`` and the
``.done`` marks):

=================  ========  ==============================================================
Step               Ended     Result
=================  ========  ==============================================================
build-1.0          01:13:28  passed; ``rrq_eco`` final DEF ``ed2316e0...9e63``, as released
build-1.1          01:20:25  passed; ``rrq_eco2`` final DEF ``5415fa23...1cfb``, as released
build-1.2          01:25:09  passed; ``rrq_eco3`` final DEF ``fcd9ed26...3fbaa``, as released
signoff-1g         03:12:03  counted failed: SIGNOFF OPEN, 29 passed, gatesim open (22 of 24)
checks-1g          03:14:47  passed (every own check and its bad cases)
signoff-1.0        04:05:06  passed: SIGNOFF PASS ``rrq``, 28 passed
checks-1.0         04:05:29  passed
signoff-1.0-eco    05:06:11  passed: SIGNOFF PASS ``rrq_eco``, 30 passed
checks-1.0-eco     05:07:22  passed
signoff-1.1        06:16:19  passed: SIGNOFF PASS ``rrq_eco2``, 30 passed
checks-1.1         06:17:35  passed
signoff-1.2        --        started 06:16:19, paused at its start, stopped at landing
checks-1.2         --        waiting for signoff-1.2, stopped at landing
=================  ========  ==============================================================

Of the 11 steps that ended, the run counted one failed: ``signoff-1g``, whose verdict SIGNOFF OPEN comes from the one
item in ``tb/pending`` (``rrq_1g:gatesim:*/test=random,seed=12``, the locked testbench's own
conflict; ``runs/13_rrq_1g.rst``, section 4). So the run shows G2 on a listed item: the verdict
exits 0 and the step is still named as failed.

3 rrq_1g against runs 13 and 14
===============================

``rrq_1g`` was rebuilt from synthesis at 4 threads. Its final DEF has SHA-256
``4c207cf72175bc1e228652b1153ec53cdafc99469a1b382cba23f60f80e1b407``, the same as run 13's
build in the working tree. The GDS has the same length and differs from run 13's only in the
date fields of its 322 library and structure header records (a record-by-record comparison of
the two streams). All 114 sign-off figures equal run 13's except the RTL simulation time; the
recorded rows (``runs/signoff.csv``, 20 figures) were written again with the same values, so the
file did not change. The lock check passed (3 of 3), with the lock beside the clone.

Figures (equal to run 13): setup +40.7 ps SS, +146.2 ps TT, +195.9 ps FF; hold +12.0 ps FF,
+22.7 ps TT, +39.0 ps SS; shift setup +482.1 ps SS; clock arrival at the port registers 228.2,
179.8 and 154.4 ps at SS, TT and FF; skew 24.4 ps; port skew 12.6 ps; clock slew 21.9 ps; IR
drop 2.56%; power 112.8 mW; wire length 699,030 um; 87,308 placed cells; coverage 99.76% and
99.21%; DRC 0 and router 0.

4 Released levels against the README
====================================

Each released level was signed off in its release commit's tree, without ``--record``, so that
each sign-off's record check compared its figures with the rows that its release recorded. The
record check passed at every level (22 of 22 items), and the figures below, from each
``report.json``, equal those of the README's targets table.

==========  ============  ==========================================================================
Level       Verdict       Figures (setup SS / TT / FF; hold FF / SS; shift setup; arrival; skew; slew)
==========  ============  ==========================================================================
rrq         PASS, 28      +61.8 / +215.6 / +284.4; +6.8 / +16.3; +743.2; 218.6; 23.3; 28.9 ps
rrq_eco     PASS, 30      +54.1 / +188.4 / +265.4; +8.2 / +17.3; +710.2; 222.4; 23.3; 30.0 ps
rrq_eco2    PASS, 30      +79.1 / +210.1 / +255.3; +8.7 / +12.1; +458.3; 227.8; 29.2; 44.2 ps
rrq_eco3    PASS, 30         +79.1 / +208.6 / +256.5; +9.9 / +13.2; +458.9; 229.9; 29.2; 47.1 ps
==========  ============  ==========================================================================

Port skew 11.4, 11.7 and 14.0 ps, IR drop 2.31% at each, power 100.1, 100.4 and 101.2 mW, wire
length 671,466, 679,651 and 941,189 um, and DRC and router violations 0 for ``rrq``, ``rrq_eco``
and ``rrq_eco2``. The run's own checks of releases 1.0 and 1.1 passed, with every bad case seen
failing.

``rrq_eco3`` was signed off beside the run: ``signoff run signoff/rrq_eco3.toml --out
build/signoff/eco3-beside -j 4`` in the run's ``build/release-1.2/src`` (the tree that
``build-1.2`` took and held to its manifest, with the final DEF of the release table), with an
empty HOME, started at 05:04:31 while the run signed off ``rrq_eco`` and ``rrq_eco2``. Its
out folder is its own, so the run's later sign-off of the level would not have met it. It ended at 06:44:53 (6,022 s, beside the run) with SIGNOFF
PASS, 30 checks passed (lock, antenna, levels and faults not applicable), among them rebuilt
(6 of 6), frozen (3 of 3, 100 nets rerouted as released), gatesim (24 of 24) and record (22 of
22, equal to release 1.2's rows). Its port skew is 13.7 ps, IR drop 2.31%, power 101.1 mW, wire
length 943,037 um and DRC and router violations 0, equal to run 11's. Release 1.2's own checks
(``make eco3-checks``, which take that sign-off's parasitics) were not run this session; they last
passed in the release runs of eafc9b2 and 863163e.

5 Time
======

The run's 11 ended steps took 5 h 9 min (01:08:41 to 06:17:35): the three builds 16.5 min,
``rrq_1g``'s build and sign-off 1 h 47 min, and the released levels' sign-offs 53, 61 and 70
min, one at a time, each with its own checks beside it. With ``rrq_eco3``'s sign-off at about an
hour, the whole run takes about 6 h 10 min, more than a session can hold before it has to land.
The sign-offs run one at a time because one may take up to 36 GB; here two released levels'
sign-offs ran side by side at a peak of 33.8 GB in use of 47 GB (``free``, every 30 s), so the
released levels could be signed off two at a time. That change is left for the next release run.
