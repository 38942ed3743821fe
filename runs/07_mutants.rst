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
