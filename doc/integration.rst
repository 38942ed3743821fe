=============================
Proxima-RRQ integration notes
=============================

1 Block
=======

``rrq`` is a flat hard macro on ASAP7 of 242.46 x 123.66 um, with eleven SRAM macros inside,
signal routing on M1 to M7 and its supply on M8 and M9. The chip carries two copies of it. Its
function, ports and registers are given in the Proxima-RRQ specification and the Proxima-RRQ
interface. These notes give what the chip needs to place, clock, supply, reset and test it.

Release 1.0 handed over the kit-update ECO (``rrq_eco``) of the frozen design, and sections 2
to 10 give its figures. Release 1.1 handed over the functional ECO (``rrq_eco2``) made on that
layout, described in section 11. Release 1.2 hands over the metal-only ECO (``rrq_eco3``) made on
the layout of release 1.1, described in section 12. Release 2.0 adds the 1 GHz grade
(``rrq_1g``), a new layout of the same function that drops in for release 1.2, described in
section 13. Each figure names its source in the last column of its table,
or in its sentence. Runs 7 and 8 below belong to the release run of commit b07fe8a (Proxima-RRQ
runs, section 1).

========  =====================================================================================
Run       Source
========  =====================================================================================
7         whole sign-off run and own checks of the frozen design (``runs/signoff.csv``)
8         whole sign-off run, own checks and final DEF of the ECO (``runs/signoff.csv``)
9         whole sign-off run, own checks and final DEF of the functional ECO of release 1.1
11        whole sign-off run, own checks and final DEF of the metal-only ECO of release 1.2, from
          the release run of commit eafc9b2
========  =====================================================================================

2 Views
=======

The views below are built by ``make handoff`` from the final design of the ECO and go into
``build/handoff/``. The text views are also kept in ``views/``.

======================  ===============================================================
File                    Contents
======================  ===============================================================
``rrq.gds``             final layout, the SRAM macros as empty cells
``rrq.lef``             abstract with pins and obstructions
``rrq_SS.lib``          timing model at SS (0.63 V, 100 C)
``rrq_TT.lib``          timing model at TT
``rrq_FF.lib``          timing model at FF
``rrq.v``               netlist without taps and fillers
``rrq_physical.v``      netlist with every cell and the supply connections
``rrq_SS.spef``         parasitics extracted for each corner, also TT and FF
``rrq_func.sdc``        mission mode constraints, written out flat
``rrq_shift.sdc``       scan shift constraints, written out flat
======================  ===============================================================

Each timing model is made in a session that holds its own corner alone. The models are made
without the driving cell of the block's constraints, so the chip's own driver sets the input
slew.

3 Pins
======

3.1 Signal pins by edge
-----------------------

Every interface has its own edge. The pins stand on M4 on the west and east edges and on M5 on
the north and south edges. The placer orders the bits within an interface as the logic needs
them, so the bits are interleaved within the span of their interface. The exact position of
every pin is in the LEF abstract. The ECO keeps every pin of the frozen design (sign-off's
frozen check, run 8). The table below gives the edges (run 8).

=======  =====  ======  ==============  ============================================
Edge     Layer  Pins    Span (um)       Interfaces
=======  =====  ======  ==============  ============================================
west     M4     601     2.4 to 86.0     AXI4 read port (``axi_``)
east     M4     692     0.8 to 121.4    CXL.cache (``cxl_``)
north    M5     636     55.0 to 187.3   local memory port (``mem_``)
south    M5     97      0.8 to 48.4     clocks, resets, register port, scan
=======  =====  ======  ==============  ============================================

Spans on the west and east edges are measured up from the south edge of the die, and spans on
the north and south edges east from its west edge.

3.2 Order along the edges
-------------------------

The groups on each edge are listed below in the order of their first pin, with their spans
(run 8).

=======  ==============================================================  ==================
Edge     Group                                                           Span (um)
=======  ==============================================================  ==================
west     ``axi_rdata`` (512), ``axi_rresp``, ``axi_rlast``, ``axi_rid``  2.4 to 78.2
west     ``axi_araddr`` (52)                                             14.8 to 85.9
west     ``axi_rready``, ``axi_rvalid`` and the other AR fields          78.6 to 86.0
east     ``cxl_h2d_req_*`` (snoops)                                      1.3 to 102.3
east     ``cxl_d2h_req_*`` and ``cxl_d2h_req_credit``                    25.1 to 70.3
east     ``cxl_d2h_rsp_*``                                               51.2 to 62.3
east     ``cxl_h2d_data_data`` (512) with its valid and poison           62.0 to 117.8
east     ``cxl_h2d_rsp_*``                                               64.9 to 121.4
north    ``mem_rsp_data`` (512), ``mem_rsp_*``                           55.0 to 107.1
north    ``mem_req_*``, ``mem_req_wdata`` (64)                           164.4 to 187.3
south    ``scan_in``, ``scan_out``                                       1.1 to 3.1
south    ``clk``                                                         20.7
south    ``scan_en``                                                     23.7
south    ``rst_n``                                                       41.2
south    ``reg_*`` (76), ``cfg_clk``, ``cfg_rst_n``                      0.8 to 48.4
=======  ==============================================================  ==================

The inputs that the block never reads stand apart from their groups: ``reg_wdata[31:29]`` at the
west end of the south edge, and ``cxl_h2d_data_cqid[11:7]`` and ``cxl_h2d_req_opcode`` at the
south end of the east edge. The ``cxl_h2d_data_cqid`` bits that are read lie between 100.1 and
104.0 um.

3.3 Supply pins
---------------

The supply pins are the block's M9 straps, which run north to south over the whole core, as
listed below (run 8).

======  =====  ======  =========  ====================  ======================
Pin     Layer  Straps  Width      Pitch                 x of the first strap
======  =====  ======  =========  ====================  ======================
VDD     M9     22      1.6 um     10.8 um               10.26 um
VSS     M9     22      1.6 um     10.8 um               4.86 um
======  =====  ======  =========  ====================  ======================

The straps span y = 2.15 to 121.51 um. The chip grid must reach every strap.

4 Clock
=======

Both clocks enter on the south edge near the south-west corner, ``clk`` at x = 20.65 um and
``cfg_clk`` at x = 43.69 um, on M5. Each pin drives the block's own tree. The chip's tree must
deliver the clock at the pin earlier than its other leaves by the block's insertion delay,
given below. The port budgets of the Proxima-RRQ specification, section 3, are taken from the
mean arrival at the port registers, so that mean is the figure to balance against.

=========  ======  ======================  =================  ============================
Clock      Corner  Mean at port registers  All sinks          Source
=========  ======  ======================  =================  ============================
``clk``    SS      222.4 ps                mean 228.3 ps,     8
                                           max 252.7 ps
``clk``    TT      175.3 ps                                   8
``clk``    FF      150.4 ps                                   8
cfg_clk    SS      115.8 ps                max 120.7 ps       8
=========  ======  ======================  =================  ============================

The port registers of ``clk`` lie within 11.7 ps of their mean at SS (run 8), against the 56 ps
that the specification allows, and the skew over all 16,969 sinks of ``clk``, the SRAM clock
pins included, is 38.7 ps. The specification's limits are 350 ps of insertion delay and 80 ps of
skew at SS.

5 Power and IR drop
===================

The block draws the power below at SS on the workload run in ``func`` (run 8). The figures
rest on the typical macro views, so they are estimates. The macros' Liberty views give 50.0 mW
for the eleven at the workload's activity (``power/instances.tsv`` of the release run). Sign-off
adds the sign-off limits' ``power.macro_mw``, the figures that the specification states, to
each instance's Liberty figure:
6.0 mW per ``fakeram7_256x256``, 2.0 mW per ``fakeram_256x64`` and 2.5 mW per
``fakeregfile_128x64``, 30.5 mW for the eleven. The macros therefore draw 80.5 mW in the table.
The IR drop below is computed with the Liberty power plus the stated figures, so it is
pessimistic against the specification's figures (Proxima-RRQ specification, section 11.2).

=============  ==========
Group          Power
=============  ==========
macros         80.5 mW
sequential     11.1 mW
clock          6.8 mW
combinational  2.1 mW
total          100.4 mW
=============  ==========

The total is 159 mA at 0.63 V. The block's own static IR drop is measured from its M9 straps
and is listed below (run 8).

=====  ======  =======  =============  =================================
Rail   Drop    Drop     Share left     Worst point
=====  ======  =======  =============  =================================
VDD    2.23%   14.1 mV  0.77%, 4.8 mV  ``u_return_buffer.u_data_ram_6``
VSS    2.31%   14.6 mV  0.69%, 4.3 mV  ``u_return_buffer.u_data_ram_5``
=====  ======  =======  =============  =================================

The limit of 3% per rail (18.9 mV) in the Proxima-RRQ specification, section 11.2, covers the
block from its straps. The chip's drop up to the straps adds to the block's own, so where the
chip holds the cells to the same 3%, its grid may add only the share left in the table.

6 Resets
========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and ``cfg_rst_n`` for
``cfg_clk``. Either can be asserted at any time, alone or together, without a clock. The block
synchronizes the release in the reset's own clock. The rules below are from the Proxima-RRQ
specification, section 2.

==============================================================  ===============================
Rule                                                            Value
==============================================================  ===============================
minimum low time of ``rst_n``                                   8 ``clk`` cycles (8.9 ns)
minimum low time of ``cfg_rst_n``                               8 ``cfg_clk`` cycles (80 ns)
``rst_n`` at power-up, after ``cfg_rst_n`` went low              low for 4 more ``cfg_clk`` cycles
ports of a domain leave reset                                   2 to 3 cycles after the release
==============================================================  ===============================

``rst_n`` must be asserted together with the link-layer reset of the CXL port and the reset of
the local memory port, so that no return for an old request reaches the block after its reset.
After a core reset, software sets every page of the block's range to host bias before it
enables the block again. The core acts only on an enable rise that it sees after the reset, so
with ``CTRL.enable`` at 1 through the reset the block stays disabled until software writes the
enable to 0 and back to 1. A register-port reset withdraws an enable rise that the core has not
yet acted on.

7 CXL credits
=============

The link layer must advertise exactly 8 H2D request credits to the host for each copy of the
block, and return one when the block sends a snoop response. The block's snoop response queue
has eight entries and no credit of its own, so more credits would let snoops overflow it.

8 Scan
======

The block has full scan in eight chains, from ``scan_in[k]`` to ``scan_out[k]``. The chains
are listed below (run 8, scan shift of the ECO netlist).

=========  ===========  ==================
Chains     Clock        Flip-flops
=========  ===========  ==================
0 to 6     ``clk``      2,422 or 2,423 each
7          ``cfg_clk``  539
=========  ===========  ==================

A load takes 2,423 shift cycles, 24.2 us at 100 MHz. In the ``shift`` mode ``scan_en`` is 1,
both resets are held at 1 and both clocks run at 10 ns. The tester is given 40% of the chain's
clock period on each side of the scan ports. Each ``scan_out`` bit is gated by ``scan_en``, so
it is 0 in ``func``. ``scan_en`` is also the test enable of every clock gate, and must be 0 in
mission mode. Shift setup slack is +710.2 ps at SS and hold slack +8.2 ps at FF (run 8).

9 Placement
===========

9.1 Halos and keep-outs
-----------------------

The abstract obstructs M1 to M9 over the whole block, apart from the pins, so the chip routes
no signal over it and reaches the M9 straps from above. Inside, the core keeps 2.16 um from the
die edge for the pins, and every macro keeps a halo of 2.16 um in which no row is placed. The
chip should keep its own cells and wires 2.16 um clear of the die edge, so that its wires
reach the pin stubs on M4 and M5.

9.2 Two copies
--------------

The two copies are the same block and may stand in any orientation that keeps their pins on
the chip's routes. Each copy maps its own range of device physical addresses, and the windows
of the two copies must be disjoint (Proxima-RRQ specification, section 4). Each bias vector
then belongs to one copy, and each copy is the only writer of the bias bits in its range. No
two host pages of one copy may map to the same page of device memory.

10 Known limits
===============

The block of release 1.1 has the limits below, from the Proxima-RRQ specification, section 13.

* The snoop response queue relies on the 8 H2D request credits of section 7, and its overflow
  is caught only by an assertion in simulation.
* A snoop inside a window to a page without a flip entry takes an update-port operation, and up
  to four fills when its vector is not cached. Responses behind it wait, within the bound of
  the specification, section 7.6.
* A vector whose table line cannot be read, or whose write-back was dropped after four errors,
  is held as failed, and every line of its pages is read from the host until software writes
  the vector again through a disable and an enable. The block holds four such vectors, and a
  fifth sends every line inside a window to the host (specification, section 7.7).
* Lines that an aborted flip already owns stay recorded by the host as held by the device until
  the host snoops them.
* Slack through the SRAM macros, the power and the IR drop rest on typical-only macro views and
  the macros' Liberty power plus the stated figures of section 5, so their figures are
  estimates.
* Hold from the inputs is repaired at FF without input drivers and with a zero minimum input
  delay in release 1.1. The hand-off FF model has +3.5 ps of hold slack, so no input
  needs a minimum delay from the chip.

11 Release 1.1
==============

Release 1.1 hands over the functional ECO ``rrq_eco2``, made by ``make eco2`` on the released
routed database of the kit-update ECO of release 1.0, and signed off as a level of its own by
``make signoff-eco2``. Its views are built by ``make
handoff-eco2`` into ``build/rrq_eco2/handoff/``, with the files of section 2, and the text views
are kept in ``views/rrq_eco2/``. The views of release 1.0 stay in ``views/``.

The function changes only in the handling of table errors (Proxima-RRQ specification, sections
7.3 and 7.5 to 7.7). A return to host bias ends after four failed fills of its vector, answers
RspIHitSE after the usual drain and writes nothing back. Its vector is held in a table of four
failed vectors, and so is the vector of a write-back, of a return or of a flip, that is dropped
after four errors. Every line of a held vector is read from the host and starts no flip until the
next enable rise or core reset. The counters ``RETURN_FILL_FAIL`` (0x2A) and ``RETURN_WB_DROP``
(0x2B) are added, and ``WB_ERROR`` now counts every failed try.

The layout also holds a reserve of spare cells for later metal fixes: 400 gates, 32 scan
flip-flops and 50 tie cells (Proxima-RRQ specification, section 11.4). The pins, outline and
macro placement are those of release 1.0, so sections 3 and 9 apply unchanged.

Sections 4 to 8 give the figures of release 1.0. Those of the release 1.1 layout are listed
below (run 9).

====================================================  ========================================
Figure                                                Release 1.1
====================================================  ========================================
setup slack of ``clk`` at SS                          +79.1 ps
hold slack at FF and at SS                            +8.7 ps, +12.1 ps
hold slack of the hand-off FF model                   +3.5 ps
``clk`` mean insertion at the port registers, SS      227.8 ps
``clk`` insertion over all sinks, SS (max)            256.0 ps
``clk`` skew over all sinks, SS                       36.6 ps
``clk`` port registers from their mean, SS            14.0 ps
``cfg_clk`` insertion, SS (max)                       137.8 ps
power at SS on the workload                           101.2 mW
static IR drop, VDD and VSS                           2.31% (14.6 mV, worst rail), within the same limit
flip-flops in chains 0 to 6 and in chain 7            2,449 or 2,450, and 571
shift setup slack at SS and hold slack at FF          +458.3 ps, +8.7 ps
standard cells placed, spares not counted             94,920
sign-off verdict                                      SIGNOFF PASS
====================================================  ========================================

12 Release 1.2
==============

Release 1.2 hands over the metal-only ECO ``rrq_eco3``, made by ``make eco3`` on the released
routed database of ``rrq_eco2`` and signed off as a level of its own by ``make signoff-eco3``.
Every cell of release 1.1 keeps its master and place, fill included; only metal and vias
change. The pins, outline, macro placement, supply straps and abstract are those of release 1.1,
so sections 3 and 9 apply unchanged. Its views are built by ``make handoff-eco3`` into
``build/rrq_eco3/handoff/`` with the files of section 2, and the text views are kept in
``views/rrq_eco3/``.

The function adds three bits to ``STATUS``: ``STATUS[2]``, the fallback flag of the table of
failed vectors, ``STATUS[3]``, at least one failed vector held, and ``STATUS[4]``, the core
enabled. They are read in one snapshot with the counters, so they are as old as a counter read
(Proxima-RRQ interface, section 7). Software waits for ``STATUS[4]`` to read 0 after a disable
before it enables again, and for ``STATUS[4]`` to read 1 after an enable before it trusts
``STATUS[3:2]``.

The six new registers are spare scan flip-flops, and the chip's constraints must name them
where they name the register port's shadow registers. The three hold bits in ``clk`` are
``spare_g01_sdfhx1_0``, ``spare_g08_sdfhx1_1`` and ``spare_g08_sdfhx1_0`` (``STATUS[2]`` to
``STATUS[4]``), and the three copies in ``cfg_clk`` are ``spare_g01_sdfhx1_1``,
``spare_g09_sdfhx1_0`` and ``spare_g02_sdfhx1_0``. The hand-off SDC of both modes names the copies
among the ``cfg_clk`` endpoints of the crossing from ``clk``: a maximum delay of one ``clk``
period without clock latency, and no hold check (Proxima-RRQ constraints, section 5). The hold bits are
``clk`` registers and need no exception. Scan shift (run 11) traces chain 1 at 2,453
flip-flops and chain 7 at 574, three more than release 1.1 in each.

The figures of the release 1.2 layout are listed below (run 11).

====================================================  ========================================
Figure                                                Release 1.2
====================================================  ========================================
setup slack of ``clk`` at SS                          +79.1 ps
hold slack at FF and at SS                            +9.9 ps, +13.2 ps
hold slack of the hand-off FF model                   +3.4 ps
``clk`` mean insertion at the port registers, SS      229.9 ps
``clk`` insertion over all sinks, SS (max)            258.3 ps
``clk`` skew over all sinks, SS                       36.7 ps
``clk`` port registers from their mean, SS            13.7 ps
``cfg_clk`` insertion, SS (max)                       142.3 ps
power at SS on the workload                           101.1 mW
static IR drop, VDD and VSS                           2.31% (14.6 mV, worst rail), within the same limit
flip-flops in chains 0 to 6 and in chain 7            2,449 to 2,453, and 574
shift setup slack at SS and hold slack at FF          +458.9 ps, +9.9 ps
standard cells placed, spares not counted             94,920
sign-off verdict                                      SIGNOFF PASS
====================================================  ========================================

The ``cfg_clk`` figures rise from release 1.1 because the copy flip-flop ``spare_g01_sdfhx1_1``
hangs 13.0 um from its leaf's nearest sink: its clock pin has the block's worst clock slew at
TT, 47.1 ps against the limit of 60 ps (sign-off, run 11). The hold slack of the hand-off FF
model is that of the flow's timer in the model's own session (``build/rrq_eco3/handoff/logs``).

13 Release 2.0, the 1 GHz grade
===============================

Release 2.0 hands over ``rrq_1g``, the 1 GHz speed grade of the block, signed off as a level of
its own by ``make signoff-1g``. It is a new place and route of main's RTL at a core clock of
1.000 ns, built on the updated kit from its first step (Proxima-RRQ specification, section 14).
Release 1.2 stays the 900 MHz grade. The ports and registers are those of release 1.2, and the
RTL mends nine faults of its function (Proxima-RRQ design review, findings F1 to F9). The
software rules of section 12 apply with two changes. After a core reset with ``CTRL.enable`` at 1
the block stays disabled until software writes the enable to 0 and back to 1 (section 6), and
the enable rise keeps a failed vector recorded after the core saw the rise, which ``STATUS[3:2]``
then show.

The grade is a drop-in for release 1.2. Its die, signal pins and macro placement are read from
release 1.2's final DEF and checked shape by shape, and every pin of its abstract, the M9 supply
straps included, is that of release 1.2's abstract, so sections 3 and 9 apply unchanged. A chip
that takes the grade swaps the abstract, the timing models and the netlist, and takes the
grade's constraints and layout with them. ``make handoff-1g`` builds every view of section 2 into
``build/rrq_1g/handoff/``, and the text views are kept in ``views/rrq_1g/``, as listed below.

==================================  ==========================================================
View                                Path
==================================  ==========================================================
abstract                            ``views/rrq_1g/rrq.lef``
timing models at SS, TT and FF      ``views/rrq_1g/rrq_SS.lib``, ``rrq_TT.lib``, ``rrq_FF.lib``
constraints, mission mode           ``views/rrq_1g/rrq_func.sdc``
constraints, scan shift             ``views/rrq_1g/rrq_shift.sdc``
netlist and GDS                     ``build/rrq_1g/handoff/`` (``make handoff-1g``)
==================================  ==========================================================

The chip's timing changes as listed below.

* ``clk`` runs at 1.000 ns in ``func``. ``cfg_clk`` stays at 10 ns, and both clocks stay at 10
  ns in ``shift``. The uncertainty stays 35 ps for setup and 8 ps for hold.
* The port budgets are unchanged in picoseconds (AXI 445 ps, CXL 610 ps, memory 500 ps and the
  register port 4 ns), so less of the cycle is left inside the block on the ``clk`` interfaces
  (Proxima-RRQ specification, section 3).
* The crossing bound in the hand-off SDC is one ``clk`` period, 1000 ps. The status copies are
  the registers ``u_regs.shadow_status_q[0]`` to ``[2]`` of the new netlist, which the hand-off
  SDC names beside the shadow registers. The spare names of section 12 belong to release 1.2
  alone.
* The mean clock arrival at the port registers stays within 25 ps of release 1.2's at SS, TT and
  FF (229.9 ps, 181.7 ps and 156.2 ps), which the own check ``make check-drop-in`` holds, so the
  chip's tree keeps its balance for either grade.
* Hold from the inputs is repaired at FF before detailed routing, without input drivers and with
  a zero minimum input delay, and ``make check-drop-in`` holds the worst input hold slack of the
  fast timing model above zero. No input needs a minimum delay from the chip. The margin left is
  small, +6.5 ps on ``cxl_h2d_data_data[80]`` in run 18, so a chip that adds its own hold
  margin at the block's inputs should time them with the model.

The minimum reset lengths stay 8 cycles of each clock (section 6), which for ``rst_n`` is 8 ns at
1 GHz. The port round trip must stay within 115 cycles, which is 115 ns at 1 GHz against 128 ns
at 900 MHz, for one line per cycle (Proxima-RRQ specification, section 8.4). A chip built for a
round trip of 128 ns gets about 0.94 line per cycle from the 1 GHz grade.

Sign-off adds the macro power figures of the specification scaled to 1 GHz, 6.67 mW per
``fakeram7_256x256``, 2.23 mW per ``fakeram_256x64`` and 2.78 mW per ``fakeregfile_128x64``, to
each instance's Liberty figure, as in section 5 (Proxima-RRQ specification, section 11.2). The
layout holds the spare reserve of section 11, placed from the first build, and the spare
flip-flops are on no scan chain until an ECO uses one.

The figures of the ``rrq_1g`` layout (slack, clock insertion and skew, power, IR drop, scan
chains and the sign-off verdict) are given in the README's targets table and in the record of
run 18 (Proxima-RRQ runs).
