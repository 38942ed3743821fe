=============================
Mutant runs of the testbench
=============================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic. Its first run, on the testbench of commit fac1f47, caught 20 of 30 and 17 of 20, against
bars of 26 and 14. The testbench then gained the cases listed in the commit messages of
94517d7 and c93c383, each aimed at a survivor. The check at commit 60047a6, run by ``make ci``,
caught 28 of 30 and 18 of 20.

==============================  =========  =========
Run                             All        Control
==============================  =========  =========
bench of fac1f47                20 of 30   17 of 20
bench of c93c383, RTL 60047a6   28 of 30   18 of 20
==============================  =========  =========

Four mutants survive. Each was traced by hand, and none of them was found to change anything
that can be seen at the block's ports. This rests on the reasoning below, not on a proof.

* ``u_bias_cache.l4_mark_q`` stuck at 1: the stuck value marks only a line that stalls in L4
  after a row write. Such a line is always behind every line that is truly marked, and when the
  last marked line leaves L4 the new occupant carries L3's mark for that cycle, so the drain
  before a snoop response ends in the same cycle.
* ``u_issue.replay_busy`` ignoring one replay entry: the signal only feeds the idle report and
  the drain before an enable rise. Every occupied replay entry belongs to a line whose return
  slot stays pending until after the line leaves, and the return buffer's busy flag covers it.
* ``u_flip_tracker.state_q`` freeing an entry in its final state with requests outstanding: in
  that state no ownership request can be outstanding, since completion needs all 64 lines owned
  at once and nothing is requested after completion.
* ``u_regs.sequence_q`` toggled on the wrong write: the idle report drops within about 3
  ``cfg_clk`` cycles of an enable, and the next register write comes at least 4 cycles later,
  so a stale report never meets the next disable at these clock rates.

The last case also showed that the core's echo of the sequence bit follows the register port
while the idle report is high, whereas the specification (section 9.2) says that it changes
only while the report is low. No run fails on it, and it is listed as open.

Checks on internal state
========================

The testbench holds checks on three internal signals, compiled only with
``RRQ_INTERNAL_CHECKS``: the sequence echo moves only while the idle report is low, a line held
in L4 keeps its mark, and the replay queue's busy flag covers every entry in use. The sign-off
bench never defines it, because its bench may see the ports only, so the sign-off count stays at
28 of 30 and 18 of 20 (run 7). ``make check-internal`` runs all twelve bench runs with the checks
(9 s) in the own checks and in CI. Each survivor was applied by a sed script to a copy of the
RTL and run through it, with the results below.

==========================================  =====================================================
Survivor                                    Result of ``make check-internal``
==========================================  =====================================================
``l4_mark_q`` set with its guard forced     caught by all 12 runs, first run 1 at cycle 1872
true (bias cache, line 382)                 ("the mark of a line held in L4 changed without a
                                            row write"); passes all 12 without the checks
``replay_busy`` reading entry k^2 for k     caught for every k from 0 to 7 (run 12 catches every
                                            k, run 1 entry 0 at cycle 1869)
``!wdata_q[0]`` inverted in the             caught by runs 5, 6, 7 and 9 ("sequence bit kept at a
``sequence_q`` logic                        register write")
``outstanding_q[entry] == 0`` forced true   not caught, with or without the checks
in the flip state logic (line 1118)
==========================================  =====================================================

The sign-off lists the first survivor as ``l4_mark_q`` stuck at 1 at the assignment of line 383.
Forcing the register itself to 1, or the assignment of line 381, is caught at the ports by the
``snoop_fill_stream`` run, so the form that passes every port check is taken to be the guard
forced true. The flip state survivor stays listed, with the reasoning above.

Release 1.1
===========

The flip-state survivor rests on one premise: no entry is in its completed states with an
ownership request outstanding. Release 1.1 adds that premise to the RTL as an assertion of the
flip tracker ("completed flip entry with ownership requests outstanding"), which every bench run
checks, the sign-off's included. With the assertion holding in all twelve runs, the mutant
changes nothing that any run can reach, and it is listed as equivalent under the checked
invariant rather than as a survivor. The assertion was seen failing once on a copy of the RTL
with the premise broken.

The mutant run on the release 1.1 RTL and testbench gave 28 of 30 and 18 of 20, one mutant
falling in the new logic and caught; the four survivors are those of release 1.0 above. Line
coverage is 99.75% and branch coverage 99.19%, and every line and branch of the new logic is
reached.
