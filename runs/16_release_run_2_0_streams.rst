=====================================================
Run 16: the release run of release 2.0, to its end
=====================================================

Run 16 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit 6eb5b50, with an
empty HOME, the build folder a fresh link under ``/var/cache`` and the lock beside the clone,
on this machine's 15 cores. It started at 07:13:32 (UTC, 2026-12-25) and ended at 10:56:03,
3 h 42 min (13,351 s) later, with all 13 steps run. It builds releases 1.0, 1.1 and 1.2 in their own commit
trees and ``rrq_1g`` on main, signs off ``rrq_1g`` with ``--record`` and every released level
as released, and runs each level's own checks. A step whose sign-off ends in any verdict other
than SIGNOFF PASS counts as failed.

1 The change before the run
===========================

Run 15 signed off one level at a time and could not end within a session (11 of 13 steps in
5 h 9 min). In run 15 two released levels' sign-offs ran side by side at a peak of 33.8 GB in
use of 47 GB. Commit 6eb5b50 runs the release run in three streams: one signs off ``rrq`` and
then ``rrq_eco3``, the second ``rrq_eco`` and then ``rrq_eco2``, and ``rrq_1g``, the largest,
is signed off alone once both have ended; the third stream builds the releases and runs each
level's own checks after its sign-off. No build input of any level changed: ``rrq_1g``'s inputs
are those of e9b3647.

2 Steps
=======

From ``build/release-run/*.log`` and the ``.done`` marks:

=================  ========  ==============================================================
Step               Ended     Result
=================  ========  ==============================================================
build-1.0          07:18:00  passed; ``rrq`` to GDS and ``rrq_eco`` final DEF ``ed2316e0...9e63``
build-1.1          07:23:17  passed; ``rrq_eco2`` final DEF ``5415fa23...1cfb``, as released
build-1.2          07:26:28  passed; ``rrq_eco3`` final DEF ``fcd9ed26...3fbaa``, as released
signoff-1.0        08:03:37  passed: SIGNOFF PASS ``rrq``, 28 passed (45.6 min)
checks-1.0         08:04:06  passed
signoff-1.0-eco    08:10:45  passed: SIGNOFF PASS ``rrq_eco``, 30 passed (47.5 min)
checks-1.0-eco     08:11:18  passed
signoff-1.1        09:01:53  passed: SIGNOFF PASS ``rrq_eco2``, 30 passed (51.1 min)
signoff-1.2        09:27:46  passed: SIGNOFF PASS ``rrq_eco3``, 30 passed (84.2 min)
checks-1.2         09:42:24  passed (release 1.2 checks: 0 of 3 parts failed)
checks-1.1         09:43:09  passed
signoff-1g         10:54:38  counted failed: SIGNOFF OPEN, 29 passed, gatesim open (22 of 24)
checks-1g          10:56:03  passed (every own check; bad cases 10 of 10 seen failing)
=================  ========  ==============================================================

The run counted one step failed, ``signoff-1g``, and named it: its verdict SIGNOFF OPEN comes
from the one item in ``tb/pending`` (``rrq_1g:gatesim:*/test=random,seed=12``, the locked
testbench's own conflict; ``runs/13_rrq_1g.rst``, section 4). The sign-off exits 0 on OPEN, and
the step is still counted as failed (G2 on a listed item). Every other step passed.

3 Released levels
=================

Each released level was signed off in its release commit's tree, without ``--record``, so that
its record check compared its figures with the rows that its release recorded: 22 of 22 at each
level. Every figure of each ``report.json`` (109 for ``rrq``, 114 for the others) equals run
15's for the same level (for ``rrq_eco3``, the sign-off beside run 15) except the RTL
simulation time, so the figures of the README's targets table and of run 15's section 4 stand:

==========  ============  ==========================================================================
Level       Verdict       Figures (setup SS / TT / FF; hold FF / SS; shift setup; arrival; skew; slew)
==========  ============  ==========================================================================
rrq         PASS, 28      +61.8 / +215.6 / +284.4; +6.8 / +16.3; +743.2; 218.6; 23.3; 28.9 ps
rrq_eco     PASS, 30      +54.1 / +188.4 / +265.4; +8.2 / +17.3; +710.2; 222.4; 23.3; 30.0 ps
rrq_eco2    PASS, 30      +79.1 / +210.1 / +255.3; +8.7 / +12.1; +458.3; 227.8; 29.2; 44.2 ps
rrq_eco3    PASS, 30      +79.1 / +208.6 / +256.5; +9.9 / +13.2; +458.9; 229.9; 29.2; 47.1 ps
==========  ============  ==========================================================================

``rrq_eco3``: frozen 3 of 3 (0 cells changed, 100 nets rerouted, as released), rebuilt 6 of 6,
gatesim 24 of 24, port skew 13.7 ps, IR drop 2.31%, power 101.1 mW, wire length 943,037 um, DRC
and router violations 0. Release 1.2's own checks (``make eco3-checks`` on that sign-off's
parasitics, with its bad cases) passed in this run: "release 1.2 checks: 0 of 3 parts failed".
The own checks of releases 1.0 and 1.1 passed too; every bad case that the four checks steps of
the released levels run was seen failing, none missed.

4 rrq_1g
========

``rrq_1g`` was rebuilt from synthesis at 4 threads and signed off alone. Its final DEF has SHA-256
``4c207cf72175bc1e228652b1153ec53cdafc99469a1b382cba23f60f80e1b407``, the same as runs 13, 14 and
15. The GDS has the same length as run 15's and the same 14,429,564 records; 322 differ, all of
them the date fields of the library and structure headers (a record-by-record comparison). All
114 sign-off figures equal run 15's except the RTL simulation time; ``--record`` wrote the 20
recorded rows again with the same values, so ``runs/signoff.csv`` did not change in the clone.
Lock 3 of 3, rebuilt 6 of 6, frozen 2 of 2 (pins and outline against release 1.2's rebuilt
final DEF), gatesim 22 of 24, open on the listed item only. Its own checks (``make checks-1g``)
passed, and their 10 bad cases were seen failing.

Figures (equal to runs 13 and 15): setup +40.7 ps SS, +146.2 ps TT, +195.9 ps FF; hold +12.0 ps
FF, +22.7 ps TT, +39.0 ps SS; shift setup +482.1 ps SS; clock arrival at the port registers
228.2, 179.8 and 154.4 ps at SS, TT and FF; skew 24.4 ps; port skew 12.6 ps; clock slew 21.9
ps; IR drop 2.56%; power 112.8 mW; wire length 699,030 um; 87,308 placed cells; coverage
99.76% and 99.21%; DRC 0 and router 0.

5 Time and memory
=================

The whole run took 3 h 42 min (13,351 s) (07:13:32 to 10:56:03) on 15 cores: the three builds 13 min, the
released levels' sign-offs two at a time (``rrq`` 45.6 and then ``rrq_eco3`` 84.2 min in one
stream, ``rrq_eco`` 47.5 and then ``rrq_eco2`` 51.1 min in the other), then ``rrq_1g``'s build
and sign-off alone, 86.9 min (09:27:46 to 10:54:38). ``free``, every 30 s, read at most 32.5 GB in use of 47 GB.

The log holds make's "overriding recipe" warnings from the build steps of releases 1.1 (6) and
1.2 (3), from those releases' own makefiles (Proxima-RRQ design review, C26); no other step
printed one.
