=========================
Proxima-RRQ specification
=========================

1 Design
========

Proxima-RRQ (block ``rrq``) is the coherent read requester between the accelerator's AXI4 read
port and one x16 CXL port. The chip carries two copies of the same hard block. Each AXI read is
split into 64-byte lines. A line outside device-attached memory is read from the host on
CXL.cache. A line inside it looks up its page's bias bit in a four-way bias-table cache and is
read from local memory when the page is in device bias, or from the host when it is in host
bias. A host-bias line with the flip hint starts a bias flip, which takes ownership of the
page's 64 lines from the host, sets the page's bias bit and writes it back to the table in
device memory. Lines of a page in mid-flip wait in a replay queue and are read locally once
the flip completes. Returned lines are held with SEC-DED in a 128-line return buffer and leave
on the R channel in request order.

The block sustains one line request and one 512-bit return per cycle of its core clock, which
runs at 900 MHz in the levels ``rrq`` to ``rrq_eco3`` and at 1 GHz in ``rrq_1g``. It is flat,
with one sign-off level (``rrq``) on ASAP7, eleven SRAM macros and about 66,000 standard
cells. The kit-update ECO of section 12 has its own sign-off level, ``rrq_eco``, with the same
limits.

The only parameter is ``REPLAY_DEPTH``, the number of replay queue entries (default 8, legal 8
to 32). It has no effect on conflict-free throughput. The default was set from the first
synthesis, which gave 60,278 cells at 8 entries and 65,977 at 32 (section 10.2).

The RTL is frozen at commit 60047a6, after the first full pass to GDS and sign-off. A later
change to the RTL needs a reason from a report, a review or a failing test, given in its
commit message. The outline is fixed with it: the die is 242.46 x 123.66 um (29,983 um2) and
the core 238.14 x 119.34 um.

Release 1.1 is a change after the freeze for two limits that release 1.0 listed in section 13.
A failed table fill for a return to host bias was retried without limit, and a return's
write-back that was dropped after four errors left the page's device-bias bit in the table. The
reasons are findings C14 and C15 of the Proxima-RRQ design review. Release 1.1 bounds the fill
tries of a return (section 7.5) and holds the vectors of both errors, and of a flip write-back
dropped after four errors, in a table of failed vectors (section 7.7). It is applied as an ECO on the routed layout, so every register, module
and instance of release 1.0 keeps its name. Synthesis gives 69,356 cells and 17,719
flip-flops under the flow's settings and the kit update's banned cells, against 67,558 and
17,497 for the release-1.0 RTL under the same settings.

Release 1.2 adds three read-only bits to ``STATUS``, which show the fallback of the table of
failed vectors, whether a failed vector is held and whether the core is enabled (section 9.3).
The reason is finding C22 of the Proxima-RRQ design review. The change is made as a metal-only
ECO on the released routed layout of release 1.1, with spare cells alone, and is signed off as
the level ``rrq_eco3`` (section 11.5).

Release 2.0 adds the 1 GHz speed grade, the level ``rrq_1g``. It is a new place and route of
main's RTL at a core clock of 1.000 ns on the kit with the late kit release of section 12, and
it keeps the outline, pins and macro placement of release 1.2 (section 14). Main's RTL is the
function of release 1.2 with nine function faults mended (Proxima-RRQ design review, findings
F1 to F9), which the levels of releases 1.0 to 1.2 still carry. Release 1.2 stays the 900 MHz
grade.

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other and both enter at the
south-west corner.

========  ===========  =====================  ===================  =================  ========================
Clock     Port         ``func``, ``rrq`` to   ``func``,            ``shift``          Use
                       ``rrq_eco3``           ``rrq_1g``
========  ===========  =====================  ===================  =================  ========================
core      ``clk``      1.111 ns (900 MHz)     1.000 ns (1 GHz)     10 ns (100 MHz)    everything but registers
register  ``cfg_clk``  10 ns (100 MHz)        10 ns (100 MHz)      10 ns (100 MHz)    register port
========  ===========  =====================  ===================  =================  ========================

``func`` is the mission mode, with ``scan_en`` at 0. ``shift`` is scan shift, with
``scan_en`` at 1 and both resets held inactive. Each mode has its own constraint file. Both
clocks carry a setup uncertainty of 35 ps and a hold uncertainty of 8 ps. Timing is signed off
at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

2.2 Resets
----------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``cfg_rst_n`` for
``cfg_clk``. Either may be asserted at any time, alone or with the other, in any order. Each
pin passes a two-flop synchronizer without reset (``rrq_sync``) in its own clock. The
synchronizer output is the active-high synchronous reset of the domain's flip-flops
(``rst_core`` and ``rst_cfg``). Data registers that are used only with a valid flag may go
without reset. Only such registers sit behind clock gates, so no reset depends on a clock
gate's enable.

While a domain is in reset, no port of that domain accepts a transfer and every valid output
of the domain is low. The state of each port in reset is listed in the Proxima-RRQ interface,
section 1. Messages that reach the CXL and memory ports while the core is in reset are dropped.

``rst_n`` is the reset of the whole CXL port. It is asserted together with the link-layer
reset and the reset of the local memory port, so no return for a request issued before a core
reset arrives after it. An old return therefore never lands in a reallocated slot, and the D2H
credit count can restart from its register. After a core reset the host no longer records the
block as the owner of any line, so software must set every page of the block's range to host
bias in the table before it enables the block again. The core therefore acts only on an enable
rise that it sees after the reset (section 9.1).

After every core reset, and at every rise of the enable bit that the core acts on, the core
clears all 256 tag rows in 256 cycles with ``axi_arready`` low. Each runs a clear of its own,
one after the other when the rise follows the reset. A core reset clears the table of failed
vectors, and an enable rise that the core acts on clears the entries made before the core saw
the rise (section 7.7).

2.3 Minimum reset lengths
-------------------------

A synchronizer can lose one cycle at either end of a reset, so a reset held for L cycles gives
at least L - 1 cycles of synchronized reset. Two edges of the synchronized reset are counted
for every flip-flop, one of them as margin. The register-port reset must in addition outlast the crossing of the core's idle
report (section 9.2), so that the register port restarts from a report that the core made
after the last register write. The core reset needs no such wait, because the idle report and
the counter handshake recover from any state of the ``clk`` side. The table below derives both
lengths in cycles of the reset's own clock.

==================================================================  =========  =============
Step                                                                ``rst_n``  ``cfg_rst_n``
==================================================================  =========  =============
cycle lost in the synchronizer                                      1          1
edges of synchronized reset that reach every flip-flop              2          2
idle report made again in ``clk`` for the new sequence (10 cycles)  0          2
idle report through the ``cfg_clk`` synchronizer, one cycle late    0          3
required                                                            3          8
specified minimum                                                   8          8
==================================================================  =========  =============

``rst_n`` must be low for at least 8 ``clk`` cycles (8.9 ns at 900 MHz, 8 ns at 1 GHz) and
``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles (80 ns). The five spare core cycles cover the
distribution of ``rst_core``, which the flow buffers as a high-fanout net.

When both resets are asserted together, the core can leave reset up to about 100 ns before the
register port does and see the register port's state from before its reset for a few cycles.
The core cannot accept an AR in that time, because every copy of the static registers is
followed by the tag clear, and the clear (256 cycles, 284 ns at 900 MHz and 256 ns at 1 GHz)
outlasts the register-port reset and its crossing. At power-up, ``rst_n`` should stay low until
``cfg_rst_n`` has been low for 4 ``cfg_clk`` cycles, so that the core's synchronizers hold
defined values when it leaves reset. Otherwise four-state simulation shows the enable as
unknown.

2.4 Reset of one domain alone
-----------------------------

A core reset alone leaves the register port running. Its effects are listed below.

* Register values and register accesses are unaffected.
* Every line, flip, fill and write-back in flight is dropped, together with its returns.
* The status counters return to 0, and so do the core's enable, the table of failed vectors and
  the fallback flag that ``STATUS[4:2]`` show. A read shows the latest completed snapshot until
  the first snapshot after the reset arrives (section 9.3).
* The core's copies of the static registers are cleared. Until the core next acts on an enable
  rise no window is enabled in the core, and every snoop is answered RspIHitI without a return.
* ``STATUS[1]`` falls to 0 within 4 ``cfg_clk`` cycles of the assertion of ``rst_n``. The tag
  clear that follows every core reset keeps the core busy, so with ``CTRL.enable`` at 0
  ``STATUS[1]`` rises about 5 ``cfg_clk`` cycles after that clear ends, about 30 ``cfg_clk``
  cycles after the release at either grade. A static write gets ``reg_err`` until then.
* If ``CTRL.enable`` is 1, the core stays disabled after the reset, with ``axi_arready`` low
  and ``STATUS[1]`` at 0. Software sets the block's range to host bias in the table, writes
  ``CTRL.enable`` to 0, waits for ``STATUS[1]`` and writes the enable to 1. The core then acts on
  that rise as on any other (section 9.1).

A register-port reset alone leaves the core running. Its effects are listed below.

* Every register returns to its reset value, so ``CTRL.enable`` falls. The core sees a disable.
  It accepts no new AR, completes every line, flip and write-back in flight, answers snoops and
  then reports idle. No traffic is lost.
* The reset withdraws an enable rise that the core has not yet acted on, and the core keeps its
  copies of the static registers until the next enable rise that it acts on. The static
  registers are cleared one ``cfg_clk`` cycle after ``CTRL.enable``, by which time the core has
  seen the enable fall, so the core never copies registers under reset. A rise that the core
  acts on in the 2 to 3 ``clk`` cycles before the reset reaches it takes the registers as they
  were before the reset.
* The counters keep counting in the core. Reads of the counters and of ``STATUS[4:2]`` return 0
  until the first snapshot after the reset arrives, at most 10 ``cfg_clk`` cycles after the
  reset ends.
* The sequence bit returns to 0. The static registers become writable when the core reports
  disabled and idle for sequence value 0.
* A register access that had not been acknowledged when the reset began is executed after it.
  Every register access is idempotent, so this cannot be told from a single execution.

3 Ports
=======

The ports are grouped by interface, and each group has one prefix and one edge. Each budget
below is the external delay of the interface in ``func``, taken from the mean clock arrival
at the port registers. The budgets are the same number of picoseconds in both grades. The margin
is what remains of the period for the block's own path after the budget and the setup
uncertainty, so it is shorter at 1 GHz. The full port list is in the Proxima-RRQ interface.

=========  ================  ===========  ========  ===============  ===============  =====
Prefix     Interface         Edge         Budget    Margin, 900 MHz  Margin, 1 GHz    Pins
=========  ================  ===========  ========  ===============  ===============  =====
``axi_``   AXI4 read port    west         445 ps    631 ps           520 ps           601
``cxl_``   CXL.cache         east         610 ps    466 ps           355 ps           692
``mem_``   local memory      north        500 ps    576 ps           465 ps           636
``reg_``   register port     south-west   4 ns      5,965 ps         5,965 ps         76
=========  ================  ===========  ========  ===============  ===============  =====

Clocks, resets and the scan ports (21 pins) stand on the south edge next to the south-west
corner. Every output comes straight from a flip-flop, and every input is registered on entry.
The ready inputs ``axi_rready`` and ``mem_req_ready`` act on the port registers that they
qualify. The H2D channels and the memory response need no backpressure into the link, because
each request reserves its return slot before it issues. The memory response has a registered
``mem_rsp_ready`` in front of a two-entry skid. The D2H response channel is never blocked by
the link layer, so snoop responses never wait for the link.

4 Address map and bias table
============================

Device-attached memory is described by four windows. Window w covers the host physical
addresses whose bits [51:28] lie from ``win_base[w]`` to ``win_limit[w]`` inclusive, and maps
them to device physical addresses (DPA) from ``win_dpa[w]``, all at 256 MB granularity. A line
address A (host address bits [51:6]) is in window w when the window is enabled and
``win_base[w] <= A[51:28] <= win_limit[w]``. When several windows match, the lowest-numbered
one is used. A line in no enabled window is a host line. The DPA of a line is shown below,
where the sum is truncated to 13 bits, so DPA space is 2 TB. ::

    DPA[40:28] = win_dpa[w] + (A[51:28] - win_base[w]),   DPA[27:6] = A[27:6]

Each 4 KB page has one bias bit in a table in device memory (1 is device bias). A 64-bit bias
vector covers 64 pages (256 KB). The fields of a DPA are used as listed below.

===============  ===============  =================================================
Field            Bits             Use
===============  ===============  =================================================
set index        DPA[25:18]       row of the tag and bias macros, equal to A[25:18]
tag              DPA[40:26]       compared with the four ways of the set
page in vector   DPA[17:12]       bit of the 64-bit vector
vector number    DPA[40:18]       offset of the vector in the table
===============  ===============  =================================================

Because window DPA bases are 256 MB aligned, the set index comes straight from the host address
and the window adder feeds only the tag. The vector of a page lies at byte address
``TABLE_BASE`` x 4096 + DPA[40:18] x 8, that is at 8-byte unit ``{TABLE_BASE, 9'b0} +
DPA[40:18]`` on the memory port (modulo 2^38). A fill reads the 64-byte line that holds the
vector and keeps the 64-bit word DPA[40:18] mod 8.

The two copies of the block map disjoint DPA ranges, so each bias vector belongs to one copy,
and the block is the only writer of bias bits in its range. No two host pages of one block may
map to the same DPA page. Software that changes the table itself clears the enable bit, waits
for ``STATUS[1]``, rewrites the vectors and sets the enable again. The enable rise clears the
cache and the table of failed vectors (section 7.7), because the block takes it as the sign
that software has rewritten the table. Software that sees ``STATUS[2]`` or ``STATUS[3]`` set
(section 9.3) restores the vectors of the block's range in this way. Note that a
disabled block still answers snoops, and a snoop can still return a page to host bias and write
its vector (section 7.5). Such a write can overwrite a change that software has just made, so
software must not change the vector of a device-bias page while the host can still snoop its
lines.

5 Memories
==========

The block contains eleven macros of the kit, each behind a wrapper with a behavioural model of
the project's own. The macros are listed below with their LEF sizes.

================================  ======================  ==================  ================
Instance                          Macro                   Size (um)           Organization
================================  ======================  ==================  ================
``u_bias_cache.u_tag_ram``        ``fakeram_256x64``      16.720 x 42.000     256 x 64, 1 port
``u_bias_cache.u_bias_ram``       ``fakeram7_256x256``    33.250 x 84.000     256 x 256, 1 port
``u_return_buffer.u_data_ram_k``  ``fakeregfile_128x64``  8.360 x 33.600      128 x 64, 1R1W
================================  ======================  ==================  ================

The data macros are ``u_data_ram_0`` to ``u_data_ram_8`` (k = 0 to 8). The wrappers are
``rrq_sram_256x64``, ``rrq_sram_256x256`` and ``rrq_sram_128x64``, and each
instantiates its macro as ``u_macro``. The macro area is 702 + 2,793 + 9 x 281 = 6,023 um2.
Read data is registered in the macro and holds its value when no read is made. A read of a
register-file address written in the same cycle returns the old data. The return buffer never
does this, because a slot is drained only after its write.

The rows hold the data listed below.

==========  ====================  =====================================================
Macro       Row                   Contents of way or lane k
==========  ====================  =====================================================
tag         64 bits, 4 ways       bits [16k +: 16] = {valid, DPA[40:26]}
bias        256 bits, 4 ways      bits [64k +: 64] = bias vector, bit p for page p
data        576 bits over 9       macro k holds bits [64k +: 64] of the line's ECC word
==========  ====================  =====================================================

In the ECC word, bits [64k +: 64] hold the data of lane k (k = 0 to 7) and bits [512 + 8k +: 8]
its check bits, so ``u_data_ram_0`` to ``u_data_ram_7`` hold the data and ``u_data_ram_8`` the
check bits of all eight lanes.

The bias macro has no write mask, and both lookup macros have one port. Every write to them is
therefore a full-row read-modify-write through one update port (section 6.4). The data macros
take one write and one read per cycle.

6 Units and pipeline
====================

6.1 Units
---------

The RTL has one module per file. The units are listed below with the sizes estimated before
the RTL was written, at a replay depth of 16. The synthesized totals are in section 10.2, and
no figures per unit were taken.

==============================  =====================================================  ==========  =======
Module                          Function                                               Flip-flops  Cells
==============================  =====================================================  ==========  =======
``rrq_ar_split``                AR intake, AXI checks, line split, slot allocation     300         2,000
``rrq_window``                  window compare, DPA                                    150         1,000
``rrq_bias_cache``              lookup, tag compare, four fills, update port, victim,  1,200       5,000
                                tag clear, failed vectors
``rrq_flip_tracker``            16 flips, page compare, ownership requests, owned      2,500       8,000
                                maps, snoop queue, returns to host bias, bias update
                                and write-back
``rrq_replay_queue``            lines waiting on a flip or a fill, reissue             1,000       4,500
``rrq_issue``                   local and host queues, arbitration, credits            1,000       4,500
``rrq_cxl_if``, ``rrq_mem_if``  port registers, snoop responder, memory skid           1,900       5,000
``rrq_return_buffer``           staging, ECC, slot state, drain, R skid                6,000       21,000
``rrq_regs``                    register file, crossings                               600         2,500
wrappers                        ``rrq_sram_*``, ``rrq_clock_gate``, ``rrq_sync``
total                                                                                  15,000      53,000
==============================  =====================================================  ==========  =======

The interface row follows from its widths. The memory response skid alone holds two 521-bit
entries (1,042 flip-flops), and the port registers bring the row to about 1,900. The return
buffer's share comes from the 512-bit staging, decode, R skid and R output registers.

6.2 Stages
----------

A line passes the stages below. The AR handshake is at clock edge 0, and stage Lk works in the
cycle that ends at edge k.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
L1     line split, slot allocation, replay reservation, window compare, macro
       read, with a line re-entering from the replay queue taking L1 first
L2     tag and bias rows from the macros, of which the tag row and the four bias
       bits of the line's page are kept, and the first half of the page compare
L3     tag compare, bias bit, page compare against the 16 flips and the flip
       allocated in this cycle, compare with the fills in flight and with the
       failed vectors
L4     dispatch to the local path, the host queue or an error, or park in the
       replay queue, with flip allocation and fill allocation on a miss
L5     local arbitration into the ``mem_req_*`` output registers
=====  ===========================================================================

A line goes local when it hits a device-bias page. It goes to the host queue when it is a host
line or when it hits a host-bias page. A hinted host-bias line that finds no flip of its page
also allocates one, when an entry is free and the flips in flight leave room in its set (section
7.1). Its own read goes to the host ahead of the flip's ownership requests (rule 12 of section
7.4), so it holds no replay entry while the flip runs. A line whose page has a flip in flight
parks in the replay queue, hinted or not.
A line of a failed vector never goes local and starts no flip or fill (section 7.7).
A miss parks in the replay queue, waiting on a fill. A line that re-enters from the replay
queue either looks up again (after a fill) or carries its outcome (local, host or error), and
L4 dispatches it like any other line, so L4 is the only point of dispatch. A line that carries
the outcome local or host and finds a flip of its page in flight parks on that flip. With an empty local
queue, L4 loads the memory request registers directly, and L5 is skipped.

L4 holds a line only while the local queue or the host queue (eight entries each) is full, or
while a miss to a new vector finds all four fill buffers busy or a return to host bias waiting
for a fill buffer (section 7.5). A line that parks never waits at L4.

6.3 Misses and fills
--------------------

A miss does not stop the pipeline. The line is parked, and later misses to the same vector
join its fill. Up to four fills are outstanding, and a miss to a new vector that finds all
four busy holds the pipeline at L4 until one is free. The fill takes the lowest-numbered free
fill buffer. When a fill returns, it waits for the update port and chooses its victim way when
it writes its row (rule 5 of section 7.4).

* The victim is the lowest-numbered invalid way that is not excluded.
* If every allowed way is valid, the victim is the first allowed way at or after a two-bit
  round-robin pointer shared by all sets, which then moves to the way after the victim.
* If no way is allowed, the fill writes nothing and tries again at its next turn on the update
  port. The pipeline goes on.

When a fill has written its row, its parked lines enter the lookup again at L1. A fill that
returns an error writes no row, and every line waiting on it completes with SLVERR. A later
miss to the same vector starts a new fill. A return to host bias whose vector is not cached
takes the next free fill buffer ahead of new misses. After a failed fill it tries again, up to
``RETURN_FILL_TRIES`` = 4 failed fills in all, and then ends without the row (section 7.5).

6.4 Update port
---------------

Fills, flip completions and returns to host bias write the lookup macros through one update
port. Each operation reads the row in one cycle and writes it in the next, and no line enters
L2 in those two cycles, while L2 to L4 go on. Operations start at least five cycles apart, so a
line meets at most one hold. When several wait, a return to host bias goes first, then flip
completions in the order in which they became ready, then fills in the order of their returns.
Rule 2 of section 7.4 gives the effect of a row write on the lines in L2 and L3.

6.5 Replay queue
----------------

The replay queue holds lines that wait on a flip release or on a fill. A new line leaves L1
only with a replay entry reserved for it, and it keeps the entry until it leaves L4. A line
that is dispatched frees its entry, and a line that parks waits in it. L4 therefore never waits
for replay space. Conflict-free traffic uses at most four entries (the lines in L2 to L4 and
the next reservation), and the depth (8 to 32) sets how many lines can wait on flips and fills
at once. The line that starts a flip does not wait on it (section 6.2), so all 16 flip entries
can be in flight at every depth.

A fill that has written its row makes its lines ready to look up again, and a failed fill
makes them ready with the outcome error. A flip release makes the lines of its entry ready with
the outcome local (complete) or host (abort). A line that parks in the cycle of its release or
fill end is ready at once. Ready lines re-enter L1 ahead of new lines, lowest entry first, and
keep their entry until they leave L4.

6.6 Issue and the memory port
-----------------------------

Local line reads leave through the local queue in dispatch order. Host reads wait in the host
queue and share the D2H request channel and its credits with the flip ownership requests. When
both are waiting and a credit is available, they alternate. An ownership request is held while
a host read that was already in the host queue when the latest flip started, or the read of the
line that started it, is still waiting (rule 12 of section 7.4). The 16 flip entries take their turns round-robin. A D2H request is
sent only with a credit. The credit count starts from ``D2H_CREDITS`` (0 counts as 1) at each
copy of the static registers, falls by one for each request and rises by one for each credit
returned.

At most ``LOCAL_LIMIT`` line reads (0 counts as 128) are outstanding on the memory port. The
limit counts only the block's own line reads, and a host read that returns on the memory
response does not count. Fills and the write-backs of flips and returns to host bias share the
memory port with the line reads. Local line reads go first, except that a fill or write-back
that has waited 8 cycles goes first (a fill before a write-back).

The requesters that can win the memory port or the lookup ahead of a device-bias hit are
listed below. Only the update hold can occur in the unloaded case of section 6.7.

* an older local line read in the local queue
* a fill read or write-back that has waited 8 cycles
* a line re-entering L1 after its fill or after the release of its flip, which takes L1 first
  (a released flip waiter can reach the memory port one cycle ahead of the hit)
* one update-port hold of two cycles

The hit also waits while ``mem_req_ready`` is low, while ``LOCAL_LIMIT`` line reads are
outstanding, while the local queue is full, and before L1 while no return slot or replay entry
is free.

6.7 Device-bias hit latency
---------------------------

The latency of a device-bias hit is counted from the clock edge at which ``axi_arvalid`` and
``axi_arready`` are both sampled high (edge 0) to the clock edge at which ``mem_req_valid`` and
``mem_req_ready`` are both sampled high for the line. It is defined for the first line of an
unloaded single-line AR whose vector is cached in device bias, with ``mem_req_ready`` held at
1. Unloaded means that no other line is in L1 to L5, the replay queue or the local queue, a
return slot and a replay entry are free at edge 0, and no tag clear is running. No fill read
or write-back is waiting for the memory port at edge 0, but fills and write-backs may be
outstanding, and an update-port write may fall in the line's lookup.

The handshake is at edge 5 without a hold. The one update hold that the spacing of section 6.4
allows stops L1 for two cycles, so a line that meets it reaches the handshake at edge 6 or 7,
by the cycle in which the hold falls. The limit is 7 cycles. The workload run reports the figure.

7 Bias flip
===========

7.1 Flip entries
----------------

The flip tracker has 16 entries. Each holds the DPA page, the host page, the set and way of its
vector, its state, a 64-bit map of owned lines, a map of lines to request again and a count of
outstanding ownership requests. A hinted host-bias line at L4 whose page has no entry allocates
the lowest-numbered free entry, and the way that holds the vector is pinned from then on. It
allocates none when the flips in flight (allocated and not yet completed or aborted) already
pin three other ways of its set. A set therefore always keeps a way that no flip waiting on a
GO pins, so a fill, a return's included, never waits on a GO for its way (rule 5). The line
then goes to the host like any host-bias line. The
page compare at L3 matches every entry that is not free and gives its outcome: wait while the
flip is in flight, local once it has completed, and host once it has aborted or its page has
been returned to host bias (section 7.5). An entry keeps its outcome until it is freed, so a
hinted line of a page whose aborted entry is still held goes to the host without a flip.

7.2 Ownership requests and snoops
---------------------------------

An entry sends one ownership request (RdOwnNoData) for each of the page's 64 lines, in line
order, on the D2H request channel. Entries with first requests left take turns, one request
each. A GO in state E or M grants the line, which sets its owned bit. A GO in state I, S or
Error aborts the flip. At most one ownership request per line is outstanding.

Each snoop is compared at stage S1 with the host pages of the 16 entries and with the windows,
and it is classified at stage S2. A snoop to an owned line of an entry whose flip is in flight
takes the line back. The owned bit is cleared, the response is RspIHitSE, and the entry requests
the line again after its first requests. Re-requests go one at a time and ahead of first
requests. A snoop to a line whose request is outstanding is answered with RspIHitI, and the
later GO grants the line, because the host sends no snoop ahead of a GO that it has already
sent for that line. A GO that arrives in the cycle of a snoop to the same line counts as
earlier. The block holds no line data, so every snoop leaves the line invalid in the block, and
every snoop opcode is treated alike.

Snoops outside every window, and snoops to a page with an entry in flight or aborted, need no
return. A snoop to a page whose flip has completed, or to a page inside a window with no entry,
goes through a return to host bias (section 7.5), which answers RspIHitSE if it clears the
page's bit and RspIHitI if the page was already in host bias. A snoop to a page that an earlier
snoop returns or has returned is answered with RspIHitI, and so is a snoop to a page whose flip
starts after the snoop. A return that ends failed (section 7.7) does not count as returning its
page, so a later snoop of that page runs a return of its own. Responses leave in snoop order from a queue of eight. A snoop that
needs no return and finds no earlier response waiting is answered two cycles after it is
registered. The queue has no credit of its own. The link layer advertises eight H2D request
credits, so no more than eight snoops are unanswered at a time (Proxima-RRQ interface, section
4.3), and an overflow is caught by an assertion in simulation.

7.3 Completion and abort
------------------------

An entry completes when all 64 lines are owned at once. A snoop that takes a line in that
cycle is applied first, and a later snoop to the page returns it to host bias (section 7.5).
The completed entry waits for the update port, behind any return to host bias and while a
write-back of its own vector is granted or outstanding (rule 8). It then writes the bias row
with the page's bit set, counts ``FLIP_DONE`` and releases its lines with the outcome complete.
The entry writes the updated 64-bit vector back to the table over the memory port, and the way
stays pinned until the write-back is acknowledged, so no refill can read the old bit.

A write-back that returns an error is sent again with the same vector, up to four tries in all,
and every error counts in ``WB_ERROR``. After the fourth error the write-back is dropped. The
entry then goes on as after an acknowledgement, so its way is unpinned and the entry can be
freed. The table keeps the old bit, so after an eviction a refill of the vector reads the page
as host bias, and a snoop of the page then finds nothing to clear and sets no returned state,
while the completed entry would still send later lines of the page to local memory. The vector
is therefore entered in the table of failed vectors (section 7.7) in the cycle after the drop,
or as soon as no return error takes the table in that cycle, and from then on every line of its
pages is read from the host. Software restores the table by writing the vector while the block
is disabled (section 4). A dropped flip write-back has no counter of its own and shows only as
four counts in ``WB_ERROR``.

A GO in a state other than E or M aborts the flip. The entry sends no further ownership
request, releases its lines with the outcome abort, and counts ``FLIP_ABORT``. The bias is
unchanged and nothing is written back. Lines that the entry already owns are not given back by
the block, because it holds no data for them and sends no message of its own. The host records
them as held by the device in E and takes each one back with a snoop when it needs it. Any
snoop opcode to such a line is answered with RspIHitI at once, while the aborted entry is held
(the page is settled, section 7.2) and after it is freed (the page is in host bias, so the
return to host bias of section 7.5 finds nothing to clear). After the response the host
records the line as invalid in the device, and the block holds nothing for it. The data in
memory is current, because a line owned without data is never written by the block.

7.4 Rules
---------

The rules below hold for every flip. The Proxima-RRQ design review lists the model or
testbench run that covers each, and the Proxima-RRQ protocol models give what the models check.

1. No line passes a starting flip. The page compare at L3 includes the flip allocated at L4 in
   the same cycle and the flip allocated while the line was in L2. A line that re-enters with
   an outcome also parks on a flip of its page in flight, so a line released by an aborted flip
   waits on a new flip of its page.
2. A line never acts on a bias row older than an update written before its dispatch. A fill
   row write marks the lines in L2 and L3 of its set as stale, and a stale line that missed or
   would start a flip parks and looks up again. Other lines keep the row that they read,
   because a fill changes no page's bias. A flip row write sets, and a return to host bias
   clears, the bit that lines of its page in L2 and L3 use. A line held there can reach L3
   after the flip's entry has been freed, and it then acts on the bit that the row write left.
3. Completion and abort are both releases and carry their outcome. The page compare at L3 gives
   the outcome of an entry that has already released. A line parks at L4 in the cycle after L3
   without waiting, and a release in the cycle in which it parks is applied to it. A line whose
   flip has completed goes local, and one whose flip has aborted goes to the host.
4. No two flip entries hold the same page.
5. A fill chooses its victim way when it writes its row. It excludes ways pinned by a flip in
   flight or a return to host bias until the write-back is acknowledged, and the way hit by a
   line in L4 that may still start a flip (a hinted host-bias line whose set has room, section
   7.1), a held L4 included. No other line of the lookup excludes a way: the line in L3 is
   stale at the try and does not start a flip (rule 2), and a line that goes local or to the
   host acts on a bias that a fill does not change. With no way allowed, the fill waits and
   tries again at its next turn. Flips that wait on GOs pin at most three ways of a set
   (section 7.1), and a line in L4 with room for a flip finds at most two other ways pinned by
   them, so the wait ends when a write-back is acknowledged or that line leaves L4 for the host
   queue, and needs no host message.
6. A flip completes only while the device owns all 64 lines of the page at once.
7. A flip entry is freed only after its release, when every ownership request that it issued
   has been answered, after an abort as well as after completion, its write-back (if any) is
   acknowledged, and no queued snoop refers to it.
8. One write-back per bias vector is outstanding at a time. A flip completion writes its row
   only while no write-back of its vector is granted or outstanding, so its write-back is built
   from the updated row after the previous acknowledgement. A return to host bias sends its
   write-back only after every earlier write-back of the vector is acknowledged, and no row
   write of the vector comes between its clear and its write-back. Write-backs are never
   merged, and write-backs of different vectors can be outstanding together.
9. A new line leaves L1 only with a replay entry reserved for it, and L4 never waits for replay
   space (section 6.5).
10. Update-port operations start at least five cycles apart (section 6.4).
11. A snoop that takes a line of a device-bias page returns the page to host bias before it is
    answered (section 7.5).
12. An ownership request never passes a host read that was in the host queue when its flip
    started. When a flip is allocated, the host reads then in the host queue are marked, with
    the read of the allocating line, which enters the queue in the same cycle, and no ownership
    request is sent until every marked read has been sent. Reads dispatched after
    the allocation are not marked, and no read of the flip's page is dispatched after it
    (rule 1).

Rule 12 closes the case of a host read (RdShared) that left L4 before the flip of its page was
allocated, or together with the allocation, and still waits in the host queue. Without it, the alternation of section 6.6 can
send the flip's RdOwnNoData for the line first. The host then grants the line in E without
data and records the device as its owner, and the RdShared that follows asks for a line that
the device already owns, which the block is not built for. A host may snoop the line back first
(the block answers RspIHitSE and requests it again) and then return the data with a GO, or it
may answer with GO-S and leave the device recorded as a sharer while the flip counts the line
as owned. The read itself returns current data either way, because the block never writes a
line that it owns without data, but the host's view and the flip's owned map can disagree.
With rule 12 the RdShared reaches the host first and returns the data that memory and the host
hold at that time. The later RdOwnNoData then takes the line in E, and the lines of the page
that read after the flip completes read it locally. The wait costs ownership requests at most
the eight host reads ahead of them.

7.5 Return to host bias
-----------------------

A completed flip leaves the host recording the block as the owner of the page's lines. A later
snoop to such a line gives the line to the host, which may then modify it, so the page must
stop being read locally. Every snoop inside an enabled window whose page has a completed entry
or no entry at all is therefore checked against the cached bias row, whether or not a
completed flip's write-back is still outstanding. One return is in progress at a time, and
snoops behind it wait in the response queue. The steps are listed below.

1. For a completed flip, the return waits for the flip's row write and release. Every return
   waits until the write-back of the previous return is acknowledged.
2. The return reads and writes the row through the update port, ahead of flip completions, and
   clears the page's bit in the way that holds the vector. Lines of the page in L2 and L3 take
   the cleared bit.
3. If the vector is not cached, the return joins a fill of the vector or takes the next free
   fill buffer, and tries again when the fill ends. From the cycle after its row write until it
   has joined or taken a buffer, L4 starts no new fill, so a stream of misses cannot hold it
   off. The return counts the failed fills that it waits on, joined or taken. After a failed
   fill it tries again in this way, until ``RETURN_FILL_TRIES`` = 4 fills have failed.
4. If the page was already in host bias, the snoop is answered with RspIHitI.
5. Otherwise every line in L2 to L4 at the row write, and every line ready in the replay queue
   with the outcome local, is marked. The response (RspIHitSE) leaves once the marked lines
   have left L4 and every local read queued by then has been taken by the memory port.
6. The cleared vector is written back with tag ``8'b1010_0000``, after any write-back of the
   same vector still outstanding (rule 8). The way stays pinned until the write-back is
   acknowledged. A write-back that returns an error is sent again, up to four tries in all, and
   every error counts in ``WB_ERROR``. After the fourth error the write-back is dropped and
   counts in ``RETURN_WB_DROP``. The way is then unpinned and the next return can start. The
   row keeps the page in host bias, but the table keeps the old bit, so the vector is entered
   in the table of failed vectors (section 7.7) and no later refill can bring the bit back
   into use.

After its fourth failed fill the return reads and writes the row once more, as after every
fill, but starts no fill. If the vector is cached by then, the return goes on with step 4 or
5. Otherwise it ends failed at that row write, because the page's bias is unknown, and it is
treated as a return that clears the bit. The marks of step 5 are made at that row write, and
the response (RspIHitSE) waits for the same drain. A return that refers to a completed flip
entry records the entry's page as returned at that row write, so later lines of the page go to
the host and later snoops of the page are answered as settled. Nothing is written back. The
ending counts in ``RETURN_FILL_FAIL`` and enters the vector in the table of failed vectors.

Lines of a returned page that match the flip's entry go to the host until the entry is freed,
and later lines read the cleared row. A return waits on no host message, and its fill finds a way
without a GO (rule 5), so snoop responses keep moving while flips wait for GOs. Lines that read the row before the clear are ordered
before the snoop and still read locally. Memory then holds the line's data as of the snoop,
because the host has not yet written it back, and the response waits until those reads have
left for memory.

7.6 Snoop response time
-----------------------

Every snoop is answered within a bound that depends only on the memory port and the D2H
credits, and on no host message. The response time T of a snoop is counted in ``clk`` cycles
from the edge at which ``cxl_h2d_req_valid`` is sampled high to the edge at which
``cxl_d2h_rsp_valid`` rises for it. The bound uses the quantities listed below.

========  ===================================================================================
Symbol    Meaning
========  ===================================================================================
q         snoops ahead of it that have not been answered when it is sampled (0 to 7)
M         longest time from the handshake of a fill read or write-back on the memory port to
          its response (``mem_rsp_valid`` and ``mem_rsp_ready``)
R         longest time from the handshake of a local line read to its response
C         longest time from a D2H request to the return of its credit
D         ``REPLAY_DEPTH``
F         ``RETURN_FILL_TRIES``, the failed fills after which a return ends (4)
========  ===================================================================================

The bound holds under the conditions below.

* ``mem_req_ready`` is held at 1.
* Every fill finds an allowed way at its first turn on the update port (section 6.3).
* No tag clear runs while the snoop waits. A tag clear adds at most 258 cycles.

Without the second condition a fill waits for a way only until a write-back of its set is
acknowledged or the line in L4 that may start a flip leaves for the host queue (rule 5). The
response time then grows by those waits, and still depends on no host message.

A snoop that needs no return and has no return ahead of it is answered within T = 3 + q, and at
T = 2 when q is 0. Otherwise each return ahead of the snoop, and its own, takes at most B
cycles, and T is bounded as shown below. ::

    T <= 3 + (q + 1) x B

    B = 8 (M + 32)                       previous return's write-back and one of its vector
      + 16 (4 (M + 32) + 8) + 16         row write and release of a completed flip
      + 8                                return start, update port and row write
      + F (2 M + 280)                    fills of an uncached vector, F tries
      + (12 + D) (R + 3) + 16 (C + 1)    marked lines and local reads drained
      + M + 112

The terms are derived as follows. A write-back takes at most four tries, and each try waits at
most 32 cycles for its turn in the write-back stage and at the memory port, where a request
that has waited 8 cycles goes first. A return waits for the previous return's write-back, which
itself waits for at most one flip write-back of its vector (rule 8). A return of a completed
flip waits for the flip's row write, which can stand behind the 15 other completions, each of
which waits for at most one write-back of its vector and 8 cycles for the update port, and
then for its release pulse (at most 16 cycles). The update port is free for the return within
6 cycles, and the row write takes 2. A return whose vector is not cached waits for the first of
the four fills in flight to end, at most M + 112 cycles with the update-port turns of 16 flip
completions and 3 fills, then for its own fill, at most M + 142 cycles including 40 cycles for
the fill reads offered before it, and then reads the row again. A failed fill frees its
buffer, which a miss at L4 can take before the return's next row write, so each of the F tries
can wait as long as the first, and fill errors need no condition of their own. After the last
failed fill the return reads the row once more and ends, and that read is the one counted in
the last try. A return that ends failed drains as one that clears the bit. The drain waits for
at most 12 + D line reads (the local queue, the memory request register, the lines in L2 to L4
and the ready lines of the replay queue), each within R + 3 cycles of the previous one at the
lowest ``LOCAL_LIMIT``, for host-bound lines at L4 while the host queue drains with the D2H
credits, and for a miss at L4 until a fill buffer is free.

The bound is far above the usual figure, because it adds every worst case. With M = R = 40, C =
10, D = 8 and F = 4, it is B = 7,964 and T <= 63,715 cycles for q = 7. Release 1.0 assumed
fills without error and gave B = 6,884 and T <= 55,075. A return whose vector is cached and
whose write-back is acknowledged first time takes a few tens of cycles.

7.7 Failed vectors
------------------

Three errors leave the table's copy of a vector unusable. One is a return to host bias that
ends after its fourth failed fill (section 7.5). Another is a return's write-back that is
dropped after its fourth error, which leaves the page's old device-bias bit in the table. The
third is a flip's write-back dropped after its fourth error (section 7.3). Each error enters the vector number (DPA[40:18]) into a table of ``FAILED_VECTORS`` =
4 entries in the bias cache, each a valid bit and a vector. The vector takes the lowest free
entry in the cycle after the error, and a vector already held is not entered again. An error
that finds all four entries taken, with its vector not held, sets a fallback flag instead,
which holds every vector of the windows.

While a vector is held, a line of its pages that reaches the compare at L3 takes the outcome
listed below, whatever the cached row or a completed flip entry says. The compare also sees the
vector that is being entered in the same cycle, so no flip starts on a held vector.

==========================================================  =========================================
Lookup result without the table                             Outcome while the vector is held
==========================================================  =========================================
device-bias hit, completed flip entry or its released line  host read
hinted host-bias hit                                        host read, no flip allocated
miss                                                        host read, no fill started
flip in flight on the page                                  waits on the flip, which runs to its end,
                                                            then goes to the host
failed fill that the line waited on                         SLVERR, as before
host-bias hit without the hint, returned or aborted entry   host read, as before
==========================================================  =========================================

No later fill of a held vector can therefore bring its old bits back into use. A snoop to a
page of a held vector still goes through a return to host bias, which tries its fills again,
and a second failed ending counts again. A page without a flip entry keeps no record of a failed
ending. A later snoop of that page is therefore answered from the row that its own return
finds. If a fill then succeeds with the page's old device-bias bit, the return clears the bit,
writes the vector back and answers RspIHitSE, and not RspIHitI as after a return that cleared
the bit (section 7.2). The core reset clears the table and the fallback flag. The
enable rise that the core acts on stands for a table that software rewrote before it, so with
the tag clear it clears only the entries and the flag set before the core saw the rise, 2 to 3
``clk`` cycles after the enable write. An error from then on is kept through the act (sections
2.2 and 9.1). Nothing else clears the table. The held vectors cannot be read at the register port. From
release 1.2, ``STATUS[2]`` shows the fallback flag, ``STATUS[3]`` shows whether any entry is
valid, and ``STATUS[4]`` shows whether the core is enabled, which it is only after the clear
(section 9.3). The counters ``RETURN_FILL_FAIL`` and ``RETURN_WB_DROP`` count the failed
endings and dropped write-backs of returns.

The outcomes where an ending meets other work on the same page or row are listed below. The
failed ending is the return's row write after its fourth failed fill, and the drop is the
fourth error of the return's write-back.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Meets
     - Failed ending
     - Write-back drop
   * - a flip of the same page
     - A page with a flip in flight or aborted needs no return (section 7.2). A flip can start
       during the return only on a cached vector, and the last row read then finds the vector,
       so the return does not end failed. For a completed flip, the entry is recorded as
       returned at the row write, its lines go to the host, and it is freed after the response.
     - The flip of the returned page has completed, and the row holds its page in host bias.
       The entry is freed as before.
   * - a flip of another page of the vector
     - Cannot be in flight, because a flip in flight keeps its vector cached and its way pinned,
       so the row read would hit.
     - A completion waits for the return's write-back (rule 8). After the drop it writes its
       row and its own write-back, and its lines go to the host. The vector stays held even
       when that write-back succeeds.
   * - a fill of the same vector
     - A miss can start a new fill between the fourth failed fill and the last row read. If it
       writes its row first, the return finds the vector and goes on as in section 7.5. If it
       ends later, its lines look up again and go to the host, or end with SLVERR on an error.
     - The row stays cached until its way is chosen as a victim. A later refill writes the
       table's old bit into the row, and the lines of the vector still go to the host.
   * - a fill of another vector in the same set
     - The ending is a return row write, so rules 2 and 5 apply as to any return.
     - No effect.
   * - a write-back of the same vector
     - None can be outstanding. A return starts only after the previous return's write-back
       (step 1), and a flip's write-back keeps the vector cached.
     - The dropped write-back is the return's last one for the vector. A flip write-back of
       the vector follows it (rule 8).
   * - a disable or a register-port reset
     - The return completes as usual, because snoops are answered while disabled. The vector
       stays held until the core acts on an enable rise that it saw after the ending.
     - As for the failed ending.
   * - a core reset
     - The return and its fills are dropped. The table, the fallback flag and the counters are
       cleared. Software sets the block's range to host bias before it enables the block again
       (section 2.2).
     - The write-back is dropped with the reset. Otherwise as for the failed ending.

8 Return path
=============

8.1 Slots
---------

Return slots are allocated at L1 in AR order, from a ring of 128, and drained in slot order, so
replay and out-of-order returns never reorder R beats. A slot holds its line in the data
macros and its ID, last flag and error flags in flip-flops. The dispatch of a line tells its
slot what it waits for, before the request issues. The slot is complete only when every message
that its request expects has arrived, as listed below.

========================  =================================================================
Kind                      Complete when
========================  =================================================================
local                     one memory response for the slot has arrived
host                      one data (H2D data or memory response) and one GO have arrived,
                          in either order
error                     at once (unsupported AR, failed fill). An unsupported AR takes one
                          slot for each of its beats, and later requests find them taken.
========================  =================================================================

Host data (east) passes a staging register and has priority on the single write port of the
data macros. Memory responses (north) wait in a two-entry skid behind ``mem_rsp_ready``. Every
line that arrives with data is written, erroneous or poisoned ones included. The drain reads
the head slot, decodes it and feeds a four-entry R skid in front of the R output register. It
reads a slot only while it holds one of five credits, one for each skid entry and one for the
output register, and a credit returns one cycle after each R transfer. A credit comes back five
cycles after its read at the earliest, so the five credits sustain one beat per cycle, also with
``axi_rready`` toggling.

8.2 ECC
-------

Each line is encoded into eight (72,64) SEC-DED lanes before it is written, one lane per 64
data bits, and corrected after it is read. The 576-bit word is spread over the nine data
macros (section 5). A line that arrived with an error flag is not decoded. ``ERR_INJECT`` inverts one data bit (bit 0 of the line, value 1) or two data bits
(bits 0 and 1, value 2) of the first line written after each copy of the static registers. A
value of 3 injects nothing. Injection lets the testbench reach both decode outcomes.

8.3 Error outcomes
------------------

Every error ends in the outcome listed below. An SLVERR beat carries all-zero data. A beat
with several errors counts in each of their counters and is one SLVERR, except that a line
with poison or a memory error is not decoded and counts no ECC error.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Event
     - R beat
     - Counter
     - Other effect
   * - single-bit ECC error in a lane
     - OKAY, corrected
     - ``ECC_CORRECTED``
     - one count per line
   * - double-bit ECC error in a lane
     - SLVERR
     - ``ECC_UNCORRECTED``
     - one count per line
   * - H2D data with poison
     - SLVERR
     - ``POISON``
     -
   * - GO in state Error for a host read
     - SLVERR
     - ``GO_ERROR``
     - the slot still waits for its data
   * - memory error on a line read
     - SLVERR
     - ``MEM_ERROR``
     - also for a host read that returns on the memory response
   * - memory error on a fill
     - SLVERR for every line waiting on the fill
     - ``FILL_ERROR``
     - no row is written, one count per failed fill
   * - fourth failed fill of a return to host bias
     - none
     - ``RETURN_FILL_FAIL``
     - the return ends failed and answers RspIHitSE after its drain, and its vector is held
       (sections 7.5 and 7.7)
   * - unsupported AR: ``axi_arburst`` other than INCR, ``axi_arsize`` other than 3'b110,
       ``axi_araddr[5:0]`` other than 0, or a burst that crosses a 4 KB boundary
     - SLVERR for every beat
     - ``UNSUPPORTED``
     - no request issues, one count per AR
   * - GO in a state other than E or M for an ownership request
     - none
     - ``FLIP_ABORT``
     - the flip aborts and its lines go to the host (section 7.3)
   * - memory error on a write-back
     - none
     - ``WB_ERROR`` at every error
     - sent again up to four tries in all, then dropped, and the table keeps the old bit
       (section 7.3)
   * - fourth error of a return's write-back
     - none
     - ``RETURN_WB_DROP``
     - the write-back is dropped and its vector is held (sections 7.5 and 7.7)

8.4 Round-trip limit
--------------------

Let R be the port round trip in cycles, from the request handshake to the response at the
port. A slot is held for about R + 8 cycles. Four of the eight lie between allocation at L1
and the request handshake at edge 5, and about four after the response, for the port register,
the skid or staging register and the data write, until the drain reads the slot. With 128 slots the rate is therefore at most 128 / (R + 8) lines
per cycle, and one line per cycle needs R <= 120. The specified limit is 115 cycles, which
leaves 5 cycles for one update hold, the memory response skid and the R skid under a toggling
``axi_rready``. The limit is set in cycles, so its time depends on the grade, as listed below.

=========================  ============  =============================
Grade                      Core clock    Round-trip limit (115 cycles)
=========================  ============  =============================
``rrq`` to ``rrq_eco3``    900 MHz       128 ns
``rrq_1g``                 1 GHz         115 ns
=========================  ============  =============================

The 128-line buffer is the size set for the block and is the same in both grades, so longer
round trips lower the rate as shown below.

=====================================  =====================
Round trip R                           Lines per cycle
=====================================  =====================
up to 115 cycles                       1.00
150 cycles                             0.81
200 cycles                             0.62
270 cycles (300 ns at 900 MHz)         0.46
=====================================  =====================

A chip whose port round trip is 128 ns, within the limit at 900 MHz, has a round trip of 128
cycles at 1 GHz and gets about 128 / (128 + 8) = 0.94 line per cycle from the 1 GHz grade.

The sustained workload runs within the limit. The round-trip run checks the rate at round
trips of 100, 200 and 300 cycles against 128 / (R + 8), within -12% and +6%.

9 Register port and crossings
=============================

9.1 Enable and static registers
-------------------------------

The register file is in the ``cfg_clk`` domain. It holds the enable bit, the four windows, the
table base, the D2H credit count, the local request limit and the error-injection control. The
status counters are read back from the core. Every writable register other than ``CTRL`` is
static. The register map is in the Proxima-RRQ interface, section 7.

The core acts on a rise of the enable only when it is idle. It then copies the static
registers, with the window offsets formed from them, reloads the D2H credit count, arms the
error injection, clears the failed vectors recorded before it saw the rise (section 7.7) and
clears the tags, and it accepts ARs after the clear. A rise seen while the core is still busy
from an earlier disable takes effect when it becomes idle. A register-port reset withdraws a
rise that the core has not yet acted on (section 2.4). After a core reset the core acts only on
a rise that it sees after the reset, so with the enable high it stays disabled until software
writes the enable to 0 and back to 1. With the enable low, ``axi_arready`` is low. ARs
accepted before the disable are split and completed, flips in flight complete or abort, and
snoops are answered as usual.

The core is idle when no AR is being split, no line is in the pipeline, the replay queue or an
issue queue, no fill, flip, write-back or return to host bias is in progress, every D2H credit
has been returned, and the return buffer holds no slot. It reports idle once it has been idle
and disabled for 4 ``clk`` cycles.

A write to a static register is refused with ``reg_err`` while ``CTRL.enable`` is 1, and while
the core does not report disabled and idle for the latest disable. The report follows the core,
so it falls again while a disabled core works, on a return to host bias started by a snoop for
example, and static writes are refused meanwhile. Each write that changes
``CTRL.enable`` from 1 to 0 toggles a sequence bit, which the core echoes in its idle report,
so a report from before the latest disable cannot open the static registers. ``STATUS[1]``
shows whether they are open.

9.2 Crossings
-------------

Only the signals listed below cross between the two clocks. Every crossing path is bounded to
one ``clk`` period of the grade in the constraints, 1.111 ns in ``rrq`` to ``rrq_eco3`` and
1.000 ns in ``rrq_1g``.

===================================  ===========  ========================================================
Signal                               Direction    Method
===================================  ===========  ========================================================
enable, sequence bit                 cfg to clk   two-flop synchronizers
static registers                     cfg to clk   copied when the core acts on the synchronized enable
                                                  rise, stable because static writes are refused meanwhile
                                                  and a register-port reset clears them one ``cfg_clk``
                                                  cycle after the enable
idle report, sequence echo           clk to cfg   two-flop synchronizers
counter and status snapshot          clk to cfg   four-phase request and acknowledge, each through a
                                                  two-flop synchronizer, data held while the request is high
===================================  ===========  ========================================================

The core changes the sequence echo only while its idle report is low, and raises the report no
earlier than five cycles after the echo changes, so the register port never pairs a new echo
with an old report. A sequence value that differs from the echo takes the report low first,
which is the case after a register-port reset that finds the core idle with an echo of 1. The
pair is therefore safe whatever the skew between its two synchronizers and whatever the pace of
the register accesses. The report reaches the register port within 4 ``cfg_clk`` cycles of a change in
the core. A disable, an enable and a second disable take at least three register accesses
(60 ns), so a one-bit sequence value is enough.

The counter handshake runs without pause. The register port raises the request, and the core
captures all twelve counters and the three status bits of section 9.3 into a hold register when
it sees the request and raises the acknowledge. The register port copies the hold register when it sees the acknowledge and then
lowers the request, so the hold register is stable while it is copied. The register port raises
the next request only while the synchronized acknowledge is low. The core's acknowledge and hold
register have no reset, so the handshake recovers from a reset of either side.

9.3 Status counters and bits
----------------------------

Twelve event counters and three status bits are read back from the core. The core captures all
fifteen values in one ``clk`` cycle into the hold register of the snapshot handshake (section
9.2), and the register port copies them together. Every snapshot therefore shows one cycle of
the core. A read of a counter or of ``STATUS[4:2]`` returns the latest completed snapshot. A
snapshot is taken about every 6 ``cfg_clk`` cycles and reaches the register port about 3
``cfg_clk`` cycles after the core captures it, so a read is up to about 9 ``cfg_clk`` cycles old.

The counters are kept in ``clk``. Each is 16 bits wide and saturates at 65,535. The core reset
clears them, and nothing else does. The counters are listed below.

=====================  ============================================================
Counter                Counts
=====================  ============================================================
``ECC_CORRECTED``      lines with a corrected lane and no uncorrectable lane
``ECC_UNCORRECTED``    lines with an uncorrectable lane
``POISON``             H2D data messages with poison
``GO_ERROR``           host reads whose GO has the Error state
``MEM_ERROR``          line reads that returned a memory error
``FILL_ERROR``         fill tries that returned a memory error
``UNSUPPORTED``        unsupported ARs (section 8.3)
``FLIP_DONE``          flips completed
``FLIP_ABORT``         flips aborted
``WB_ERROR``           write-back tries that returned an error, of flips and returns
``RETURN_FILL_FAIL``   returns to host bias ended after ``RETURN_FILL_TRIES`` failed fills
``RETURN_WB_DROP``     write-backs of returns to host bias dropped after four errors
=====================  ============================================================

In release 1.0 ``WB_ERROR`` counted only the dropped write-backs. From release 1.1 it counts
every failed try, so a dropped write-back adds four. ``RETURN_FILL_FAIL`` and ``RETURN_WB_DROP``
count the errors that enter a vector in the table of failed vectors (section 7.7), also when the
vector is already held or the table is full. Their addresses are in the Proxima-RRQ interface,
section 7.

The status bits of release 1.2 are listed below. ``STATUS[1:0]`` keep the meaning and timing of
release 1.1 (section 9.1).

====  ================  ======================================================================
Bit   Name              Value
====  ================  ======================================================================
2     ``FALLBACK``      fallback flag of the table of failed vectors (section 7.7)
3     ``FAILED_HELD``   at least one failed vector held, the OR of the four valid bits
4     ``CORE_ENABLED``  core enabled, from the cycle after the one in which it acts on an
                        enable rise until it acts on the disable
====  ================  ======================================================================

The core acts on an enable rise in one cycle, in which it copies the static registers, clears
the failed vectors and the fallback flag recorded before it saw the rise, and starts the tag
clear (section 9.1). The
table still holds its old entries in that cycle, so ``CORE_ENABLED`` is captured as 0 there, and
no snapshot pairs ``CORE_ENABLED`` = 1 with a flag from before the clear. A disable leaves the
table as it is. After it ``STATUS[4]`` reads 0 and ``STATUS[3:2]`` keep their values until the
next enable rise that the core acts on, except that a new error of section 7.7 can still set
them, because returns and write-backs go on while the block is disabled.

After software writes ``CTRL.enable`` to 0, it must wait until ``STATUS[4]`` reads 0 before it
writes the enable to 1 again. After it writes ``CTRL.enable`` to 1, it must wait until
``STATUS[4]`` reads 1 before it trusts ``STATUS[3:2]`` (Proxima-RRQ design review, finding S4).
Until then the bits show the table from before the enable. The first wait is needed because a
snapshot taken before the core saw a quick disable still shows ``STATUS[4]`` = 1 with the old
flags, and it can arrive after the new enable write. Snapshots arrive in the order in which they
are taken, so once a read shows ``STATUS[4]`` = 0, no later read shows a snapshot from before the
disable. The idle report behind ``STATUS[1]`` crosses on another synchronizer, so ``STATUS[1]``
alone does not give that order. The core acts on the rise only once it is idle, and snoops still
start returns to host bias while the block is disabled, so the wait can last as long as the
snoop response bound of section 7.6 (about 71 us at 900 MHz and 64 us at 1 GHz).

The two resets act on the status bits as listed below.

* A register-port reset clears the copy in ``cfg_clk``. ``STATUS[4:2]`` then read 0 until the
  first snapshot after the reset arrives, as the counters do (section 2.4).
* A core reset clears the core's enable, the table and the fallback flag, so every snapshot
  taken once the reset has passed its synchronizer shows 0 in all three bits. Snapshots taken in
  the first 2 to 3 ``clk`` cycles after ``rst_n`` falls still show the old bits. The copy in ``cfg_clk`` is not cleared, and
  it shows the latest completed snapshot until one taken in the reset arrives. ``STATUS[4]``
  rises again once the core acts on an enable rise that it sees after the reset (section 9.1).

10 Floorplan
============

10.1 Outline
------------

The core is a rectangle twice as wide as it is tall. It was sized at RTL freeze from the
synthesized standard-cell area and the macro area at a starting utilization of 53%, and is
fixed since then at 238.14 x 119.34 um (4410 sites by 442 rows), inside a die of 242.46 x
123.66 um (29,982.6 um2). The floorplan step takes these dimensions as given, so that a later
netlist keeps the outline, and reports the starting utilization of the current netlist. Before
synthesis, the estimate of section 6.1 (8,300 um2 of cells) gave 233 x 116 um.

10.2 Sizes at the first synthesis
---------------------------------

``REPLAY_DEPTH`` was to be set within 8 to 32 to come nearest 50,000 cells, and the estimate
before synthesis, 53,000 cells at a depth of 16, was too low. The first synthesis, made before
the return to host bias was built, gave the cell counts below for three depths, and
``REPLAY_DEPTH`` was set to 8. The figures are synthesis figures, except the standard-cell area
and the outline, which come from the floorplan step of the latest flow run.

=================================  ===================  ======================================
Figure                             Planned              Synthesis
=================================  ===================  ======================================
``REPLAY_DEPTH``                   16                   8
standard cells, depth 8            not planned          60,278, and 65,974 with the return to
                                                        host bias
standard cells, depth 16           53,000               61,952
standard cells, depth 32           not planned          65,977
flip-flops                         15,000 (depth 16)    18,041 at depth 16, 17,401 at depth 8
                                                        with the return to host bias
standard-cell area                 8,300 um2            9,026 um2 (depth 8, floorplan step)
macro area                         6,023 um2 (LEF)      6,023 um2 (LEF)
starting utilization               53%                  53%
core outline                       233 x 116 um         238.5 x 119.1 um
=================================  ===================  ======================================

10.3 Regions
------------

The regions follow the data flow from west to east, as listed below.

==========================  ====================================================================
Region                      Contents
==========================  ====================================================================
west band, full height      AR intake and split, R output registers, R skid, ECC decode
centre west, full height    the nine data macros in three columns of three, pins facing west to
                            the decode side, a pin channel beside each column
centre east, south edge     tag and bias macros side by side, pins facing the lookup logic
centre east                 lookup pipeline, flip tracker, replay queue, issue queues, return
                            staging and ECC encode
north edge                  memory request pins above the issue logic, memory response pins
                            above the data macros
east band                   CXL port registers, D2H request queue, snoop responder
south-west corner           clock and reset entry, register port and its ``cfg_clk`` logic,
                            scan ports
==========================  ====================================================================

Every macro has all its signal pins on its west edge (x = 0) in the LEF, on M4, so the data
macros stand in R0 to face west. A column of three data macros is 100.8 um tall, which leaves
18.3 um of the 119.1 um height for halos and the channels at the ends. The bias macro is 84 um
tall and leaves 35.1 um above it for lookup logic. Macros stand on the placement grid with halos, and a macro edge that
faces a channel leaves at least the pin depth that its fan-out needs. The 512-bit H2D data bus
from the east edge crosses the lookup region to the data macros, and the 512-bit memory
response drops onto them from the north. A pipeline register on either bus is placed by the
floorplan script where wire delay needs it.

10.4 Pins
---------

Pins stand on M4 on the west and east edges and on M5 on the north and south edges (both 48 nm
pitch). The table below sets the pin count of each edge against its tracks.

============  ========  ==============  =======  ==========================
Edge          Length    Tracks          Pins     Length at every 2nd track
============  ========  ==============  =======  ==========================
west          119.1 um  2,480 (M4)      601      58 um used
east          119.1 um  2,480 (M4)      692      66 um used
north         238.5 um  4,967 (M5)      636      61 um used
south-west    corner    M5 and M4       97       9 um used
============  ========  ==============  =======  ==========================

The 523 memory response pins lie above the data macros, and the 113 memory request pins above
the issue logic.

11 Clock, power and test
========================

11.1 Clock tree
---------------

The clock tree is rooted at the south-west corner. Insertion delay must stay within 350 ps and
skew within 80 ps at SS. Every register on a port path lies within 5% of the period (56 ps at
900 MHz, 50 ps at 1 GHz) of the mean arrival of its port group. The return registers on the east
edge and the data macros sit on the longest branches, about 350 um from the corner. An LVT tree
with a clock gate on the branch reaches 335 to 375 ps there. The trunk therefore runs from the corner towards the centre
on M6 and M7 with a non-default rule and SLVT buffers. The east-edge port registers and the data
macros' clock pins are not gated, and the SRAM clock pins hang on the register tree. The frozen
design keeps its own targets of 320 ps insertion and 70 ps skew, so the kit update's added wire
load (about 10 ps) still fits under the limits.

The planned budget of the longest branch is listed below. It is an estimate until the clock
report after clock tree synthesis replaces it.

=========================================================  =========
Segment                                                    Budget
=========================================================  =========
entry buffer at the corner                                 30 ps
trunk, six SLVT stages over 350 um of M6 and M7 (NDR)      150 ps
three distribution levels to the sink                      105 ps
total (no clock gate on this branch)                       285 ps
frozen target                                              320 ps
limit                                                      350 ps
=========================================================  =========

11.2 Power grid and IR drop
---------------------------

Signals route on M1 to M7. M8 and M9 carry only power, and the block's supply pins are its M9
straps. The grid has M1 and M2 rails, M5 and M6 straps (the M5 straps also cross the macros' M4
supply pins), and an M8 and M9 mesh. Static IR drop must stay within 3% per rail at SS, which is
18.9 mV at 0.63 V. The macros are taken at the figures below, which for the 1 GHz grade are
scaled from those of 900 MHz. The standard cells are taken from the workload run's activity.

==============================  ==========  ========  ========
Macro                           Instances   900 MHz   1 GHz
==============================  ==========  ========  ========
``fakeram7_256x256`` (bias)     1           6 mW      6.67 mW
``fakeram_256x64`` (tag)        1           2 mW      2.23 mW
``fakeregfile_128x64`` (data)   9, each     2.5 mW    2.78 mW
==============================  ==========  ========  ========

At 900 MHz the eleven macros take 30.5 mW in all or 48 mA, of which the data macros draw 36 mA in
the centre-west band.

The block is one level, so the whole 3% is its own, measured from its M9 straps. The chip's drop
above the straps lies outside this limit. The drop is shared between the layers of the grid as
listed below.

====================================  =========  =========
Part of the grid                      Share      Drop
====================================  =========  =========
M8 and M9 mesh and vias               0.6%       3.8 mV
M5 and M6 straps and vias to M2       0.9%       5.7 mV
M1 and M2 rails                       1.5%       9.4 mV
total                                 3.0%       18.9 mV
====================================  =========  =========

11.3 Scan and clock gating
--------------------------

Full scan uses mux-D scan flip-flops in eight chains. Chains 0 to 6 hold the ``clk`` domain,
and chain 7 the ``cfg_clk`` domain, so no chain crosses clocks. In the latest flow run chains 0
to 6 hold 2,411 or 2,412 flip-flops each and chain 7 holds 523, so a load takes 2,412 shift
cycles (24.1 us at 100 MHz). The chains are stitched after placement, so ``scan_out`` is tied to
0 in the RTL. In the layout each ``scan_out`` bit is gated by ``scan_en``, so it is 0 in
``func`` as in the RTL. No chain ends on the first stage of a synchronizer.
Clock gates are the kit's integrated clock gate ``ICGx1_ASAP7_75t_R`` behind ``rrq_clock_gate``,
with the test enable on ``scan_en``. SLVT cells stay at or below 35% of all cells, and LVT is
unrestricted.

11.4 Spare cells
----------------

The functional ECO of release 1.1 places a reserve of spare cells for later metal fixes. It
holds 400 plain gates in 25 groups of 16, 32 scan flip-flops (``SDFHx1``) and 50 tie cells
(``TIELOx1``), all RVT, with instance names starting ``spare_``. Each group holds the gates
listed below. The kit has no 2-input mux, so AOI22 takes its place.

============  =========
Gate          Per group
============  =========
``INVx1``     2
``INVx2``     1
``BUFx2``     2
``NAND2xp5``  2
``NAND2x1``   1
``NOR2xp67``  2
``NOR2x1``    1
``AND2x2``    1
``OR2x2``     1
``XOR2xp5``   1
``AOI22xp5``  2
total         16
============  =========

The groups are shared among the bins of a 6 x 3 grid over the core in proportion to the
standard cells of each bin, with the cells of the flip tracker, the issue queues and the bias
cache counted four times. The two bins over the bias macro receive none. Every input is tied
low through the tie cells, including the clock pins of the flip-flops, and every output is left
open. The gates and tie cells carry ``dont_touch``. The flip-flops do not, because a
``dont_touch`` flip-flop stops the clock tree tool when a later ECO clocks it.

The reserve was sized from the release 1.1 patch, which added about 3,600 gates in one region,
so a typical metal fix of a few tens of gates fits in one or two groups. Spare cells are not
counted in any cell figure of this specification.

The 1 GHz grade (section 14) places the same reserve in its own flow from the first build, after
the scan chains are stitched and ahead of any repair, so that its starting utilization counts
the spares. The gates and tie cells are shared among the bins as above. The 32 flip-flops are
shared by the registers of each bin, with at least one in every bin that holds registers and two
in each of the four south-west bins (``r0c0``, ``r0c1``, ``r1c0`` and ``r1c1``, rows counted from
the south and columns from the west), where the register file and the clock entry stand. Every
bin that receives flip-flops also receives at least one group. The spare flip-flops stay off the
scan chains until an ECO uses one.

11.5 Metal-only ECO of release 1.2
----------------------------------

Release 1.2 is patched on the released routed layout of release 1.1 with the spare cells of
section 11.4 alone, and is signed off as the level ``rrq_eco3``. No cell is added, removed,
resized or moved, and only metal and vias change. The patch is built from spares as listed
below.

* three hold bits in ``clk``, loaded with the counter snapshot
* three copy bits in ``cfg_clk``, loaded with the counter shadows
* the OR of the four valid bits of the table of failed vectors, and the mask of the enabled bit
  in the clear cycle
* the read path of ``STATUS[4:2]``

Each new flip-flop is clocked from a leaf of its own clock's tree and stitched into a scan chain
of its own clock. The hold bits go into chains 0 to 6 and the copy bits into chain 7. The spare
flip-flops keep their spare names.
The crossing constraints and the crossing entries of the sign-off therefore name them beside the
shadow registers, with the same reason (Proxima-RRQ constraints, sections 5 and 7).

Only the patch's nets are routed, and every other net is kept as released, because the released
hold margin at FF leaves no room for moved wires and no hold buffer can be added. A new clock
branch joins its leaf without rewiring it. A clock pin far from its leaf is driven through a
spare buffer, and so is a new scan link that is too short for shift hold. A change that does
not fit the spares is recorded as not metal-only (Proxima-RRQ design review, findings S1, S2 and
S5). The spare map, the nets rerouted, the hold before and after and the clock slews and skews
are given in the record of the metal-only ECO (Proxima-RRQ runs).

12 Kit update
=============

After the first full sign-off, a script applies the late kit release to a copy of the installed
kit at build time. The release makes the changes below.

* It bans every one-third-drive cell (``*xp33``) in the three Vts, the AOI and OAI gates with a
  three-input group (``AOI3*``, ``OAI3*``) and the smallest integrated clock gate (``ICGx1``).
* It raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7, in both the optimization
  RC and the extraction rules.

The frozen design uses the kit as released before the update, so its don't-use list holds only
cells that the flow itself cannot use, each with its reason. The ECO script works on the frozen
routed database. It replaces every banned instance, including every clock gate, which becomes
``ICGx2_ASAP7_75t_R``, and repairs timing under the new capacitance. It must show no banned
instance left, every target met at the same limits, and macro placement, pins and outline
unchanged. The frozen RTL and scripts stay as they are, so the frozen database still rebuilds.

The 1 GHz grade is built on the updated kit from its first step. The banned cells are don't-use
in synthesis and in every repair, and the raised wire capacitance is used in every stage,
synthesis included (section 14.1).

13 Known limits
===============

The block has the limits listed below. Release 1.1, a change after the freeze (section 1),
removed two limits of release 1.0: the fill of a return to host bias that was retried without
limit, and the old bit left in the table by a return's write-back dropped after four errors.
Release 1.2 made the fallback and the presence of a held vector visible at the register port.

* The snoop response queue holds eight snoops and has no credit of its own. It relies on the
  link layer advertising eight H2D request credits (Proxima-RRQ interface, section 4.3), and an
  overflow is caught only by an assertion in simulation.
* Every snoop inside a window to a page without a flip entry takes an update-port operation,
  and up to four fills when its vector is not cached, one return at a time. Responses behind it
  wait, within the bound of section 7.6.
* The table of failed vectors holds four vectors. An error on a fifth vector sets the fallback
  flag, and until the next enable rise or core reset every line inside a window is read from
  the host and no flip starts (section 7.7).
* The failed vectors themselves cannot be read at the register port. ``STATUS[3:2]`` show
  whether a vector is held and whether the fallback is active, but not which vectors, so
  software restores the table of the whole range through a disable and an enable (sections 4
  and 9.3). ``RETURN_FILL_FAIL`` and ``RETURN_WB_DROP`` count the failures of returns since the
  last core reset.
* A held vector stays held after a later write-back of the vector succeeds, and lines of its
  pages, device-bias pages included, are read from the host until the table is cleared.
* A flip write-back dropped after four errors holds its vector as failed (section 7.3), so every
  page of the vector is read from the host until the table is cleared. It has no counter of its
  own and shows only as four counts in ``WB_ERROR``.
* Lines that an aborted flip already owns stay recorded by the host as held by the device until
  the host snoops them (section 7.3).
* A fill that finds no allowed way tries again at its next turn on the update port, and each
  try holds L1 for two cycles.
* Synthesis warns about the three assertions that arm the simulation checks at the first reset,
  because their pass action writes a flag. The flag exists only for simulation, so that nothing
  is judged before the reset synchronizer is defined, and synthesis builds no logic for it.

14 The 1 GHz grade
==================

14.1 Grade
----------

The level ``rrq_1g`` is the 1 GHz speed grade of the block, added in release 2.0. It is a new
place and route of main's RTL at a core clock of 1.000 ns. That RTL keeps the ports and
registers of release 1.2 and mends eight faults of its function (section 1). Release 1.2 (``rrq_eco3``) stays the 900 MHz grade. Both grades have the same outline,
pins and macro placement, so a chip that changes grade changes only the abstract, the timing
models and the netlist (Proxima-RRQ integration notes, section 13).

The items below are the same in both grades.

* the ports and the registers, ``STATUS[4:2]`` included
* the die of 242.46 x 123.66 um, the core of 238.14 x 119.34 um, the signal pins and the macro
  placement (section 14.2)
* ``cfg_clk`` at 10 ns, both clocks at 10 ns in ``shift``, and the uncertainty of 35 ps for
  setup and 8 ps for hold
* the port budgets in picoseconds (section 3)
* the limits of insertion delay, skew, IR drop and SLVT share (section 11) and the device-bias
  hit latency of 7 cycles (section 6.7)
* the eight scan chains, the settings of the power grid and the spare reserve of section 11.4

The grade differs from release 1.2 in the points below.

* The RTL mends the faults of findings F1 to F9 of the Proxima-RRQ design review. The behaviour
  that software sees changes in two points: after a core reset with ``CTRL.enable`` at 1 the
  core waits for a new enable rise (section 9.1), and the enable rise keeps the failed vectors
  recorded after the core saw it (section 7.7).
* The core clock is 1.000 ns in ``func``, and the crossing bound is one such period (section
  9.2).
* The layout is built on the updated kit from synthesis on (section 12). The RTL instantiates
  ``ICGx1_ASAP7_75t_R`` as its clock gate, which the kit update bans, so the netlist holds larger
  clock gates of the kit.
* The spare cells are placed by the level's own flow from the first build (section 11.4).
* The macro pin blockages of the detailed route are built from each macro's placement transform.
  The flows of releases 1.0 and 1.1 turned each pin box about the macro's location instead,
  which is wrong on the mirrored bias macro. All 523 blockages of that macro fell in a strip
  0.024 um wide west of it, and the held route of release 1.2 made none (Proxima-RRQ runs, record
  of run 12). The flow of ``rrq_1g`` also checks that each transformed pin box lies inside its
  macro, and stops otherwise.
* Hold from the inputs is repaired for the fast timing model before detailed routing (section
  14.2).
* A repair stage on the routed database repairs the last slew, setup and hold misses on
  extracted wires. Cells already placed are held in place, and only the nets that change are
  routed again. In the build of the mended RTL it cleared 498 slew violations, 231 of them at
  the CXL data input registers (run 18).

The sign-off figures of ``rrq_1g`` are given in the README's targets table and in the record of
run 18 (Proxima-RRQ runs).

14.2 Drop-in
------------

The grade is a drop-in for release 1.2. The floorplan step reads release 1.2's final DEF, as
rebuilt in that release's own tree, and takes from it the die, the layer, shape and place of
every signal pin and the place and orientation of every macro. It checks the die and every pin
shape against the DEF and stops on any difference.

The chip balances its clock tree against the mean clock arrival at the port registers (section
3). That mean must stay within 25 ps of release 1.2's at each corner, so that the chip's tree
needs no change. The own check ``make check-drop-in`` measures it on the hand-off parasitics, one
corner per session, against the sign-off figures of release 1.2 listed below.

======  ==================================  ==========
Corner  Release 1.2, mean arrival of clk    Allowed
======  ==================================  ==========
SS      229.9 ps                            +/- 25 ps
TT      181.7 ps                            +/- 25 ps
FF      156.2 ps                            +/- 25 ps
======  ==================================  ==========

The timing models are made without input drivers and with a zero minimum input delay. Hold from
the inputs is repaired in that view at FF in a stage of its own before detailed routing, with the
fast views alone and with the paths launched by registers and macros left out, so that only the
input paths take buffers, with a margin of 25 ps. The repair on the routed database speeds up
the long CXL data input nets to clear their slew and takes most of that margin, so the fast
timing model of the mended RTL's layout keeps +6.5 ps (run 18). It needs no minimum input delay
from the chip. ``make check-drop-in`` requires the worst input hold slack of that model, over
both clocks, to stay above zero.

14.3 Area
---------

The core is fixed, so the netlist of the 1 GHz grade must fit the core of release 1.2. The
starting utilization of the synthesized netlist of the mended RTL with the spare cells is 54.51%
(run 18), within release 1.0's band of 53% +/- 2% (section 10.2). The scan netlist with the spare
cells, as placed, fills 61.64% of the core, because the scan swap replaces each flip-flop by its larger
scan twin.
Release 1.0's figure of 53% also left the scan twins out.

14.4 Timing classes
-------------------

The mended RTL closes at 1.000 ns without a pipeline change. The flow's timer read the worst
slacks below at SS after placement, before any repair, in the builds of runs 17 and 18, which
give the same figures. Three classes start negative.

===========================================  ===========
Timing class                                 Worst slack
===========================================  ===========
memory ready into the local limit            -117.4 ps
memory ready into the outstanding count      -77.9 ps
snoop address into the snoop compare stage   -59.9 ps
return staging into the data macros          +17.0 ps
window compare                               +33.0 ps
issue offer registers                        +42.6 ps
tag macro read                               +69.9 ps
owned map                                    +69.9 ps
bias macro read                              +99.3 ps
page compare against the flips               +160.9 ps
===========================================  ===========

Placement and sizing, with the repairs after placement, after the clock tree and after routing,
closed every class. No pipeline cycle was added, so the device-bias hit latency of section 6.7
keeps its limit of 7 cycles. The final slacks are in the record of run 18 (Proxima-RRQ runs).

14.5 Round trip
---------------

The round-trip limit stays 115 cycles and the return buffer keeps its 128 lines, so the limit in
time is shorter at 1 GHz, and a chip with a longer port round trip gets less than one line per
cycle from the 1 GHz grade (section 8.4).
