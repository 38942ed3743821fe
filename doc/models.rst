===========================
Proxima-RRQ protocol models
===========================

1 Models
========

Two Murphi models check the flip and lookup rules of the Proxima-RRQ specification, section 7.4,
by exhaustive search. ``protocol/message.m`` models the messages between the block, the host
and device memory, and ``protocol/pipeline.m`` models the lookup pipeline one clock edge per
rule. ``make model`` generates each model with rumur, compiles it and runs it on 4 threads with
a limit of 300 s per run.

Every design decision that a model covers is a boolean constant that is true when the decision
is in force. ``make model`` first runs both models with every decision in force, and the
pipeline model a second time with two ways and three vectors (the wide run). It then sets each
constant to false in turn and requires a counterexample within the limit, so every check is
seen to fail once, and it requires the pipeline model with three vectors and one way (the
narrow run) to deadlock. A run that ends on the time limit fails.

2 Runs
======

The runs with every decision in force are listed below, from the latest ``make model``, which
took 3 min 56 s in all with the runs of the switched constants.

===============  ===================================================  =========  ======  =====  ==============================
Run              Size                                                 States     Rules   Time   Result
                                                                                 fired
===============  ===================================================  =========  ======  =====  ==============================
message          2 pages in one vector (2 lines and 1 line), 2 flip   1,050,350  6.6 M   24 s   no error: safety, deadlock,
                 entries, 2 read slots, 1 cached row, 2 write-backs                             liveness
                 in the memory port
pipeline         replay depth 3, 2 flip entries, 1 fill buffer,       597,268    6.4 M   55 s   no error: safety, deadlock,
                 1 way, 2 vectors                                                               liveness
pipeline_wide    replay depth 2, 2 flip entries, 1 fill buffer,       1,550,444  23.0 M  35 s   no error: safety, stuttering
                 2 ways, 3 vectors, no liveness check                                           deadlock
pipeline_narrow  as pipeline with 3 vectors                           347,783    2.8 M   4 s    deadlock, as required (P10)
===============  ===================================================  =========  ======  =====  ==============================

3 Checks
========

The message model holds the block (read slots with lookup, flip allocation and join, host and
local reads, flip entries with owned and asked maps, the cached bias row with its pin and dirty
flag, fills and write-backs), the host (per line the core's cache state, the directory's view
of the device and the freshness of memory, one snoop at a time) and device memory (the table,
write-backs performed in any order, fills that may fail). It checks the points below.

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

The pipeline model holds L1 to L4, the memory request register and the local queue, the replay
queue, the cached set, the update port, the fill buffers and the flip entries. Ownership is
reduced to events: in each edge one fill return or failure, flip completion or abort, or
write-back acknowledgement may occur, and a new line may arrive. It checks the points below.

* No line is queued on a flip that has already released (rule 3).
* No local read of a host-bias page.
* No line passes a starting flip, and one entry per vector (rules 1 and 4).
* A fill never overwrites a pinned way or a way in use by L2 to L4, a flip update never lands
  in a way holding another vector, and a refill never reads an old bias bit (rules 5 and 8).
* A probe line that hits device bias reaches its memory handshake by edge 7, excused only by a
  held L4 on a full set of fill buffers and by released flip waiters ahead of it.
* No deadlock (stuttering) and, at the default size, every line leaves the lookup.

4 Counterexamples
=================

Each constant set to false gives the counterexample listed below. M1, P1 and P10 were found
with every decision in force and changed the design or its description. The others show that
the check behind a rule can fail.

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

The models leave out the points below to stay within the time limit.

* Message model: 64 lines per page (2 and 1), 16 flip entries (2), four ways and the other
  vectors of a set (one cached row, evicted at any time when unpinned), SnpData and SnpCur
  (SnpInv only), host core reads and the S state, host writes to the second page, D2H credits
  and request order, the memory port queue (a local read samples memory when it issues, so
  the race of M1 with lines waiting in the local queue is not explored), pipeline timing (a
  lookup is atomic), GO errors and poison on host reads, and write-back errors.
* Pipeline model: four ways (1 and 2, and at four ways no complete run within the limit),
  four fill buffers (1), the return to host bias and its hold on new fills at L4, replay depths of 8 to 32 (3 and
  2), 16 flip entries (2), pages within a vector (one bias bit per vector), ownership messages
  and snoops (events only), memory port contention and the 8-cycle ageing, ``mem_req_ready``
  low, ``LOCAL_LIMIT``, the host queue and credits, the return buffer and slot order, errors
  other than the failed fill, and the tag clear. Liveness is checked only at the default size.
