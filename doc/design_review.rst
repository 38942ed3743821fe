=========================
Proxima-RRQ design review
=========================

The architecture of Proxima-RRQ was reviewed before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R14 come from that review, and R15 to
R20 were found later by reading the same architecture. M1, P1 and P10 were found by the
protocol models. Every finding below was shown with a failing case, and its fix stands in the
Proxima-RRQ specification (cited by section) or the Proxima-RRQ interface.

Testbench runs are named by their ``+test`` argument. The message and pipeline models
(``protocol/message.m``, ``protocol/pipeline.m``) run under ``make model``, and each model
check is named by the constant that switches its rule off (Proxima-RRQ protocol models,
section 4). A run is named only where it contains the case. The results below come from two
runs. All twelve testbench runs pass on the RTL at ``REPLAY_DEPTH`` 8 (Verilator, commit
ee91356), and every model run of ``make model`` (3 min 56 s) gives its expected result.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A flip releases while a line of its page is in L4 or held there by a full replay queue.
       The line enters the queue after the release, waits for ever and blocks the in-order R
       channel.
     - serious
     - The page compare gives the outcome of a released entry, a parking line never waits at
       L4, a release in the cycle of parking is applied, and an entry is freed only after its
       release (section 7.4, rules 3 and 7).
     - pipeline model (``RELEASE_TO_L4``), ``test=flip``
     - fixed, pass
   * - R2
     - A snoop takes back an owned line in mid-flip. The flip still counts 64 GOs and sets
       device bias while the host holds the line modified.
     - serious
     - Owned map per entry, snoops compared with all 16 entries, the line requested again, and
       completion only while all 64 lines are owned (section 7.2, rule 6).
     - message model (``OWNED_MAP``), ``test=flip``, ``test=snoop``, ``test=errors``
     - fixed, pass
   * - R3
     - A blocking miss holds every later line, host lines and hits included. Random reads over
       a large table run at about 0.01 line per cycle, and hits behind a miss exceed 7 cycles.
     - serious
     - Misses park in the replay queue, up to four fills run, later misses join a fill, and
       parked lines re-enter at L1 (section 6.3).
     - pipeline model (``MISS_PARKS``), ``test=miss``
     - fixed, pass
   * - R4
     - A slot is held for the round trip plus 8 cycles, so the rate is at most 128 / (R + 8).
       A 300 ns host read gives 0.46 line per cycle.
     - serious
     - No change to the buffer, whose 128 lines are set for the block. The limit of 115 cycles
       is specified (section 8.4).
     - ``test=workload``, ``test=roundtrip``
     - pass
   * - R5
     - Two copies of the block cache one vector. One sets page 3 and writes back, and the other
       writes back its stale copy without bit 3.
     - serious
     - Each copy owns a disjoint DPA range and is the only writer of its bias bits. Table
       changes go through disable and enable (section 4, interface section 7).
     - message model (``PRIVATE_TABLE``) shows the failure. A chip configuration rule, not
       testable in the block.
     - not applicable
   * - R6
     - The write-back is an 8-byte write and a refill reads the 64-byte line, so ordering by
       address protects one vector in eight. A refill can reload the old bit.
     - minor
     - The flip's way stays pinned until the write-back is acknowledged (rule 5).
     - message and pipeline models (``PIN_UNTIL_ACK``), ``test=miss``
     - fixed, pass
   * - R7
     - The host forwards a host-bias read of device memory to the memory, and the data arrives
       on the memory response. The slot waits for ever.
     - minor
     - A host slot accepts its data from either port with the same tag (interface section 5.3).
     - ``test=miss``, ``test=errors``, ``test=random``
     - fixed, pass
   * - R8
     - Tag valid bits survive a core reset or a new table base, so a page hits a stale vector.
       Four-state simulation reads unknown tags after reset.
     - serious
     - All 256 tag rows are cleared after every core reset and every enable rise, with
       ``axi_arready`` low (section 2.2).
     - ``test=regs``, ``test=reset_core``, ``test=reset_both``. Four-state runs are not part
       of this result.
     - fixed, pass
   * - R9
     - A core reset alone lets an old host return land in a reallocated slot as OKAY, and
       credits reload while the link still holds old requests.
     - serious
     - ``rst_n`` resets the whole CXL port with the link and the memory port, and returns in
       reset are dropped (section 2.2).
     - ``test=reset_core``, ``test=reset_both``
     - fixed, pass
   * - R10
     - The busy report takes 25 to 65 ns to cross, so a window write 20 to 40 ns after the
       enable is accepted. A later core reset copies it in mid-traffic.
     - serious
     - Static writes are refused while enabled and until the core reports disabled and idle for
       the latest disable, with a sequence bit echoed (sections 9.1 and 9.2).
     - ``test=regs``, ``test=reset_core``, ``test=reset_cfg``
     - fixed, pass
   * - R11
     - An error GO counts towards the 64, a failed fill writes an all-ones row, and a slot
       completes on its data before its error GO.
     - serious
     - GO states are decoded, an error aborts the flip, a failed fill writes no row, a slot
       waits for all its messages, and each error is counted (sections 7.3, 8.1 and 8.3).
     - message model (``GO_ERROR_ABORTS``, ``FILL_ERROR_NO_ROW``, ``SLOT_WAITS_ALL``),
       ``test=errors``, ``test=random``
     - fixed, pass
   * - R12
     - A bias update holds the lookup macros while a hit is in L1, and its memory handshake
       moves from edge 6 to edge 8.
     - serious
     - L4 loads the memory request registers directly (edge 5), and update operations start at
       least five cycles apart, so the worst case is edge 7 (sections 6.6 and 6.7).
     - pipeline model (``UPDATE_SPACING``), ``test=workload`` latency figure, ``test=flip``,
       ``test=miss``
     - fixed, pass
   * - R13
     - An LVT trunk with a clock gate and three levels reaches the east edge in 335 to 375 ps at
       SS against 350 ps, and the kit update adds about 10 ps.
     - serious
     - SLVT trunk on M6 and M7 with a non-default rule, ungated east-edge registers and data
       macro clocks, frozen targets of 320 ps and 70 ps (section 11.1).
     - clock report after clock tree synthesis, routing and the ECO
     - see the run table in runs/
   * - R14
     - The memory response skid alone is 1,042 flip-flops, so the interface row is about 1,860
       flip-flops against 600, and the cell area about 8,100 um2.
     - minor
     - Counts and outline recomputed, and replaced by the synthesis figures (sections 6.1, 10.1
       and 10.2).
     - cell and area report of the first synthesis
     - see the run table in runs/
   * - R15
     - A flip completes and its entry is freed. A host core then writes line 5, and its snoop
       matches no entry. The page stays in device bias, and the next read of line 5 returns
       stale local data.
     - serious
     - A snoop inside a window to a completed flip's page, or to a page with no entry, returns
       the page to host bias before it is answered, also while the write-back is outstanding
       (section 7.5, rule 11).
     - message model (``SNOOP_RETURNS_PAGE``), ``test=snoop``, ``test=random``
     - fixed, pass
   * - R16
     - Sixteen lines waiting on fill A fill the replay queue. A miss to vector B holds L4 for
       queue space, so fill A's lines can never re-enter L1.
     - serious
     - A new line leaves L1 only with a replay entry reserved, re-entering lines go first, and
       L4 never waits for replay space (section 6.5, rule 9).
     - pipeline model (``RESERVE_AT_L1``), ``test=flip``
     - fixed, pass
   * - R17
     - A miss chooses way 2 as its victim. Before the fill returns, a flip starts on a page in
       way 2, and the fill then overwrites it. The flip sets its bit in the wrong vector and
       writes it to the old vector's address.
     - serious
     - The victim is chosen when the row is written, excluding pinned ways and the way hit by a
       line in L4 that may still start a flip (F9). Lines in L2 and L3 that missed or would
       start a flip look up again. With no way allowed, the fill waits (rules 2 and 5).
     - pipeline model (``VICTIM_AT_WRITE``), ``test=miss``
     - fixed, pass
   * - R18
     - A flip aborts with a GO still outstanding, and its entry is reused for another page. The
       late GO sets a bit of the new page, which completes without owning that line.
     - serious
     - An entry is freed only when every ownership request that it sent has been answered
       (rule 7).
     - message model (``FREE_AFTER_ALL_GO``), ``test=errors``
     - fixed, pass
   * - R19
     - Two flips in one vector complete close together. Their write-backs are both outstanding
       and the memory performs them out of order, or the second is built before the first
       updates the row, and one bit is lost once the way is evicted.
     - serious
     - One write-back per vector at a time. A completion writes its row only when no
       write-back of its vector is outstanding, so each write-back is built from the updated
       row after the previous acknowledgement (rule 8).
     - message model (``ONE_WRITE_BACK``), ``test=flip``, ``test=snoop``
     - fixed, pass
   * - R20
     - A line held at L4 by a full replay queue matches a flip that then aborts. As a release
       the abort sends the line to local memory, and otherwise the line waits for ever.
     - serious
     - Completion and abort are both releases with their outcome. Complete goes local, abort
       goes to the host (rule 3).
     - pipeline model (``RELEASE_OUTCOME``), ``test=errors``
     - fixed, pass
   * - M1
     - A flip completes and a waiting line is released to local memory. A snoop to another line
       of the page returns the page and is answered before that line's memory read, which then
       reads a line the host may hold modified.
     - serious
     - The response leaves only after the lines in the lookup and the released lines have left
       L4 and the local reads queued by then have been taken by the memory port (section 7.5).
     - message model (``SNOOP_WAITS_LOCAL``), ``test=release_snoop`` (15 of 16 offsets, the
       response 3 cycles after the released line's read left the memory port)
     - fixed, pass
   * - P1
     - A released flip waiter takes the memory port one cycle ahead of a hit that also meets an
       update hold, so the hit's handshake is at edge 8.
     - minor
     - Released flip waiters are listed among the requesters that can win ahead of a hit. The
       7-cycle limit is defined for an unloaded hit (sections 6.6 and 6.7).
     - pipeline model (latency probe), ``test=released_hit`` (the waiter's read went ahead of
       the hit in 10 cases, worst latency 7 cycles), ``test=released_hold`` (C18)
     - specification changed, edge 8 reached at release 1.1
   * - P10
     - With one way, a fill waits for a victim that a line in L2 or L3 uses, while L4 holds on
       a miss with every fill buffer busy. The pipeline deadlocks.
     - minor
     - At most one way is excluded for a line, that of a line in L4 that may still start a flip
       (F9). The argument that pinned ways free because flips complete without the lookup
       pipeline failed, because a flip needs GOs that the host can hold (F2). Flips that wait on
       GOs now pin at most three ways of a set.
     - ``pipeline_narrow`` (deadlock at one way) and ``pipeline_wide`` (two ways). At four ways
       and five vectors the model was cut at its 300 s limit after 12.4 M states with no error
       (Proxima-RRQ protocol models, section 5). ``test=return_set_pinned`` (F2),
       ``test=fill_last_way`` (F9)
     - fixed by the mends of F2 and F9, not proved

Later findings
--------------

The findings below came after the first full sign-off, from its record, the specification's
known limits and the surviving mutants. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The outline was sized from each synthesized netlist, so any later change of the netlist
       moved the frozen outline.
     - minor
     - The floorplan takes the frozen core of 238.14 x 119.34 um as fixed dimensions and
       reports the starting utilization of the current netlist (section 10.1).
     - layout check and ``layout_outline`` case; the netlist of the snoop fixes starts at 53.33%
     - fixed, pass
   * - C2
     - The SRAMs' typical views took a 10% derate, while kit cells on the same arcs are up to
       1.49 times slower at SS and setup checks up to 1.73 times larger, so every macro slack at
       SS was optimistic.
     - serious
     - Macro derates from the kit's measured ratios: 1.50 and 0.70 on delays, 1.75 on setup and
       1.50 on hold checks, in both modes (Proxima-RRQ constraints, section 3.2).
     - sign-off timing of the whole run on the final design
     - fixed, no pipeline register needed
   * - C3
     - A continuous stream of new fills holds off the fill of a return to host bias, and with it
       every later snoop response: no answer within 6,875 cycles.
     - serious
     - The waiting return holds new fills at L4 until it has its fill buffer, and a miss on the
       same vector joins its fill (sections 7.5 and 7.6).
     - ``test=snoop_fill_stream``: answered in 70 cycles against the bound of section 7.6
     - fixed, pass
   * - C4
     - A write-back that always fails is retried without limit, its way stays pinned and every
       later return and snoop response waits: no answer within 19,300 cycles.
     - serious
     - At most four tries, then the write-back is dropped, counted in ``WB_ERROR`` and the way
       unpinned. The table keeps the old bit of that page until software writes the vector
       (sections 7.3 and 13).
     - ``test=wb_error``: answered in at most 139 cycles
     - fixed, table left stale (listed), held as failed at release 1.1 (C15)
   * - C5
     - A RdShared queued before a flip of its page starts reaches the host after the flip's
       RdOwnNoData of the same line (7 of 7 pages). The host snoops the line back and grants it
       again, so no stale read was seen, but the host gets a request that it does not expect.
     - moderate
     - Host reads queued when a flip is allocated go ahead of every ownership request
       (rule 12, section 7.4).
     - ``test=rdshared_race``
     - fixed, pass
   * - C6
     - The snoop queue of eight has no credit of its own, and the interface did not state what
       the link layer must advertise.
     - moderate
     - Eight H2D request credits, one returned with each snoop response (Proxima-RRQ interface,
       section 4.3); the overflow assertion stays.
     - document only
     - stated
   * - C7
     - Lines that an aborted flip owns stay recorded by the host as held by the device.
     - minor
     - The host recovers each line by a snoop, which is answered RspIHitI; the block holds
       nothing (section 7.3).
     - ``test=abort_snoop``: RspIHitI after 9 cycles on 4 pages, later reads from the host
     - stated, pass
   * - C8
     - The core's echo of the sequence bit followed the register port while the idle report was
       high, against section 9.2.
     - minor
     - The RTL changed: the echo moves only while the report is low, and a new sequence value
       takes the report low first.
     - ``test=sequence_echo`` at the ports; the echo check on internal signals fails on the old
       RTL in builds with ``RRQ_INTERNAL_CHECKS``
     - fixed, pass
   * - C9
     - Four mutants survived: ``l4_mark_q`` stuck at 1, ``replay_busy`` ignoring one entry,
       the flip state freed in its final state, ``sequence_q`` toggled on the wrong write.
     - minor
     - No design change. Checks on internal signals catch the first, second and fourth; they
       compile only with ``RRQ_INTERNAL_CHECKS``, which the sign-off bench does not define, since
       its bench may not reach inside the design. No test was found that shows any of the four
       at the ports, and the third cannot change anything, since no request is outstanding in
       that state.
     - ``make check-internal`` (every bench run with ``RRQ_INTERNAL_CHECKS``, in the own checks
       and CI) on each mutant applied to a copy of the RTL
     - three caught by internal checks only, one equivalent at release 1.1 (C16)
   * - C10
     - Synthesis warned of ``shadow_q`` indexed past its end in the register unit, and of the
       flag written by the assertions that arm the simulation checks.
     - minor
     - The index warning does not appear with the committed RTL, whose loops read ``shadow_q``
       with constants in range; it came from an earlier draft of the unit. The flag warning
       stays: the flag exists for simulation and builds no logic (section 13).
     - synthesis log of the final design
     - index warning gone, flag warning listed
   * - C11
     - The macro clock buffers copied the nearest register leaf buffer, a BUFx4 at three data
       macros of the top row; their read clock pins saw 106 ps slew and arrived 45 ps after the
       latest register, so the skew over all sinks was 73 ps against the frozen target of 70 ps
       (section 11). Sign-off's clocks check passed on the same design, with 26.6 ps skew in
       its report.
     - moderate
     - Each macro's clock pins hang on a BUFx12f of their own (``CTS_MACRO_BUFFER``), fed from
       the nearest register leaf's input net.
     - own clock report on the final design and the ECO, sign-off clocks
     - fixed, pass
   * - C12
     - The layout picture showed the routing only, so the floorplan could not be read from it,
       and the excerpts held no path of a macro pin.
     - minor
     - A floorplan picture of the final layout (macros named, cells coloured by unit, straps
       faint), and excerpts of the worst setup and hold path of each mode and of the worst paths
       through a macro pin.
     - ``make floorplan-picture``, ``make macro-paths``
     - done
   * - C13
     - The frozen design had not shown SIGNOFF PASS in one whole run.
     - serious
     - One release run from a clean checkout of commit b07fe8a: both levels to GDS, both whole
       sign-off runs with ``--record``, the own checks and the hand-off views.
     - runs 7 and 8 (Proxima-RRQ runs, section 1)
     - SIGNOFF PASS for rrq and rrq_eco

Release 1.1
-----------

The findings below led to release 1.1, a change after the freeze (Proxima-RRQ specification,
section 1). The release 1.1 RTL was run on the release 1.0 testbench. Nine of its twelve runs
pass. The other three (``test=flip``, ``test=regs`` and ``test=random``) stop at the counter
changes of C17, which the release 1.0 reference model does not have. With only those two
changes reverted in a copy of the RTL, all twelve runs pass with the checks on internal state.
The release 1.1 testbench adds ten directed cases to the twelve runs. A later snoop of a page
whose return ended failed runs a return of its own and may answer RspIHitSE (Proxima-RRQ
specification, section 7.7), and ``test=fill_fail_snoops`` expects that. On the release 1.1 RTL
all twelve runs pass (sign-off design 14 of 14 and bench 16 of 16 items), and every case named
below is among them.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C14
     - The table line of a vector cannot be read. A snoop to a device-bias page of that vector,
       which is not cached, starts a return to host bias whose fill fails and is retried
       without limit. Its response and every response behind it wait for ever.
     - serious
     - A return ends after ``RETURN_FILL_TRIES`` = 4 failed fills. It drains and fences as a
       return that clears the bit, answers RspIHitSE, writes nothing back, counts in
       ``RETURN_FILL_FAIL`` and holds its vector. The response bound no longer assumes that
       fills succeed (sections 7.5, 7.6 and 7.7).
     - ``test=fill_fail_return``, ``test=fill_retry_return``, ``test=fill_fail_drain``,
       ``test=fill_fail_snoops``, ``test=fill_fail_refill``. Each fails on the release 1.0 RTL.
     - fixed, pass
   * - C15
     - A return clears a page and its write-back fails four times and is dropped. The table
       keeps the page's device-bias bit. Once the row is evicted and refilled, reads of the
       page go local while the host may hold its lines modified, so they return stale data.
     - serious
     - The vector enters a table of four failed vectors, and ``RETURN_WB_DROP`` counts. While
       it is held, lines of its pages never read locally and no flip starts. A full table sets
       a fallback that holds every window line. The enable rise and the core reset clear the
       table (sections 4, 7.5, 7.7 and 13).
     - ``test=wb_drop_refill``, ``test=wb_drop_flip``, ``test=failed_table_full``. Each fails
       on the release 1.0 RTL.
     - fixed, pass
   * - C16
     - The mutant that frees a flip entry in its final state with requests outstanding survived
       (C9). It rests on an argument that nothing checked.
     - minor
     - An assertion in ``rtl/rrq_flip_tracker.sv``, checked in every bench run, that no
       completed entry (commit to retire) has an ownership request outstanding. The mutant is
       listed as equivalent under that invariant.
     - all twelve bench runs (the assertion holds). It fails on a copy of the RTL in which a GO
       does not lower the count (``test=flip``).
     - checked, mutant equivalent
   * - C17
     - ``WB_ERROR`` counted dropped write-backs only. Nothing told software whether a drop left
       the table unsafe (a return) or only on the host side (a flip), or that a return could
       not read its vector.
     - minor
     - ``RETURN_FILL_FAIL`` (0x2A) and ``RETURN_WB_DROP`` (0x2B) are added, and ``WB_ERROR``
       and ``FILL_ERROR`` count every failed try (specification, section 9.3, and Proxima-RRQ
       interface, section 7).
     - directed cases of release 1.1, which read all four counters. The release 1.0 bench fails
       on it as expected (runs 2, 9 and 12).
     - changed, pass
   * - C18
     - Model finding P1 was never reached by the testbench. ``test=released_hit`` uses one flip,
       whose own row write comes about five cycles before its release, so the hit could not
       meet edge 8.
     - minor
     - A directed case in which two flips complete on GOs in the same cycle. The first flip's
       waiter re-enters L1 as the second flip's row write starts its update hold, so the hit
       loses both hold cycles and the waiter's turn (sections 6.6 and 6.7).
     - ``test=released_hold`` in run 2 (``test=flip``): over 14 timings of the hit, edge 8 is
       reached twice, each time with the released read at edge 7. The case fails if edge 8 is
       not reached.
     - reached, pass
   * - M11
     - A flip's write-back is dropped after four errors, so the table keeps the page in host
       bias. The row is evicted and refilled, and a snoop of the page is answered RspIHitI from
       the refilled row without a drain. The host writes the line, and a later line of the
       page matches the completed entry and reads local memory.
     - serious
     - The vector of a flip's dropped write-back is also held as failed, one cycle after the
       drop, so every line of its pages is read from the host (sections 7.3 and 7.7).
     - message model (``FLIP_DROP_FAILED``, Proxima-RRQ protocol models, section 4),
       ``test=flip_drop_refill`` in run 4 (``test=roundtrip``), which fails on a copy of the RTL
       that does not hold the vector
     - fixed, pass

Release 1.0 record
------------------

The findings below concern statements in the record of release 1.0, its README and the
Proxima-RRQ integration notes. They change documents only.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C19
     - The macro power was stated as the Liberty power of the macros, 80.5 mW, with the
       specification's figures not applied. The release run's instance power gives 50.0 mW from
       the Liberty views, and sign-off adds the limits' ``power.macro_mw`` to each instance,
       30.5 mW for the eleven.
     - minor
     - The README and the integration notes, section 5, state both parts, 80.5 mW in all, and
       that the IR drop is pessimistic against the specification's figures (section 11.2).
     - power report of run 8 (``power/instances.tsv``)
     - corrected
   * - C20
     - The README named release 1.0 by a tag as well as by its commit, while the rebuild of the
       release-1.0 levels refers to the commit alone.
     - minor
     - Releases are named by commit only, in a release table of the README that gives the
       commit whose build inputs each release holds and the SHA-256 of its final DEF.
     - ``make release-1.0``, which checks the release tree against its manifest and the DEF
       against its SHA-256
     - corrected
   * - C21
     - The README's cell target was the plan's 50,000, against 66,712 synthesized and 86,808
       placed, with no reason given.
     - minor
     - The cell row gives the planned size as corrected in the specification, about 66,000 at
       ``REPLAY_DEPTH`` 8 (sections 1 and 10.2), because the plan undercounted the flip tracker,
       whose two 64-bit maps per entry alone give about 2,000 flip-flops (Proxima-RRQ runs, run
       1 record).
     - cell counts of the first synthesis (runs 1 and 5)
     - corrected

Release 1.2
-----------

The finding below led to release 1.2, a change after the freeze made as a metal-only ECO on the
release 1.1 layout (Proxima-RRQ specification, sections 1 and 11.5). The cases named below
belong to the release 1.2 testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C22
     - Software cannot see the fallback or a held vector. Under the fallback, or with a vector
       held, it sees only that device-bias reads stop. ``FILL_ERROR``, ``RETURN_FILL_FAIL`` and
       ``RETURN_WB_DROP`` are cumulative and cleared only by the core reset, so software cannot
       tell a new failure from an old one or know whether the fallback is active.
     - moderate
     - ``STATUS[2]`` (fallback), ``STATUS[3]`` (a failed vector held) and ``STATUS[4]`` (core
       enabled), taken in the counter snapshot. After an enable, software waits for
       ``STATUS[4]`` before it trusts ``STATUS[3:2]`` (sections 7.7, 9.3 and 13, and
       Proxima-RRQ interface, section 7).
     - ``test=status_fallback``, ``test=status_held``, ``test=status_reenable``,
       ``test=status_resets``
     - fixed; the four cases pass and each fails on its faulty RTL (Proxima-RRQ runs, run 10)

Review of the release 1.2 plan
------------------------------

The findings below come from the review of the release 1.2 plan. The plan first exposed five
bits, the fallback and the four valid bits, and was cut to three (S2). Each row names the check
or run that covers it, with the figures of the record of runs 10 and 11 (Proxima-RRQ runs). The
release run of eafc9b2 (run 11) signed off ``rrq_eco3`` with SIGNOFF PASS, with the same figures
as run 10 wherever both give one.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A new flip-flop's clock pin joins a ``clk`` leaf of up to 30 sinks. The usual metal-only
       round deletes and reroutes every touched net, so the whole leaf is rewired, and the
       router also moves neighbouring wires. Hold at FF is +8.7 ps, and the functional ECO's
       one repair after routing rerouted 120 nets and lost 24 ps. A sink that arrives 10 ps
       later goes negative, and no hold buffer can be added.
     - serious
     - Only the patch's nets are routed, with every other net held as released, and each new
       clock branch is added without rewiring its leaf. The frozen check's ``nets_rerouted``
       must equal the patch's net list. Leaves are chosen whose sinks keep their hold (section
       11.5).
     - the frozen check's figures against the patch list, FF hold before and after (record of
       the metal-only ECO)
     - fixed: ``nets_rerouted`` 100, equal to the patch's nets; 5 of 5 leaves keep every old
       wire; sign-off FF hold +9.9 ps (release 1.1 +8.7 ps)
   * - S2
     - The south-west bins hold one group of 16 gates and one or two flip-flops each. Five hold
       and five copy bits need ten flip-flops and about 25 gates there, so most would stand 40
       to 80 um from the ``cfg_clk`` tree, whose leaves were built for flip-flops within 15 um.
       The functional ECO saw 335 ps of clock slew and 132 slew violations on flip-flops hung
       on far leaves, and here nothing can move.
     - serious
     - The change is cut to three bits (six flip-flops). Every patch cell is mapped to a named
       spare and timed before routing. A far clock pin is driven through a spare buffer, with
       its slew and skew checked. A change that does not fit is recorded as not metal-only
       (section 11.5).
     - spare map with distances, clock pin slews and skews (record of the metal-only ECO)
     - fixed: 34 gates and 6 flops mapped, flops 0.3 to 13.0 um from their leaves, no clock
       buffer needed, clock slew 47.1 ps at TT
   * - S3
     - The crossing bound and the hold exception select ``u_regs.shadow_q*``, and the sign-off
       crossing entry names the snapshot registers. The copy flip-flops keep their spare names,
       so the path from the hold bits to the copy bits is timed as a synchronous path between
       900 MHz and 100 MHz edges and fails, and the crossing check finds ``cfg_clk`` flip-flops
       sampling ``clk`` flip-flops that no entry names.
     - serious
     - The constraints, the crossing entries of ``rrq_eco3`` and the hand-off SDC name the
       spare flip-flops beside the shadow registers, with the same reason (Proxima-RRQ
       constraints, sections 5 and 7).
     - crossings, exceptions and slack checks of the ``rrq_eco3`` sign-off
     - fixed: crossings 8 of 8, exceptions and slack pass in both release runs (runs 10 and 11)
   * - S4
     - Software sees the fallback and writes the enable to 0 and then to 1. The core clears the
       table only when it acts on the rise, after it has drained, and snoops still start
       returns while the block is disabled, so the clear can wait up to the snoop bound (about
       71 us). Meanwhile ``STATUS[0]`` reads 1 and the fallback bit still reads 1.
     - serious
     - ``STATUS[4]`` carries the core's enabled state in the same snapshot, and software waits
       for it. The enabled bit is masked in the clear cycle, so no snapshot pairs it with a
       flag from before the clear (section 9.3, and Proxima-RRQ interface, section 7).
     - ``test=status_reenable``, which reads ``STATUS`` back to back after the enable write,
       with a fallback set before the disable and a snoop return in progress
     - fixed; the case passes and fails without the clear-cycle mask. The rule also needs a wait
       for ``STATUS[4]`` = 0 after a disable, now specified
   * - S5
     - Stitching a spare flip-flop between chain neighbours A and B makes two bare links. A
       link of a few microns has about 15 to 20 ps at FF against the scan-input hold time,
       8 ps of uncertainty and a later leaf at the receiver, so shift hold fails.
     - serious
     - A spare flip-flop is stitched where its neighbours share its leaf or the links are long
       enough. Shift hold is timed at FF for each new link before routing, and a spare buffer
       is used where a link is short (section 11.5).
     - shift-mode hold in sign-off, scan shift check on the ECO netlist
     - fixed: every flop stitched on its own leaf, new links +28.2 ps shift hold at FF; scan
       shift passes through all 8 chains

Review of release 1.2
---------------------

The findings below concern release 1.2 as released. C23 and C24 were measured from the released
final DEF files (Proxima-RRQ runs, record of run 12). The released levels are rebuilt from their
own trees and are not changed, so a fix applies to ``rrq_1g`` alone.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C23
     - The held route of release 1.2 kept every net outside the patch as special wiring, which
       carries no non-default rule, so the router held the patch wires only to the layer's own
       spacing from the clock trunks. Five patch-wire segments on four patch nets run beside
       ``clknet_0_cfg_clk`` (M6) and ``clknet_0_clk`` (M7) at 0.032 um, against the rule's
       0.064 um. A check on the kit's rules alone passes them.
     - moderate
     - None in release 1.2, which stays as released. ``rrq_1g`` is routed anew by the router,
       with no net held as special wiring, so the rule is known on every clock net that
       carries it.
     - ``checks/ndr_spacing.py`` on releases 1.0 to 1.2 (record of run 12). It is not among
       the own checks of ``rrq_1g``.
     - open in release 1.2. The coupling onto the two clock roots was not timed
   * - C24
     - The flows of releases 1.0 and 1.1 placed each macro pin blockage with the macro's
       orientation applied about its location. On the mirrored bias macro all 523 blockages
       fell in a strip 0.024 um wide west of the macro, so none of its pins had one. In release
       1.0 two bias pins (``wd_in[161]``, ``wd_in[194]``) have an M5 jog of their own net over
       the stub. The held route of release 1.2 used the placement transform, but made no
       blockage, because no patch net reaches a macro.
     - minor
     - ``rrq_1g`` builds the blockages from each macro's placement transform, and its flow stops
       when a transformed pin box lies outside its macro (section 14.1).
     - ``checks/macro_blockage.py`` on releases 1.0 to 1.2 (record of run 12), the flow's check
       at the detailed route and at the repair on the routed database of ``rrq_1g``
     - fixed in ``rrq_1g``, released levels unchanged
   * - C25
     - The reference model clears its table of failed vectors and the fallback flag at the
       enable write. The RTL clears them when the core acts on the enable rise, after it has
       drained, which can wait as long as the snoop response bound (section 9.3). In that
       window the model no longer holds vectors that the core still holds.
     - minor
     - The RTL now keeps a failure recorded after the core saw the rise (F5), and the model
       keeps those recorded from two cycles after the write landed, so both hold such a vector
       through the act (Proxima-RRQ protocol models, section 7).
     - ``test=status_reenable`` for ``STATUS`` in the window, ``test=failed_after_rise`` for a
       failure in it
     - fixed by F5's mend, one boundary cycle judged either way
   * - C26
     - The release run prints the warnings "overriding recipe" and "ignoring old recipe" of make
       for the final DEF, netlist and GDS targets of ``rrq_eco2`` and ``rrq_eco3``.
     - minor
     - None. The warnings come from the release 1.1 and 1.2 trees, in each of which the
       ``Makefile`` and the level's ECO makefile both give a recipe for the same files. The
       trees are held to their manifests and are not edited, and each build is held to the
       SHA-256 of its release's final DEF. The ``Makefile`` of release 2.0 gives none.
     - dry run of the release run (``make -n signoff``), in which the warnings come only from
       the steps ``build-1.1`` and ``build-1.2``
     - left, release trees unchanged
   * - C27
     - The landing check (``make ci``) of release 1.2 took 1,351 s (22.5 min) on a clean clone
       on an idle machine, and the mutants of the function checks ended last.
     - minor
     - None in release 2.0. The function checks already run eight simulations at a time
       (``CI_JOBS``) beside the layout steps. The layout steps of release 2.0 do the work of
       ``rrq_1g`` in place of that of the metal-only ECO: the release trees against their
       manifests, release 1.2 built to its final DEF, main's RTL placed and proved equal to
       the RTL, the layout checks and the early sign-off.
     - ``make ci`` on a clean clone of 32ec2bf with an empty ``HOME``: 1,435 s (23.9 min),
       3 steps passed, beside the builds of a release run. On 99578d7, with the testbench's
       new cases, 1,848 s (30.8 min) on an idle machine, the bench's run alone 863 s. On
       f08a245, with ``fill_last_way``, 2,120 s (35.3 min) on an idle machine, the mutants
       ending last at 2,116 s
     - within the 25 minutes asked for release 2.0 until the new cases, above it since, open

Review of the release 2.0 plan
------------------------------

The findings below come from the review of the release 2.0 plan, the 1 GHz grade ``rrq_1g``
(Proxima-RRQ specification, section 14). The RTL of release 1.2 was used unchanged until the mends
of findings F1 to F9 (below). Each row names
the check or run that covers it, and the sign-off figures are in the record of run 13
(Proxima-RRQ runs).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - Closing timing at 1.000 ns could call for a retimed path or a pipeline cycle, which would
       push a device-bias hit that meets an update hold past the 7-cycle limit (section 6.7)
       with no check showing it.
     - serious
     - No cycle was added. Placement and sizing closed every timing class, with the RTL of
       release 1.2 in run 13 and with the mended RTL of findings F1 to F9 in run 18 (section
       14.4).
     - ``test=released_hold`` and the latency figure of ``test=workload`` at 1.000 ns
     - no cycle added, figures in runs 13 and 18
   * - G2
     - The sign-off command exits 0 on SIGNOFF OPEN, so a release run could pass with a level
       whose sign-off is open.
     - serious
     - The release run counts a sign-off step whose last verdict is other than SIGNOFF PASS, or
       missing, as a failed step. The open items are kept in one list, ``tb/pending``.
     - ``make release-run-verdict-case``, in which a stand-in gives SIGNOFF OPEN, PARTIAL, no
       verdict and PASS. The first three must count as failed steps and PASS must not.
     - fixed
   * - G3
     - The round-trip limit of 115 cycles is 128 ns at 900 MHz and 115 ns at 1 GHz. A chip
       built for 128 ns gets about 0.94 line per cycle from the 1 GHz grade.
     - moderate
     - Stated in cycles and in ns for both grades (section 8.4, and Proxima-RRQ integration
       notes, section 13). The buffer keeps its 128 lines.
     - ``test=roundtrip``, the round-trip run of the bench
     - stated
   * - G4
     - The chip balances its clock tree against release 1.2's arrival at the port registers and
       times the block without a minimum input delay. A new layout could move the arrival or
       need a minimum input delay, and would then not drop in.
     - serious
     - Hold from the inputs is repaired for the fast timing model in a stage before detailed
       routing. ``make check-drop-in`` holds the worst input hold of that model over both clocks
       above zero and the mean arrival within 25 ps of release 1.2's at SS, TT and FF (section
       14.2). Until run 17 the check and the stage read the worst path of one clock group only.
     - ``make check-drop-in`` and its bad inputs (``make check-drop-in-cases``, with a
       reference 60 ps above and one 60 ps below release 1.2's, and a model with a negative
       minimum input delay), and the layout of run 17 before its margin was raised, at -0.3 ps
     - fixed, +6.5 ps in run 18, with the port registers' arrival 18.8 ps after release 1.2's
       at SS (run 17: +1.6 ps; +3.8 ps on run 13's build, reported there as +15.4 ps)
   * - G5
     - The outline is fixed to release 1.2's, and the netlist that closes at 1.000 ns could
       grow past the utilization for which the core was sized.
     - moderate
     - An area budget for the fixed core and synthesis for area. The starting utilization of
       the synthesized netlist of the mended RTL with the spares is 54.51% in run 18 (54.74%
       with the RTL of release 1.2), within release 1.0's band of 53% +/- 2% (section 14.3).
     - starting utilization of the placement step, utilization check of the own checks
     - stated

Function faults of release 1.2's RTL
------------------------------------

The findings below came from directed tests at the ports of main's RTL, the function of release
1.2. Releases 1.0 to 1.2 carry them (F5 from release 1.1, which added the table of failed
vectors). Each was mended in the RTL, and ``rrq_1g`` is a new layout of the mended RTL. Each row
names the testbench run that fails on the RTL of release 1.2 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - A line held in L2 behind a held pipeline read its page's row before a flip's row write
       and reached L3 after the flip's entry was freed. It then acted on the old host-bias bit,
       started a second flip of a page that the device owned, or sent a RdShared for it.
     - serious
     - A flip's row write sets the page's bit for the lines of its page in L2 and L3, as a
       return's clear clears it (section 7.4, rule 2). The page compare is kept.
     - ``test=flip_row_stale``
     - fixed
   * - F2
     - Four flips in flight pinned the four ways of a set, the host held their last GOs for
       the responses to its snoops, and a return queued ahead of those responses waited for a
       fill that found no way. No snoop was answered again. P10's argument that flips free
       their ways without the lookup pipeline did not hold, because a flip needs GOs.
     - serious
     - Flips that wait on GOs pin at most three ways of a set. A hinted line whose set has
       flips in flight on three other ways starts no flip and reads from the host (section
       7.1, rule 5).
     - ``test=return_set_pinned``
     - fixed
   * - F3
     - The windows formed the DPA offset from the core's copies one cycle after the copy, so a
       snoop in that cycle matched a window of the new copy with the old offset and cleared a
       bit of a vector outside the windows.
     - serious
     - The offsets are formed from the registers and copied with the rest (section 9.1).
     - ``test=snoop_copy_edge``
     - fixed
   * - F4
     - A register-port reset cleared the enable and the static registers in one edge, and the
       core, still seeing the enable through its synchronizer, acted on a pending rise and
       copied the registers as reset. Device-bias pages then went unprotected.
     - serious
     - The static registers are cleared one ``cfg_clk`` cycle after the enable, so the reset
       withdraws the pending rise (section 2.4).
     - ``test=cfg_reset_enable``
     - fixed
   * - F5
     - A return's write-back dropped after the enable write and before the core acted on it was
       cleared from the table of failed vectors by that act, and software saw nothing to restore.
     - serious
     - The act clears only the failures recorded before the core saw the rise (section 7.7).
     - ``test=failed_after_rise``, and ``test=failed_old_new`` with old and new failures in
       entries 0 to 3
     - fixed
   * - F6
     - After a core reset with the enable set, the core copied the registers on its own and read
       the old table before software could set the range to host bias, and read lines of a page
       that the host had changed locally.
     - serious
     - The core acts only on an enable rise that it sees after the reset (sections 2.2 and
       9.1).
     - ``test=core_reset_table``
     - fixed
   * - F7
     - A line released by an aborted flip re-entered with the outcome host and was sent as a
       RdShared after a new flip of its page had been granted lines.
     - moderate
     - A line that re-enters with an outcome parks on a flip of its page in flight (rule 1).
     - ``test=abort_new_flip``
     - fixed
   * - F8
     - Each flip's allocating line held a replay entry for the flip's life, so at
       ``REPLAY_DEPTH`` 8 no more than 8 flips were in flight, against 16 entries.
     - moderate
     - The allocating line reads from the host at once, ahead of the flip's ownership requests
       (sections 6.2 and 6.5, rule 12).
     - ``test=flips_in_flight``
     - fixed
   * - F9
     - With three ways of a set pinned by flips waiting on GOs, a return's fill found the fourth
       way excluded by a hinted line in L3 or L4 that hit it. Each try marked the line in L3
       stale, which sent it round to look up again, and it was back in L3 or L4 at the next
       try, in step with the update-port spacing. The fill never wrote its row, and the snoop
       responses that the host waited on to send its GOs queued behind the return. F2's mend
       left this case of the same cause.
     - serious
     - Of the lines in the lookup, only a line in L4 that may still start a flip excludes its
       way from the victim choice (rule 5). A stale line in L3 retries, and a line that goes
       local or to the host acts on a bias that a fill does not change.
     - ``test=fill_last_way``
     - fixed
