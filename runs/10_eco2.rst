==============================
Run 9: functional ECO, 1.1
==============================

Run 9 is release 1.1's functional ECO (``make eco2``, ``flow/15_eco2.tcl``) on the released
routed database of the kit-update ECO (run 8), rebuilt from the release commit's own tree, and
its sign-off (``signoff run signoff/rrq_eco2.toml --record``). The start's DEF had SHA-256
``ed2316e06c44b4eeef1bac45edb8c2b240f9238ba4e2643a74b1fc363e389e63``, the release's.
Verdict: SIGNOFF PASS.

1 Patch
=======

Main's RTL and the release's RTL were synthesized under the same settings, the flow's with the
kit update's banned cells (69,356 and 67,558 cells). An equivalence run with registers paired
by name listed the compare points that differ: 40 register inputs, with 0 points undecided,
and 222 registers are new. A structural comparison of the two netlists was tried first and
flagged 14,081 of 20,179 points for a one-line counter change, because synthesis maps the
whole design anew, so it was not used. The figures below are from
``build/rrq_eco2/reports/15_eco2_patch.rpt`` and ``15_eco2.rpt``.

=====================================  ========
Patch                                  Count
=====================================  ========
changed register inputs                40
registers added                        222
gates copied from the new netlist      3,588
gates swept (nothing read them)        586
new flops stitched into chains         222
spare cells (400 gates, 32 flops, 50 ties)  482
=====================================  ========

The changed points are ``l4_kind_q`` of the bias cache (the L3 override), ``return_state_q``,
``returned_q`` and ``ev_wb_error`` of the flip tracker, the register port's ``reg_rdata`` and
``reg_err``, and two return-fill registers of the bias cache. Most of the copied gates are the
full cones of ``l4_kind_q`` (1,356 gates) and ``returned_q`` (about 470), since a cone is copied
back to registers and ports whatever part of it changed. The chains grew from 2,422 or 2,423
flops to 2,449 or 2,450 in the seven ``clk`` chains and from 539 to 571 in the ``cfg_clk``
chain.

2 Placement and routes
======================

The cones' mean places piled the new gates into the L3 compare logic beside the bias macro,
already about 70% full, and the router could not close there. Each attempt below changed one
cause and was judged after detailed routing; the flow's timer is at SS on the extracted
wires.

==  ==========================================================  =============  ==========
#   Change                                                      Router         Setup (ps)
==  ==========================================================  =============  ==========
1   patch at the cones' mean places, one free site beside each  3,596 left     --
    new cell
2   as 1, three router calls                                    596 left       --
3   layers and capacities of global routing as the database     about 570      --
    keeps them, new cells spread to 10.8 um bins at most 62%    (stopped)
    full
4   bins at most 55% full                                       0              -66.4
5   as 4, flops hung on clock leaves after spreading, repair    0              -55.7
    on the extracted routed design
6   bins 58%, six repair rounds at 20 ps margin, no repair      0              -0.4
    after routing
7   as 6, each leaf counted as new flops join it, bins 60%      0              +63.0
8   as 7, escaped names of new flops, port buffers restored     0              +60.1
    after the repair (81 ports)
==  ==========================================================  =============  ==========

Setting the layers and capacities of global routing again in the ECO session made the released
routes overflow thousands of gcell edges in every incremental session (warning GRT-1276); the
database keeps its own, as the kit-update ECO found. Attempt 4 missed setup because the new flops
took their clock leaf before the patch was spread: some hung on leaves tens of microns away
(clock slew 335 ps at the pin, launch 160 ps late, 132 slew violations). A repair on the
extracted routed design (attempt 5) rerouted 120 nets and lost 24 ps, so the flow does not
repair after routing. In attempt 6 all new flops near one leaf chose it, which took 87 sinks; in
attempt 7 a leaf takes flops only below the fanout limit of 32, counted as they join. Between 55%
and 62% the outcome moves from a long path to unroutable crowding, so the bin limit is a real
trade of room against wire length rather than a tuned figure.

A first whole sign-off of attempt 7 failed two checks, and the stage was changed for both.
``parasitics`` found 589 loaded nets with no or partial parasitics: the new flops had been
created with bare brackets in their names, where the database keeps the synthesized registers'
brackets escaped, so the extracted nets did not map to their pins. ``electrical`` found
``mem_req_ready`` meeting logic with no buffer: the repair had hung gates on the port's net
beside its hold buffer. New flops now take escaped names, and after the repair each input port
drives one buffer and each output is driven by one, as at release 1.0. The rule takes every
port whose net has more than one load, so 81 ports that drove their input buffer and a hold
buffer side by side took a buffer ahead of both; sign-off needs only one of them, and the extra
buffer costs those inputs about 15 ps of setup.

3 Input hold
============

Hold from the inputs was repaired at FF in a session with the fast views alone, without input
drivers and with zero minimum input delay, with the register and macro launches left out. By
the global-route estimate the worst input path went from +6.7 to +10.1 ps. The hand-off timing
model of FF, made in its own session without input drivers, has hold WNS +3.5 ps (release
1.0: -0.6 ps on a ``mem_rsp_data`` input), so no input needs a minimum delay from the chip.

4 Result
========

The table below compares the released design with the ECO, both under the updated extraction
rules.

===================================  ==============  ==============
Figure (flow's timer, extracted)     release 1.0     release 1.1
===================================  ==============  ==============
setup WNS at SS                      +34.1 ps        +60.1 ps
hold WNS at FF                       +9.5 ps         +8.7 ps
slew, load or fanout violations      0               0
cells, spares aside                  86,808          94,920
SLVT share                           3.0%            8.5%
router and antenna violations        0, 0            0, 0
===================================  ==============  ==============

Against the released design the ECO added 9,278 cells (the patch, repair buffers, input hold
buffers and port buffers), removed 1,166, resized 6,891 and moved 7,459, and rerouted 31,650 nets; the
repair rounds account for most of the resized and moved cells. Sign-off: `signoff run signoff/rrq_eco2.toml --record` gave SIGNOFF PASS rrq_eco2, 30 checks passed (antenna, levels, faults and record not applicable): setup +79.1 ps at SS and hold +8.7 ps at FF by its own extraction (the flow's timer read +60.1 ps), DRC 0 beyond stock, IR and power within limits.

5 Wire length
=============

The routed wire length grew by 38.5%, from 679,651 um in ``rrq_eco`` to 941,189 um in
``rrq_eco2``. The ``rrq_eco`` figures are from the final DEF of release 1.0's build of the tree of
commit 326f2a1 (SHA-256 ``ed2316e0...e389e63``, run 8's layout), and the ``rrq_eco2`` figures
from the final DEF of the release 1.1 build (SHA-256 ``5415fa23...1cfb``, run 9).
``checks/wire_compare.py`` (``make check-wire``) adds up the segments between consecutive points
of the regular routing of NETS. Special nets, vias and RECT patches are not counted. Its totals
and its figures per layer equal the sign-off's to the nanometre (679,651.442 and 941,189.318 um),
since the sign-off counts the same segments and leaves the power grid out as well.

The table below splits the nets of the two layouts by name.

=================================  ======  ============  =============  ============
Nets                               Count   rrq_eco (um)  rrq_eco2 (um)  Change (um)
=================================  ======  ============  =============  ============
new, patch (``eco2_*``)            3,344   --            43,599         +43,599
new, driven by repair cells        5,829   --            211,134        +211,134
new, spare ties (``spare_*``)      50      --            480            +480
kept, pins changed                 4,188   72,973        83,145         +10,173
kept, pins as before               84,009  597,680       602,831        +5,151
removed                            1,061   8,999         --             -8,999
all                                98,481  679,651       941,189        +261,538
=================================  ======  ============  =============  ============

Nearly all of the growth is in new nets. Each changed register input took its whole cone
(section 1), so the copied gates read registers from the whole core (the 1,285 released registers
that feed them lie between x = 42 and 225 um of a core 238 um wide). The gates were then spread
into bins with room (section 2) rather than placed beside those registers, and the repair
buffered the long inputs that resulted. The table below gives the figures that show it, measured
on the two final DEFs. Distances are taken between cell origins, from a register's output through
any buffers to a logic gate's input, by a one-off script that is not kept in the project.

==================================================  ================  ================
Figure                                              rrq_eco           rrq_eco2
==================================================  ================  ================
register to patched logic, median (inputs)          2.4 um (498)      35.2 um (1,997)
register to patched logic, longer than 20 um        2.4%              72.6%
register to gate, logic outside the patch, median   1.8 um            1.8 um
new net of a repair cell, mean length (nets)        --                36.2 um (5,829)
routed net, mean length                             7.6 um            9.7 um
M7 wire                                             31,291 um         74,744 um
==================================================  ================  ================

Patched logic is, in ``rrq_eco``, the gates that the ECO removed and, in ``rrq_eco2``, the
copied gates. A third of the copied gates' register inputs are longer than 50 um, and the 222 new flops,
which hang on clock leaves, are a median 89 um from the copied gates they feed. The repair cells
(2,685 ``rebuffer``, 1,632 ``load_slew``, 801 ``remap`` and 711 ``hold`` by name) drive 4,050
pins of copied gates. The long wires went to the upper layers, so M7 grew 2.4 times and M5 and
M6 by 58%, against 18% on M2.

This is a weakness of release 1.1. The added length follows from where the copied cells and
their buffers stand, and a metal-only ECO (``rrq_eco3``) keeps every cell in place, so it cannot
recover the length. Only a new placement of the cones near their registers, or a patch smaller
than whole cones, would. Setup still meets (+79.1 ps at SS by sign-off), and the workload power
rose from 100.4 to 101.2 mW.

6 Counts
========

The stage's report (``build/rrq_eco2/reports/15_eco2.rpt``) and the sign-off's frozen check count added cells and
rerouted nets over different populations of the same start and final layouts. The table below
gives both.

=============  ============  ========  =================================================
Figure         Stage report  Sign-off  Difference
=============  ============  ========  =================================================
cells added    9,278         9,760     482 spare cells
cells removed  1,166         1,166     none
nets rerouted  31,650        32,706    1,061 removed nets, less 5 reordered nets
=============  ============  ========  =================================================

The stage counts the instances of the final design that the start lacks, with fillers and spares
left out, and gives the 482 spares on a line of their own. The sign-off leaves out only the
physical cells (fillers and taps), so 9,278 and 482 make its 9,760.

The stage counts as rerouted each net of the final design that is new (9,223) or whose wiring
signature differs from the start's (22,427). The signature is a sum over the net's wire shapes in
the order that the database holds them, so 5 nets whose paths are the same but written in another
order count as rerouted. The sign-off compares each net's shapes as a set on each layer, over the
nets of both layouts, so it counts the 1,061 removed nets and not the 5 reordered ones, which
gives 9,223 + 22,422 + 1,061 = 32,706. Neither figure counts nets by their pins. Of the kept nets, 4,188
changed their pins, and all but one of them were rerouted. ``checks/wire_compare.py`` gives both
counts from the DEFs, and its bad inputs (a truncated DEF, an unparsed wiring line and a missing
file) are seen failing by ``make check-wire-cases``.
