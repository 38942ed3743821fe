=====================
Proxima-RRQ interface
=====================

1 Conventions
=============

This document gives what is seen at the ports and registers of ``rrq``, the Proxima-RRQ read
requester. Its function, pipeline and rules are in the Proxima-RRQ specification. All signals
are active high except ``rst_n`` and ``cfg_rst_n``. Every output comes straight from a
flip-flop, and every input is registered on entry.

The ``axi_`` channels and the two ``mem_`` channels use valid and ready. A transfer happens at
the rising edge at which both are sampled high. A sender holds valid and the payload stable
until the transfer, and the block never makes its own valid outputs wait for a ready input.
The CXL channels carry no ready. Each is a valid with one message per cycle, and the D2H
request channel is paced by credits.

The ports of a domain are in reset from 2 to 3 of its cycles after its reset is asserted until
2 to 3 of its cycles after the reset is released, because each reset pin passes a two-flop
synchronizer. The domain runs on in the cycles after the assertion, so its outputs take their
reset values by the third edge, and a transfer made in those cycles is dropped by the reset.
This holds for ``rst_n`` with ``clk`` and for ``cfg_rst_n`` with ``cfg_clk``. In the port tables, the column "In
reset" gives the value that an output takes in reset, or what happens to an input. An output
marked "held" is a data field that is used only while its valid is high and keeps no defined
value in reset. Minimum reset lengths and the effect of one domain's reset on the other are
in the Proxima-RRQ specification, section 2.

2 Clock, reset and scan ports
=============================

The clock, reset and scan ports are listed below. They stand on the south edge next to the
south-west corner.

=============  ===  ====  ==========  =============================================================
Port           Dir  Bits  In reset    Description
=============  ===  ====  ==========  =============================================================
``clk``        in   1                 core clock in ``func``, 1.111 ns (1.000 ns in ``rrq_1g``), 10 ns
                                      in ``shift``
``rst_n``      in   1                 core reset, asserted low at any time, synchronized in ``clk``
``cfg_clk``    in   1                 register port clock, 10 ns, asynchronous to ``clk``
``cfg_rst_n``  in   1                 register port reset, asserted low at any time, synchronized
                                      in ``cfg_clk``
``scan_en``    in   1     none        scan shift enable, 0 in ``func``, also the clock-gate test
                                      enable
``scan_in``    in   8     none        scan chain inputs, chain k on bit k
``scan_out``   out  8     0           scan chain outputs, chain k on bit k, tied 0 in the RTL and
                                      gated by ``scan_en`` in the layout
=============  ===  ====  ==========  =============================================================

Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``cfg_clk``. In ``shift``, both clocks run
at 10 ns, ``scan_en`` is 1 and both resets are held high.

3 AXI4 read port
================

3.1 Signals
-----------

The AXI4 read port stands on the west edge, in the ``clk`` domain, with an external budget of
445 ps. Its signals are listed below.

=================  ===  ====  ============  ==================================================================
Port               Dir  Bits  In reset      Description
=================  ===  ====  ============  ==================================================================
``axi_arvalid``    in   1     ignored       AR valid
``axi_arready``    out  1     0             AR ready (section 3.2)
``axi_araddr``     in   52                  byte address of the first beat (section 3.2)
``axi_arid``       in   8                   AR ID
``axi_arlen``      in   8                   beats minus 1 (1 to 256 beats)
``axi_arsize``     in   3                   3'b110 (64 bytes) is supported
``axi_arburst``    in   2                   2'b01 (INCR) is supported
``axi_aruser``     in   1                   flip hint for every line of the AR
``axi_rvalid``     out  1     0             R valid
``axi_rready``     in   1     ignored       R ready
``axi_rdata``      out  512   held          line data, all zero on an SLVERR beat
``axi_rid``        out  8     held          ``axi_arid`` of the beat's AR
``axi_rresp``      out  2     held          2'b00 OKAY, 2'b10 SLVERR
``axi_rlast``      out  1     0             1 on the last beat of each AR
=================  ===  ====  ============  ==================================================================

3.2 Behaviour
-------------

An AR of ``axi_arlen`` + 1 beats is split into as many 64-byte lines. Line k of the AR has line
address ``axi_araddr[51:6]`` + k. Each line returns as one R beat carrying the whole line.
R beats leave in AR order and line order, whatever their IDs, and ``axi_rlast`` marks the last
beat of each AR.

An AR is unsupported when ``axi_arburst`` is not 2'b01 (INCR), ``axi_arsize`` is not 3'b110,
``axi_araddr[5:0]`` is not 0, or the burst crosses a 4 KB boundary. It is accepted and
answered with ``axi_arlen`` + 1 SLVERR beats, without any request on the other ports, and it
counts once in ``UNSUPPORTED``. A supported AR therefore carries at most 64 lines. The other
error outcomes are in the Proxima-RRQ specification, section 8.3.

``axi_arready`` is 0 in reset, while ``CTRL.enable`` is 0, until the core has acted on the
latest enable rise, and during each tag clear (256 cycles). At other times it can also be low
while the line splitter holds an AR in waiting or while no return slot or replay entry is free,
so a testbench must not assume it high. With ``axi_rready`` at 1 and a round trip within the
limit of the Proxima-RRQ specification, section 8.4, the port sustains one line request and one
R beat per cycle for ARs of many lines.

4 CXL.cache port
================

4.1 Signals
-----------

The CXL.cache port stands on the east edge, in the ``clk`` domain, with an external budget of
610 ps. Its signals are listed below.

==========================  ===  ====  ============  ===================================================
Port                        Dir  Bits  In reset      Description
==========================  ===  ====  ============  ===================================================
``cxl_d2h_req_valid``       out  1     0             D2H request, one per cycle, only with a credit
``cxl_d2h_req_opcode``      out  5     held          5'b00011 RdShared, 5'b00101 RdOwnNoData
``cxl_d2h_req_addr``        out  46    held          host physical line address [51:6]
``cxl_d2h_req_cqid``        out  12    held          section 4.2
``cxl_d2h_req_credit``      in   1     ignored       one D2H request credit returned in this cycle
``cxl_h2d_rsp_valid``       in   1     dropped       H2D response
``cxl_h2d_rsp_opcode``      in   4                   4'b0100 GO
``cxl_h2d_rsp_state``       in   4                   GO state, section 4.2
``cxl_h2d_rsp_cqid``        in   12                  cqid of the request
``cxl_h2d_data_valid``      in   1     dropped       H2D data, a whole 64-byte line in one cycle
``cxl_h2d_data_cqid``       in   12                  cqid of a RdShared
``cxl_h2d_data_poison``     in   1                   poisoned line
``cxl_h2d_data_data``       in   512                 line data
``cxl_h2d_req_valid``       in   1     dropped       snoop, at most one per cycle
``cxl_h2d_req_opcode``      in   3                   3'b001 SnpData, 3'b010 SnpInv, 3'b011 SnpCur
``cxl_h2d_req_addr``        in   46                  host physical line address [51:6]
``cxl_h2d_req_uqid``        in   12                  snoop ID
``cxl_d2h_rsp_valid``       out  1     0             snoop response, never blocked
``cxl_d2h_rsp_opcode``      out  5     0             5'b00100 RspIHitI, 5'b00101 RspIHitSE
``cxl_d2h_rsp_uqid``        out  12    0             ``cxl_h2d_req_uqid`` of the snoop
==========================  ===  ====  ============  ===================================================

4.2 Encodings
-------------

The cqid of a D2H request names what it is for, as listed below. Responses and data return the
cqid as sent.

=============  =============================================  ========================================
Request        cqid                                           Sent for
=============  =============================================  ========================================
RdShared       ``{5'b00000, slot[6:0]}``                      a host line or a host-bias line
RdOwnNoData    ``{1'b1, 1'b0, entry[3:0], line[5:0]}``        line ``line`` of the page of flip
                                                              entry ``entry``
=============  =============================================  ========================================

The address of a RdOwnNoData is the flip's host page with ``line`` in bits [11:6]. The GO
states are decoded as listed below.

==========  ========  ==================================  ==================================
State       Code      After RdShared                      After RdOwnNoData
==========  ========  ==================================  ==================================
I           4'b0011   OKAY                                flip aborts
S           4'b0001   OKAY                                flip aborts
E           4'b0010   OKAY                                line owned
M           4'b0110   OKAY                                line owned
Error       4'b0100   SLVERR, counts ``GO_ERROR``         flip aborts
==========  ========  ==================================  ==================================

The host sends no other state code. An aborted flip counts once in ``FLIP_ABORT``. The snoop
response is RspIHitSE when the snoop takes a line that the block counts as owned, that is an
owned line of a flip in flight, or a line of a device-bias page, which the snoop returns to
host bias. A return whose table fill fails four times, so that the page's bias is unknown, is
also answered with RspIHitSE (Proxima-RRQ specification, section 7.5). Every other snoop is
answered with RspIHitI. The block holds no line data, so it
answers every snoop opcode in the same way.

4.3 Behaviour
-------------

Host reads and ownership requests share the request channel. When both are waiting and a credit
is available they alternate, except that no ownership request is sent while a host read that was
queued before the latest flip started, or the read of the line that started it, is still
waiting (Proxima-RRQ specification, section 7.4, rule 12). The credit count starts from ``D2H_CREDITS`` (0 counts as 1)
whenever the core acts on an enable rise, falls by one with each request and rises by one with
each cycle in which ``cxl_d2h_req_credit`` is high. A request is sent only while the count is at
least 1, so the requests outstanding never exceed the credits given.

Every snoop gets exactly one response, in snoop order. A snoop that needs no return to host
bias, with no earlier response waiting, is answered two cycles after it is registered. A
snoop inside a window to a page whose flip has completed, or that has no flip entry, is checked
through a return to host bias. Its response, and those behind it, wait until the bias row has
been read and written, after up to four fills when the vector is not cached, and until the
local reads already sent for the page have left for memory (Proxima-RRQ specification, section
7.5). A failed table fill or write-back never holds a response for ever, and no response waits
on a GO.
Snoops are answered while the block is disabled as well. The Proxima-RRQ specification, section
7.6, bounds the time to each response.

The block relies on the host for the points below.

* Each RdShared gets exactly one GO and exactly one data message, in either order, also when
  the GO carries the Error state. For a line of device-attached memory, the data can come on the
  memory response instead of H2D data (section 5.3).
* Each RdOwnNoData gets exactly one GO and no data.
* The host sends no snoop to a line ahead of a GO that it has already sent for that line.
* The host answers the block's requests without waiting for the response to a snoop of another
  line.
* The link layer advertises 8 H2D request credits to the host, and returns one when the block
  sends a snoop response, so at most eight snoops are unanswered at a time. The snoop response
  queue has eight entries and no credit of its own, and its overflow is caught only by an
  assertion in simulation.
* The host sends no message for a cqid that is not outstanding, no H2D opcode other than GO,
  and no more credits than the block has used.
* The link layer, the host's view of the block and the credits are reset together with
  ``rst_n``.

5 Local memory port
===================

5.1 Signals
-----------

The local memory port stands on the north edge, in the ``clk`` domain, with an external budget
of 500 ps. Its signals are listed below.

===================  ===  ====  ============  ===========================================================
Port                 Dir  Bits  In reset      Description
===================  ===  ====  ============  ===========================================================
``mem_req_valid``    out  1     0             request valid
``mem_req_ready``    in   1     ignored       request ready
``mem_req_write``    out  1     held          0 line read (64 bytes), 1 bias-vector write (8 bytes)
``mem_req_addr``     out  38    held          DPA[40:3], bits [5:3] of the DPA are 0 for line reads
``mem_req_wdata``    out  64    held          bias vector of a write
``mem_req_tag``      out  8     held          section 5.2
``mem_rsp_valid``    in   1     dropped       response valid
``mem_rsp_ready``    out  1     0             response ready, may also be low when the skid is full
``mem_rsp_tag``      in   8                   tag of the request
``mem_rsp_error``    in   1                   the request failed
``mem_rsp_data``     in   512                 line data, ignored for writes
===================  ===  ====  ============  ===========================================================

5.2 Tags
--------

The tag says what a request is for, as listed below. Other codes are not used.

===============  ========  =====================================================================
Tag              Write     Request
===============  ========  =====================================================================
``0sss_ssss``    0         line read for return slot ``s``
``1000_00ff``    0         fill read into fill buffer ``f``, the line holding one bias vector
``1001_eeee``    1         write-back of the vector of flip entry ``e``
``1010_0000``    1         write-back of a return to host bias
===============  ========  =====================================================================

A fill reads the 64-byte line at ``{vector_address[37:3], 3'b000}``, where the vector address is
``{TABLE_BASE, 9'b0} + DPA[40:18]``, and keeps word ``DPA[20:18]`` of it. A write-back writes the
64-bit vector at the vector address itself.

5.3 Behaviour
-------------

Each request gets exactly one response with its tag, in any order, and a write's response is its
acknowledgement. The block promises no order between its requests, and it needs none from the
memory, because it keeps at most one write-back per vector outstanding and no fill of a vector
while its write-back is outstanding. A read that follows the acknowledgement of a write to the
same address returns the written data.

A host read of device-attached memory in host bias may be forwarded by the host to device
memory. Its data then returns on this port with tag ``{1'b0, slot}`` although the block sent no
memory request for it, and the slot still waits for its GO on the CXL port. Such a return does
not count against ``LOCAL_LIMIT``, which bounds only the block's own line reads.

Local line reads have priority over fills and write-backs, except that a fill or write-back
that has waited 8 cycles goes first.

6 Register port
===============

6.1 Signals
-----------

The register port stands at the south-west corner, in the ``cfg_clk`` domain, with an external
budget of 4 ns. Its signals are listed below.

===============  ===  ====  ============  ===============================================================
Port             Dir  Bits  In reset      Description
===============  ===  ====  ============  ===============================================================
``reg_req``      in   1     ignored       request, four-phase
``reg_ack``      out  1     0             acknowledge
``reg_write``    in   1                   1 write, 0 read
``reg_addr``     in   8                   32-bit word address
``reg_wdata``    in   32                  write data
``reg_rdata``    out  32    0             read data, valid while ``reg_ack`` is 1
``reg_err``      out  1     0             error, valid while ``reg_ack`` is 1
===============  ===  ====  ============  ===============================================================

6.2 Handshake
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. The block performs the access and raises ``reg_ack`` one or
two ``cfg_clk`` cycles after it samples ``reg_req`` high. The requester then lowers ``reg_req``,
and the block lowers ``reg_ack`` one or two cycles after it samples ``reg_req`` low. A new
request starts only after ``reg_ack`` is low. ``reg_rdata`` is defined for reads only.

An access gets ``reg_err`` in the cases below. A refused write changes nothing, and a refused
read returns 0.

* The address is not in the map of section 7.
* The access writes a read-only register (``STATUS`` or a counter).
* The access writes a static register while ``STATUS[1]`` is 0.

Register accesses are idempotent, and reads have no side effect. An access that was not
acknowledged before ``cfg_rst_n`` is asserted is executed after the reset if ``reg_req`` is
still high.

7 Registers
===========

The registers are listed below. Bits not listed read as 0 and are ignored on writes. Every
register other than ``CTRL``, ``STATUS`` and the counters is static, and the core uses a static
register only from the copy that it takes when it acts on an enable rise.

=====================  ======================  ======  ==========  ===============================================
Address                Name                    Access  Reset       Bits
=====================  ======================  ======  ==========  ===============================================
0x00                   ``CTRL``                RW      0           [0] enable
0x01                   ``STATUS``              RO      0           [0] ``CTRL.enable``, [1] static registers open,
                                                                   [2] fallback, [3] failed vector held,
                                                                   [4] core enabled
0x04 + 4w (w = 0..3)   ``WIN_BASE_w``          RW      0           [23:0] first host address bits [51:28]
0x05 + 4w              ``WIN_LIMIT_w``         RW      0           [23:0] last host address bits [51:28]
0x06 + 4w              ``WIN_DPA_w``           RW      0           [12:0] DPA bits [40:28] of the window base
0x07 + 4w              ``WIN_CTRL_w``          RW      0           [0] window enable
0x14                   ``TABLE_BASE``          RW      0           [28:0] DPA bits [40:12] of the bias table
0x15                   ``D2H_CREDITS``         RW      32          [7:0] D2H request credits, 0 counts as 1
0x16                   ``LOCAL_LIMIT``         RW      64          [7:0] line reads outstanding on the memory
                                                                   port, 0 and values above 128 count as 128
0x17                   ``ERR_INJECT``          RW      0           [1:0] 0 none, 1 single-bit, 2 double-bit,
                                                                   3 none
0x20                   ``ECC_CORRECTED``       RO      0           [15:0] count
0x21                   ``ECC_UNCORRECTED``     RO      0           [15:0] count
0x22                   ``POISON``              RO      0           [15:0] count
0x23                   ``GO_ERROR``            RO      0           [15:0] count
0x24                   ``MEM_ERROR``           RO      0           [15:0] count
0x25                   ``FILL_ERROR``          RO      0           [15:0] count
0x26                   ``UNSUPPORTED``         RO      0           [15:0] count
0x27                   ``FLIP_DONE``           RO      0           [15:0] count
0x28                   ``FLIP_ABORT``          RO      0           [15:0] count
0x29                   ``WB_ERROR``            RO      0           [15:0] count
0x2A                   ``RETURN_FILL_FAIL``    RO      0           [15:0] count
0x2B                   ``RETURN_WB_DROP``      RO      0           [15:0] count
=====================  ======================  ======  ==========  ===============================================

Each write that changes ``CTRL.enable`` from 1 to 0 toggles an internal sequence bit. The
register port resets the sequence bit to 0. ``STATUS[1]`` is 1 when ``CTRL.enable`` is 0 and the
core reports that it is disabled and idle for the current sequence value. It follows the
report, so it falls again while a disabled core works, for example on a return to host bias
started by a snoop, and static writes are refused meanwhile. A core reset keeps the core busy
with its tag clear, so ``STATUS[1]`` reads 0 from within 4 ``cfg_clk`` cycles of the assertion
of ``rst_n`` until about 5 ``cfg_clk`` cycles after that clear ends, about 30 ``cfg_clk`` cycles
after the release at either grade. After a register-port reset it rises once the core's report
for sequence value 0 is seen.

An enable written while the core still drains an earlier disable takes effect once the core is
idle. A register-port reset withdraws an enable rise that the core has not yet acted on. After a
core reset the core acts only on an enable rise that it sees after the reset. With
``CTRL.enable`` at 1 it stays disabled, with ``axi_arready`` low, until software has set the
block's range to host bias in the table and written the enable to 0 and back to 1 (Proxima-RRQ
specification, sections 2.4 and 9.1).

The counters are 16 bits wide, saturate at 65,535 and are cleared only by ``rst_n``. A read
returns the latest snapshot taken from the core, which is up to about 9 ``cfg_clk`` cycles old,
or 0 after a register-port reset until the first snapshot arrives. What each counter counts is in
the Proxima-RRQ specification, section 9.3. Release 1.1 added ``RETURN_FILL_FAIL`` and
``RETURN_WB_DROP``, and from it ``WB_ERROR`` counts every failed write-back try instead of
every dropped write-back. Addresses 0x2C to 0x2F are not in the map.

Release 1.2 added ``STATUS[4:2]``. ``STATUS[2]`` is the fallback flag of the table of failed
vectors, and ``STATUS[3]`` is 1 while at least one failed vector is held. ``STATUS[4]`` is 1
while the core is enabled, from the cycle after the one in which it acts on an enable rise until
it acts on a disable (Proxima-RRQ specification, sections 7.7 and 9.3).
The three bits come from the core in the same snapshot as the counters. They are as old as a
counter read, and they read 0 after a register-port reset until the first snapshot arrives. A
core reset clears the core's enable, the table and the fallback flag. The bits read 0 once a
snapshot taken in the reset arrives, and show the previous snapshot until then. An enable rise
that the core acts on clears the failed vectors and the fallback recorded before the core saw the
rise, and keeps those recorded after it. A disable does not clear the table. After it ``STATUS[4]`` reads 0 and ``STATUS[3:2]`` keep their values,
unless a new table error sets them meanwhile.

After software writes ``CTRL.enable`` to 0, it must wait until ``STATUS[4]`` reads 0 before it
writes the enable to 1 again, and after it writes ``CTRL.enable`` to 1, it must wait until
``STATUS[4]`` reads 1 before it trusts ``STATUS[3:2]``. Until then the bits show the table from
before the enable. The core acts
on the rise only once it is idle, and snoops still start returns to host bias while the block is
disabled, so the wait can last as long as the snoop response bound (about 71 us at 900 MHz and
64 us at 1 GHz, Proxima-RRQ specification, section 7.6).

A window must have ``WIN_BASE_w`` no greater than ``WIN_LIMIT_w``. No two host pages may map to
one DPA page. The two copies of the block on the chip must be given disjoint DPA ranges, so that
each bias vector is written by one copy only. ``TABLE_BASE`` and the windows of the two copies
must place each copy's vectors in its own DPA range.

8 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one address or resource. It
says so where the order is free. The rule numbers refer to the Proxima-RRQ specification,
section 7.4.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Two lines of one page, device bias
     - Both read locally, in any order on the memory port. Their R beats keep AR order.
   * - Two lines of one page, host bias, not hinted
     - Both are host reads (RdShared), in dispatch order on the D2H channel.
   * - Two hinted lines of one host-bias page
     - The older one allocates the flip at L4 and is itself read from the host, ahead of the
       flip's ownership requests (rule 12). The younger one matches the flip at L3, also in the
       same cycle (rule 1), and parks. One flip per page (rule 4).
   * - A hinted host-bias line and flips in flight on three other ways of its set
     - No flip is allocated, and the line is read from the host (specification, section 7.1).
   * - A line and a starting flip of its page
     - A line at L3 or earlier parks on the flip. A line that left L4 before the allocation keeps
       its dispatch. If that is a host read still in the host queue, it is sent before any
       ownership request (specification, section 7.4, rule 12).
   * - A line and a release of its flip
     - The page compare at L3 gives the outcome of a released entry, a parking line never waits
       at L4, and a release in the cycle in which the line parks is applied to it (rule 3). On
       completion the line re-enters L1 and reads locally, on abort it re-enters L1 and reads
       from the host. If a new flip of its page is in flight by then, it parks on that flip
       (rule 1).
   * - Lines in L2 or L3 and an update-port write to their set
     - After a fill write, a line that missed or would start a flip looks up again, and other
       lines keep the row that they read. A flip write sets, and a return to host bias clears,
       the bit that lines of its page use (rule 2).
   * - Two misses to one vector
     - The younger joins the older's fill. Both re-enter at L1 after the row is written.
   * - A return to host bias and a new miss waiting for a fill buffer
     - The return takes the next free buffer, and the miss waits at L4 until the return has
       joined a fill or taken a buffer.
   * - A new line and a line re-entering after a fill or a flip release
     - The re-entering line takes L1 first. The new line waits before L1.
   * - A fill and a flip in one set
     - The fill chooses its victim when it writes its row and never takes a way pinned by a flip
       in flight until its write-back is acknowledged, nor the way hit by a line in L4 that may
       still start a flip (rule 5). With no way allowed, the fill waits and tries again. Flips
       that wait on GOs pin at most three ways of a set, so the wait needs no GO.
   * - A fill, a flip completion and a return to host bias waiting for the update port
     - The return goes first, then the flip completion, then the fill (specification, section
       6.4). Operations start at least five cycles apart.
   * - A snoop and a flip in flight, owned line
     - The owned bit is cleared, the response is RspIHitSE, and the line is requested again. The
       flip can complete only when all 64 lines are owned at once again (rule 6).
   * - A snoop and a flip in flight, request outstanding
     - RspIHitI at once. The later GO grants the line.
   * - A snoop and a GO for one line in one cycle
     - The GO is applied first, then the snoop takes the line (RspIHitSE, requested again).
   * - A snoop and the last GO of a flip
     - A snoop to an owned line that reaches the port in the cycle of the 64th GO, or earlier,
       takes the line back (a GO in the same cycle counts as earlier), and the flip does not
       complete. A later snoop finds the flip complete and returns the page to host bias after
       the flip's row write.
   * - A snoop to a page whose flip has completed
     - The page returns to host bias before the response (RspIHitSE). This holds while the flip's
       write-back is outstanding and after its entry is freed, with or without the vector cached
       (specification, section 7.5). Lines of the page that match the entry go to the host until
       it is freed.
   * - A snoop and a local read of its page already sent
     - The response waits until the read has left for memory (specification, section 7.5).
   * - Two snoops to one device-bias page
     - The first returns the page (RspIHitSE), and the second is answered with RspIHitI after it.
   * - Two flips in one bias vector
     - The second completion writes its row only after the first write-back is acknowledged, and
       its write-back, built from the updated row, carries both bits (rule 8).
   * - An ownership GO error and later GOs of the same entry
     - The flip aborts at the first error. The entry is freed only after every request that it
       sent has been answered (rule 7), so a late GO never reaches a new page.
   * - A flip's write-back and a fill of the same vector
     - Cannot meet. The vector stays cached and pinned until the write-back is acknowledged or,
       after four errors, dropped.
   * - A write-back error and later returns to host bias
     - The write-back is sent again, up to four tries in all, and each error counts in
       ``WB_ERROR``. The next return waits for it, at most four tries. A return's write-back is
       then dropped, counts in ``RETURN_WB_DROP`` and holds its vector (specification, section
       7.7).
   * - A return to host bias and fills of its vector that fail
     - The return tries up to four fills and then reads the row once more. If the vector is
       still not cached, the return answers RspIHitSE after the same drain as a return that
       clears the bit, writes nothing back, counts in ``RETURN_FILL_FAIL`` and holds its vector
       (specification, sections 7.5 and 7.7).
   * - A line and a held vector, or any window line under the fallback
     - The line is read from the host and starts no flip or fill. A line whose page has a flip
       in flight waits on the flip as before and then goes to the host. A line that waited on a
       failed fill still ends with SLVERR (specification, section 7.7).
   * - A held vector and a core reset, or an enable rise that the core saw after the failure
     - The table of failed vectors and the fallback are cleared with the tags. The vector is
       then read from the table again.
   * - A held vector and an enable rise that the core saw before the failure
     - The vector stays held, and ``STATUS[3:2]`` show it once ``STATUS[4]`` reads 1.
   * - A snoop to a line that an aborted flip owns
     - RspIHitI at once. The host then records the line as invalid in the device.
   * - Host data and a memory response in one cycle
     - Host data is written first. The memory response waits in the two-entry skid, and
       ``mem_rsp_ready`` falls while the skid is full. Both slots complete, and R order is
       unchanged.
   * - GO and data of one host read
     - Either order, or one cycle. The slot completes when both have arrived.
   * - Local reads, fills and write-backs at the memory port
     - Local reads go first, except a fill or write-back that has waited 8 cycles.
   * - Host reads and ownership requests at the D2H channel
     - They alternate when both wait and a credit is available. Flip entries take turns
       round-robin.
   * - A credit return and a request in one cycle
     - The order is free. The requests outstanding never exceed the credits given.
   * - Two snoops
     - Responses in snoop order, one each. At most eight may be unanswered.
   * - A static register write and ``CTRL.enable`` at 1
     - The write gets ``reg_err`` and changes nothing.
   * - A static register write after a disable, before the core is idle
     - The write gets ``reg_err`` until ``STATUS[1]`` is 1 for the latest disable.
   * - An enable write while the core still drains an earlier disable
     - Accepted. The core acts on the rise only once it is idle, then copies the static
       registers, clears the tags and raises ``axi_arready``.
   * - An enable write not yet acted on and a register-port reset
     - The reset withdraws the rise, and the core keeps the copies that it held.
   * - A core reset with ``CTRL.enable`` at 1
     - The core stays disabled until software writes the enable to 0 and back to 1.
   * - A disable with traffic in flight
     - ``axi_arready`` falls within a few cycles. Every accepted AR completes on R, and every
       flip in flight completes or aborts.
   * - An AR or a register access in the first cycle after a reset
     - The AR waits for the enable to be acted on and the tag clear to end. The register access
       is acknowledged once the port leaves reset.
