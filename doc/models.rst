===========================
Proxima-RRQ protocol models
===========================

1 Models
========

Two Murphi models check the flip and lookup rules of the Proxima-RRQ specification, section 7.4,
and the error handling of the returns to host bias (sections 7.5 and 13), by exhaustive search.
``protocol/message.m`` models the messages between the block, the host and device memory, and
``protocol/pipeline.m`` models the lookup pipeline one clock edge per rule. ``make model``
generates each model with rumur, compiles it and runs it on 4 threads with a limit of 300 s per
run.

Every design decision that a model covers is a boolean constant that is true when the decision
is in force. ``make model`` first runs both models with every decision in force, and the
pipeline model a second time with two ways and three vectors and without bias errors (the wide
run). It then sets each constant to false in turn and requires a counterexample within the
limit, so every check is seen to fail once, and it requires the pipeline model with three
vectors and one way (the narrow run) to deadlock. A run that ends on the time limit fails.

2 Runs
======

The runs with every decision in force are listed below, from the latest ``make model``, which
passed and took 9 min 43 s in all with the runs of the switched constants. Every switched
constant gave its counterexample, and the narrow run deadlocked as required. The states of a
run that stops on an error vary from run to run with the 4 threads.

===============  ===================================================  =========  ======  =====  ==============================
Run              Size                                                 States     Rules   Time   Result
                                                                                 fired
===============  ===================================================  =========  ======  =====  ==============================
message          2 pages in one vector (2 lines and 1 line), 2 flip   4,699,304  30.6 M  154 s  no error: safety, deadlock,
                 entries, 2 read slots, 1 cached row, 2 write-backs                             liveness
                 in the memory port, 2 return fill tries
pipeline         replay depth 3, 2 flip entries, 1 fill buffer,       772,981    8.1 M   95 s   no error: safety, deadlock,
                 1 way, 2 vectors, 1 failed-vector entry                                        liveness
pipeline_wide    replay depth 2, 2 flip entries, 1 fill buffer,       1,550,444  23.0 M  50 s   no error: safety, stuttering
                 2 ways, 3 vectors, no bias errors, no liveness                                 deadlock
                 check
pipeline_narrow  as pipeline with 3 vectors                           577,491    5.2 M   12 s   deadlock, as required (P10)
===============  ===================================================  =========  ======  =====  ==============================

The switched runs of M10 and M11 stop after 367,160 states in 2 s and 211,972 states in 1 s.
The longest switched run is P5 (2,746,177 states in 53 s). Before a flip's dropped write-back entered the
failed-vector table, the message run stopped on M11 after about 150,000 states in 1 s. Before
release 1.1 the runs were 1,050,350 states in 26 s (message) and 597,268 states in 55 s
(pipeline), and the wide run is unchanged because it has no bias errors.

3 Checks
========

The message model holds the block (read slots with lookup, flip allocation and join, host and
local reads, flip entries with owned and asked maps and the returned state, the cached bias row
with its pin and dirty flag, fills and write-backs, the count of failed fills of the return in
progress and the failed-vector table), the host (per line the core's cache state, the
directory's view of the device and the freshness of memory, one snoop at a time) and device
memory (the table, write-backs performed in any order or dropped, fills that may fail). The row
is pinned while a flip is in flight, while it is dirty and until its write-backs are
acknowledged or dropped, so a completed entry can still be held after its row is evicted, as in
the RTL. Software's rewrite of the table is one step, allowed while the block is idle, that
writes every page as the host directory holds it and clears the cached row and the failed-vector
table (the enable's cache clear). It checks the points below.

* A local read never finds the host core holding the line modified, and a flip completes only
  while the host directory shows the device owning every line of the page (rule 6).
* A local read finds memory holding the latest written value.
* A clean cached row with no write-back outstanding equals the table (rule 8).
* No two entries hold one page (rule 4).
* No deadlock, and from every state a state with every read complete and every entry free can
  be reached.
* No message arrives that the block does not expect: data or a GO for a slot that waits for
  none, an ownership GO for a free entry or a line not asked, a second ownership request in
  flight.
* A return to host bias waits on no more than ``RETURN_FILL_TRIES`` failed fills (2 in the
  model). After the last one it ends failed if the row is still not cached, and it is answered
  only after the lines of its page sent local have left for memory, as a clearing return.
* Once a return has ended failed or a write-back of the vector (a flip's or a return's) has
  been dropped, no line of the vector reads locally and no flip of it starts until the table is
  rewritten, so the first two points hold with a table that keeps its old vector.

The pipeline model holds L1 to L4, the memory request register and the local queue, the replay
queue, the cached set, the update port, the fill buffers, the flip entries and the failed-vector
table with its fallback flag. Ownership is reduced to events: in each edge one fill return or
failure, flip completion or abort, write-back acknowledgement, failed end of a return or cache
clear may occur, and a new line may arrive. The failed end of a return stands for a return of a
device-bias vector that ended after its fill tries or whose write-back was dropped. It is
allowed when no line, replay entry or flip entry refers to the vector, clears the vector's bit
in a cached row, leaves the table as it was, takes the vector from the device and enters it in
the table. The failed-vector table has one entry in the model, so a failure of the second vector
sets the fallback. The cache clear is allowed with an idle pipeline while a vector is held. It
invalidates every way, writes the table as ownership allows and clears the failed-vector table.
It checks the points below.

* No line is queued on a flip that has already released (rule 3).
* No local read of a host-bias page.
* No line passes a starting flip, and one entry per vector (rules 1 and 4).
* A fill never overwrites a pinned way or a way in use by L2 to L4, a flip update never lands
  in a way holding another vector, and a refill never reads an old bias bit (rules 5 and 8).
* A probe line that hits device bias reaches its memory handshake by edge 7, excused only by a
  held L4 on a full set of fill buffers and by released flip waiters ahead of it.
* A line of a held vector, and every line under the fallback, takes the outcome host at the
  page compare, starts no fill and no flip, and still parks on a flip in flight. A refill may
  read an old bias bit only for a held vector.
* No deadlock (stuttering) and, at the default size, every line leaves the lookup.

4 Counterexamples
=================

Each constant set to false gives the counterexample listed below. M1, M11, P1 and P10 were
found with every decision in force and changed the design or its description. The others show
that the check behind a rule can fail.

.. list-table::
   :header-rows: 1
   :widths: 8 22 42 28

   * - ID
     - Constant
     - Counterexample
     - Led to
   * - M1
     - ``SNOOP_WAITS_LOCAL``
     - A flip completes and releases a line locally. A snoop to another line of the page clears
       the page's bit and is answered before the released line's memory read, which then reads
       a line that the host may hold modified.
     - The response waits until every line sent local has left for memory (specification,
       section 7.5).
   * - M2
     - ``SNOOP_RETURNS_PAGE``
     - A snoop after a completed flip leaves the page in device bias, and a later local read
       returns old data.
     - Return to host bias (rule 11).
   * - M3
     - ``FREE_AFTER_ALL_GO``
     - An aborted entry is freed with a GO outstanding, and the late GO reaches the next page.
     - Rule 7.
   * - M4
     - ``ONE_WRITE_BACK``
     - A flip's write-back and a return's write-back of one vector are outstanding together and
       performed out of order, so the table shows device bias for a page the host holds.
     - Rule 8.
   * - M5
     - ``OWNED_MAP``
     - A snoop takes a granted line back, and the flip still completes on its count of GOs.
     - Owned map and rule 6.
   * - M6
     - ``PRIVATE_TABLE``
     - A second writer stores its stale copy of the vector over the block's write-back.
     - Disjoint DPA ranges for the two copies (specification, section 4).
   * - M7
     - ``PIN_UNTIL_ACK`` (message)
     - The row is unpinned when the write-back is sent, evicted and refilled from the old
       table entry.
     - Pin until acknowledgement (rule 5).
   * - M8
     - ``GO_ERROR_ABORTS``, ``FILL_ERROR_NO_ROW``, ``SLOT_WAITS_ALL``
     - An error GO counts as a grant, a failed fill writes an all-ones row, and a host-read
       slot completes on its data before its GO.
     - Error outcomes (specification, sections 7.3 and 8.3).
   * - M9
     - ``RETURN_FILL_LIMIT``
     - The fills of an unreadable vector fail one after another, and the return of a snoop waits
       on a third failed fill (more than ``RETURN_FILL_TRIES``), so its response and every
       response behind it wait without bound.
     - Return fill limit (release 1.1, specification, sections 7.5 and 7.6).
   * - M10
     - ``FAILED_TABLE`` (message)
     - A flip completes and is written back. A snoop returns the page and the return's
       write-back is dropped, so the table still shows the page in device bias. The row is evicted and refilled with the old
       bit, and a read of the page goes local while the host holds the line modified. A return
       that ends failed after two failed fills gives the same outcome when drops are left out.
     - Failed-vector table (release 1.1, specification, section 7.7).
   * - M11
     - ``FLIP_DROP_FAILED``
     - A flip completes and its write-back is dropped, so the table keeps the page in host bias.
       The row is evicted and refilled from the table while the completed entry is still held.
       A snoop to the page finds host bias in the row and is answered RspIHitI without setting
       the entry's returned state, and a later line of the page matches the completed entry and
       reads locally while the host holds the line modified.
     - A flip's dropped write-back also enters its vector in the failed-vector table (release
       1.1, specification, sections 7.3 and 7.7). Setting the returned state when a return finds
       host bias was tried in the model and is not enough: the entry is freed, a new flip of the
       page starts from the refilled row, and a snoop answered as a flip in flight passes a line
       still queued locally by the old flip.
   * - P1
     - none (probe rule)
     - A released flip waiter takes the memory port one cycle ahead of a hit that also meets an
       update hold, so the hit's handshake is at edge 8.
     - Released flip waiters are listed among the requesters that can win ahead of a hit
       (specification, section 6.6). The 7-cycle limit holds for an unloaded hit.
   * - P2
     - ``RELEASE_TO_L4``
     - A line in L4 is queued on its flip after the flip has released.
     - Rule 3.
   * - P3
     - ``RELEASE_OUTCOME``
     - An abort signalled as a plain release sends a waiting line to local memory.
     - Rule 3, release with outcome.
   * - P4
     - ``L3_SEES_NEW_FLIP``
     - A line in L3 misses the flip allocated at L4 in the same cycle.
     - Rule 1.
   * - P5
     - ``RESERVE_AT_L1``
     - Misses fill the replay queue, a miss to another vector holds L4, and the parked lines
       cannot re-enter L1 when their fill returns.
     - Rule 9.
   * - P6
     - ``VICTIM_AT_WRITE``
     - A victim chosen when the fill issues is in use by a line in L2 to L4 when the row is
       written.
     - Rule 5.
   * - P7
     - ``PIN_UNTIL_ACK`` (pipeline)
     - A flip's way is unpinned at the write-back, evicted and refilled before the write lands.
     - Rule 5.
   * - P8
     - ``UPDATE_SPACING``
     - Two row writes two edges apart hold a hit twice, with its handshake at edge 9.
     - Rule 10.
   * - P9
     - ``MISS_PARKS``
     - A blocking miss holds L4 while the line behind it hits the only way, and the fill finds
       no victim.
     - Misses park (specification, section 6.3).
   * - P10
     - none (narrow run)
     - With one way, a fill waits for a victim that a line in L2 or L3 uses, while L4 holds on
       a miss to a third vector with the only fill buffer busy.
     - The way exclusion is free of deadlock only with more ways than the lines whose hits it
       excludes. Four ways are taken as safe by argument (at most two such lines, and pinned
       ways free because flips complete without the lookup pipeline), not by the model. Two
       runs at four ways and five vectors (replay depth 2, no progress check, 2 and 1 flip
       entries) were stopped at the 300 s limit after 12.4 M and 12.0 M states with no error
       found, so they are not a proof.
   * - P11
     - ``FAILED_TABLE`` (pipeline)
     - A return of a device-bias vector ends failed with the table unchanged, and a miss to the
       vector refills the row with the old device-bias bit.
     - Failed-vector table (release 1.1).
   * - P12
     - ``FULL_FALLBACK``
     - With the one entry of the failed-vector table taken, the return of the second vector ends
       failed, the vector is not held, and its refill reads the old bit.
     - Fallback on a full table (release 1.1).

5 Differences from the RTL and what is left out
===============================================

The pipeline model differs from the RTL in the points below, so its results hold for the RTL
only as far as these differences allow.

* Released flip waiters go from the replay queue straight to the local queue in the model. In
  the RTL they re-enter L1 with their outcome and are dispatched at L4.
* A row write is bypassed to the lines in L2 to L4 of its set in the model. In the RTL a fill
  write makes the lines in L2 and L3 that missed or would start a flip look up again, and a
  return to host bias clears the bit of its page in L2 and L3.
* A flip entry is freed in the model when its write-back is acknowledged or its flip aborts
  and no line refers to it. The RTL also waits for every ownership GO and for the snoops queued
  on the entry.
* A return's failed end is one event in the model, allowed only when no line refers to the
  vector, so the marking and drain of the RTL are not exercised by the pipeline model (the
  message model checks the drain). The event covers both the ending after the fill tries and
  the dropped write-back.
* A line at L4 whose vector is entered in the failed-vector table in the same edge goes to the
  host in the model. The RTL refuses every flip allocation in the cycle after a table write and
  parks the line to look up again.

The models leave out the points below to stay within the time limit.

* Message model: 64 lines per page (2 and 1), 16 flip entries (2), four ways and the other
  vectors of a set (one cached row, evicted at any time when unpinned), SnpData and SnpCur
  (SnpInv only), host core reads and the S state, host writes to the second page, D2H credits
  and request order, the memory port queue (a local read samples memory when it issues, so
  the race of M1 with lines waiting in the local queue is not explored), pipeline timing (a
  lookup is atomic), GO errors and poison on host reads, the write-back tries before a drop (a
  failed try that is sent again is the same as a later write, so only the drop is modelled),
  the cycle or two between a flip's dropped write-back and its entry in the failed-vector table
  (one step in the model, because an eviction, a refill and a snoop take longer),
  ``RETURN_FILL_TRIES`` (2, not 4), the four entries and the fallback of the failed-vector
  table (one vector, so one bit), the snoop response opcodes, one return at a time (the count
  of failed fills is shared by the snoops that wait on the row), and the counters.
* Pipeline model: four ways (1 and 2, and at four ways no complete run within the limit),
  four fill buffers (1), the return to host bias other than its failed end, and its hold on new
  fills at L4, replay depths of 8 to 32 (3 and 2), 16 flip entries (2), pages within a vector
  (one bias bit per vector), ownership messages and snoops (events only), memory port
  contention and the 8-cycle ageing, ``mem_req_ready`` low, ``LOCAL_LIMIT``, the host queue and
  credits, the return buffer and slot order, errors other than the failed fill and the failed
  end of a return (a flip's dropped write-back is in the message model only), four entries of
  the failed-vector table (1), and the tag clear. Liveness is checked only at the default size,
  and bias errors only at the default size and in the narrow run.

6 Reference model
=================

The testbench checks the design against the reference model ``rrq_ref`` (package
``rrq_ref_pkg``), which predicts every line's route and data, snoop responses, table writes and
the status counters. For release 1.1 it predicts the counters below, of which the last two are
new.

=========  =======  ======================  ==============================================
Index      Address  Counter                 Counted by the model
=========  =======  ======================  ==============================================
5          0x25     ``FILL_ERROR``          every fill response with an error
9          0x29     ``WB_ERROR``            every write-back response with an error (each
                                            try, where release 1.0 counted drops)
10         0x2A     ``RETURN_FILL_FAIL``    returns that ended after ``RETURN_FILL_TRIES``
                                            (4) failed fills
11         0x2B     ``RETURN_WB_DROP``      return write-backs dropped after four errors
=========  =======  ======================  ==============================================

The model keeps its own failed-vector table of four vectors and a fallback flag, cleared by the
core reset and, for the entries made before the rise, by the copy at the enable rise (section
7). A write-back dropped at its fourth error, of a
flip or of a return, enters its vector, and only a return's drop counts ``RETURN_WB_DROP``. A
failed return is taken from the snoop response: the snoop needed a return, at least four fills
of its vector failed after it was sent, none succeeded before the fourth failure, no return
write-back of the vector followed the fourth failure, and the snoop was answered RspIHitSE. The
model then counts ``RETURN_FILL_FAIL``, enters the vector and marks its table word as stale.
From the fourth failed fill on, host reads of the vector's lines are accepted whatever the
page's state. A local read of a held vector, or a new flip of one of its pages, fails once 40
cycles (the model's allowance for events that race with a dispatch) have passed since the vector
was entered. A later snoop to a page that the host holds but whose stale table word still shows
device bias may be answered RspIHitSE, because its return refills the vector and clears the bit.
In the same way a snoop to a device-bias page of a held vector whose table word shows host bias
(a flip's dropped write-back) may be answered RspIHitI, because its return can find the row
refilled with the old bit.

With this model the 12 bench runs of the sign-off pass. None of them reads a page of a vector
after a flip's dropped write-back (the wb_error case drops one and then only snoops the page and
reads it from the host), so they pass on an RTL without that table entry as well. The check was
seen to fail once in a run outside the bench, in which the wb_error case also read a line of the
flipped page after the drop. On an RTL without the entry the model reported the local read of
a held vector, and on the RTL with it the case passed. Whether a return in the bench finds a
refilled row with the old bit, and so answers RspIHitI, was not checked.

Release 1.2 adds three read-only bits to ``STATUS`` (Proxima-RRQ interface, section 7), which
the model checks at every ``STATUS`` read, in the existing cases as well as in the new ones.
They are listed below.

=====  ================  ===============================================================
Bit    Name              Taken by the model from
=====  ================  ===============================================================
4      ``CORE_ENABLED``  its enable phase (below)
3      ``FAILED_HELD``   its failed-vector table, 1 while a vector is held
2      ``FALLBACK``      its fallback flag
=====  ================  ===============================================================

The bits reach the register port with the counter snapshot, so a read shows the core at one
capture cycle that the testbench cannot see. The model therefore keeps a history of the
combinations of the three bits that the core may show from each cycle on, and it accepts a read
when some cycle of the read's window allows the value read. The window starts 200 ns before the
model checks the read. A read was measured to show a snapshot 37 to 88 ns old at its access, and
the testbench checks it about 40 ns later. The window never starts before the release of the
latest register-port reset, nor more than 60 ns (the latest that a register event reaches the
model after the core has seen it) before the cycle that the previous read was matched to,
because snapshots land in the order in which they were taken. Within 200 ns of a register-port
reset a read of 0 is also accepted. After 200 ns without an event the window holds one
combination, so the bits are then checked exactly.

The enable phase follows the register accesses and the AR port. Its three values are listed
below.

=======  ==========================================  ============================================
Phase    Entered at                                  Combinations allowed
=======  ==========================================  ============================================
off      a write that clears ``CTRL.enable``, a      ``CORE_ENABLED`` 0 with the model's flags, or
         register-port reset, a core reset           with flags from before a clear that the core
                                                     may not have made
rising   an enable write that the model copies, the  ``CORE_ENABLED`` 0 with the flags from before
         end of a core reset with the enable set     the copy, or 1 with flags entered since
on       the first ``axi_arready`` after the rise,   ``CORE_ENABLED`` 1 with the model's flags
         which the tag clear holds low
=======  ==========================================  ============================================

No phase allows ``CORE_ENABLED`` = 1 with flags from before the clear, which is the rule of design
review S4. The model clears its table at the copy, while the core clears it only when it acts on
the rise, so until the AR port opens the old flags stay allowed with the core disabled. A
failed return enters its vector in the core at its last row write, which can come well before
its response, and the model enters it at the response, so from the fourth failed fill of a
return both the old flags and the entered ones are allowed. ``STATUS[1:0]`` are checked as
before, and bits 31 to 5 must read 0.

The testbench now gives the model its cycle count in every ``clk`` cycle, the window and the
allowance of 60 ns in cycles of the applied clock period, the release of ``cfg_rst_n``, and the
first ``axi_arready`` in the rising phase. It reads ``STATUS`` after every exact counter read and
after the counters of each case of the failed-vector table. The four cases below were added, each
to one of the existing runs, so the bench keeps 12 runs.

==================  ===  ==========================================================================
Case                Run  Checks
==================  ===  ==========================================================================
status_fallback:39  8    Five return write-backs dropped. ``STATUS[4:2]`` reads 100 after the
                         enable, 110 after each of the first four drops and 111 after the fifth.
                         Lines of a device-bias page and hinted lines of a host-bias page then go
                         to the host without a flip. After a disable it reads 011, and after the
                         enable 100, with the page read locally again.
status_held:40      5    A return that ends after four failed fills, with ``STATUS`` read back to
                         back meanwhile. It then reads 110, lines of the vector go to the host and
                         a device-bias page of another vector reads locally.
status_reenable:41  9    A disable and an enable while a return's write-back acknowledgement is
                         held, so the clear waits. The enable is written once a read shows
                         ``CORE_ENABLED`` 0 with the flags kept, and ``STATUS`` is then read back to
                         back. Every read before the first ``CORE_ENABLED`` 1 must show the old
                         flags with ``CORE_ENABLED`` 0, and that read and the two after it must show
                         100. This is done once with the fallback set and 64 times with one held
                         vector, with the acknowledgement let go 0 to 63 ``clk`` cycles after a
                         snapshot lands.
status_resets:42    7    Each reset at its minimum length (8 cycles of its own clock) with a held
                         vector and the core enabled. After 14 core resets the read in the first
                         ``cfg_clk`` cycle after the reset shows the old snapshot 110, and later
                         reads go to 000 or 100 and never back. After 7 register-port resets the
                         read raised during the reset shows 000, then 010 within three reads (the
                         table is kept), and 100 after the enable. After both resets together, in
                         three orders, it shows 000 until the enable and then 100.
==================  ===  ==========================================================================

The sweep of status_reenable times the acknowledgement from the snapshots. The snapshot
handshake depends only on the two clocks and the register-port reset, so the testbench runs a
copy of it, built from the Proxima-RRQ specification, section 9.2, and counts the delay in ``clk``
edges from each landing. Counted this way the clear cycle meets a snapshot in exactly one
of the 64 enables (the delay of 20 cycles). Counted in falling edges, the delay moved by one cycle with
the phase of the two clocks, and the first sweep of 64 met none. ``make check-internal`` adds a
check that a snapshot taken in the clear cycle shows ``CORE_ENABLED`` 0, and it fails the case when
no such snapshot was taken.

Each new case was seen to fail on a scratch copy of the RTL, run alone with the runs going on
after the first mismatch. The results are listed below.

==================  ================================================  =======================================
Case                Change in the scratch copy                        First message of the case
==================  ================================================  =======================================
status_fallback     ``FALLBACK`` and ``FAILED_HELD`` swapped in the   after drop 0, ``STATUS[4:2]`` 101,
                    snapshot                                          expected 110
status_held         ``FAILED_HELD`` taken as the AND of the four      after the failed return, 100, expected
                    valid bits                                        110
status_reenable     the enabled bit without the ``cfg_load`` mask     sweep 20, read 3 after the enable shows
                                                                      ``CORE_ENABLED`` with ``STATUS[3:2]`` 10
status_resets       the shadow not cleared by the register-port       register-port reset 0, first read 110,
                    reset                                             expected 000
==================  ================================================  =======================================

In each run the model reported the same read first. Over all 12 runs, the swapped flags and the
AND fail 7 runs and the kept shadow 9, most of them first in the older cases at the ``STATUS``
read after the counters, and the three bits in reverse order fail all 12. The change without the
mask was run in run 9 only, which it fails at sweep 20.

The register driver of the testbench takes 6 to 7 ``cfg_clk`` cycles per access, and with it no
read after an enable written straight after a disable showed a snapshot from before the
disable. A requester at the fastest handshake (4 cycles per access) can read one. In a run
outside the bench that wrote the disable and the enable back to back, the first read after the
enable showed 110 in 8 of 40 tries while the clear still waited. The model accepts such a read,
because the snapshot lies in its window. The software rule of design review S4 holds only when
the enable follows a read that shows ``CORE_ENABLED`` 0, which is how status_reenable writes it.

The protocol models were not changed for release 1.2 and ``make model`` was not run again.
They hold the failed-vector table and its fallback flag, which the new bits only observe. Neither
model has the register port or the snapshot crossing, and the bits change no decision of the
block.

The protocol models were not changed for the mends of release 2.0 either (Proxima-RRQ design
review, findings F1 to F9), and ``make model`` was not run for them. The pipeline model still
lets flips pin all four ways of a set, still has the allocating line wait on its flip and still
excludes from a fill's victim choice the ways hit by every line in L3 and L4, so its results of
section 4 hold for the RTL of release 1.2 and not for main's. The testbench cases
named in the design review cover the mends.

7 Enable rise in the reference model and the RTL
================================================

The core clears, when it acts on an enable rise, only the failed vectors and the fallback flag
recorded before it saw the rise, 2 to 3 ``clk`` cycles after the enable write lands (Proxima-RRQ
specification, section 7.7). The reference model takes the copy when the testbench sees the
write complete at the register port, and it then clears the failures entered before the cycle
two ``clk`` cycles after the write landed, which the testbench takes from the rise of
``reg_ack``. Both therefore keep a failure recorded between the write and the act, which
``test=failed_after_rise`` checks through ``STATUS[4:2]`` and the route of the vector's lines. A
failure recorded in the cycle at that boundary may be kept by one and cleared by the other, and
no test places one there.

The model drops its record of page states at the copy. The core accepts no AR before it has acted
on the rise and run the tag clear, so no line is requested between the write and the act. Only
``test=status_reenable`` reads ``STATUS`` in that window, with the core kept busy by a return's
write-back whose acknowledgement the testbench holds. The model, in its rising phase, accepts
``CORE_ENABLED`` = 0 with the flags from before the act or with none, and ``CORE_ENABLED`` = 1
only with the flags that the act keeps, and the testbench requires every read before the first
``CORE_ENABLED`` = 1 to show the old flags.

After a core reset with ``CTRL.enable`` at 1 the core acts only on an enable rise that it sees
after the reset (specification, section 9.1). The model clears its static copies and holds the
enable off in that state, and the testbench fails any rise of ``axi_arready`` before software has
written the enable to 0 and back to 1. A rise within 320 cycles of a reset during which an enable
write completed is taken as the core acting on that write, because the write and the reset race
in the synchronizers. The model keeps its static copies after a core reset with the enable at 0,
while the core clears them. No test snoops in that state.

A hinted host-bias line whose flip is allocated by it reads from the host ahead of the flip's
ownership requests (specification, section 6.2), and so does a hinted line whose set has flips
in flight on three other ways (section 7.1). The model cannot tell either case at the RdShared,
because the flip's first ownership request comes later, so it judges such a read 160 cycles
after it is sent. The read passes if a flip of its page started after the line's AR and no
earlier read has claimed that start, or if three other vectors of its set had flips in flight
within 40 cycles of the read. Otherwise it fails as before, and a hinted line that met a flip
already in flight fails at once.
