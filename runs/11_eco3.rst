========================================
Runs 10 and 11: metal-only ECO, 1.2
========================================

Run 10 is release 1.2's metal-only ECO (``make eco3``, ``flow/16_eco3.tcl``) on the released
routed design of the functional ECO (run 9), rebuilt from release 1.1's own tree on main's build
of release 1.0, and its sign-off (``signoff run signoff/rrq_eco3.toml``). The start's DEF had
SHA-256 ``5415fa2318734241949eeb831147fd007dedf6f6ccbb9b5a778d480540121cfb``, the release's.
The figures of sections 1 to 5 come from the build of commit c8ad140 on this machine, whose
mapped patch and routed DEF are those of the release commit. Verdict of the release run of
37f4735: SIGNOFF FAIL on three checks that found no synthesized netlist (section 5). Run 11 is
the release run of eafc9b2, after the fix: the same ECO, rebuilt on a clean clone to the same
final DEF, with SIGNOFF PASS (section 5).

1 Change and patch
==================

Main's RTL (three ``STATUS`` bits, Proxima-RRQ specification, section 9.3) and release 1.1's
RTL were synthesized under the same settings and compared with registers paired by name
(``make eco3-points``). Three compare points differ, the inputs of ``reg_rdata[2]`` to
``reg_rdata[4]``, and six registers are new: ``snapshot_status_q[2:0]`` in ``clk`` and
``shadow_status_q[2:0]`` in ``cfg_clk``.

The patch (``flow/eco3_patch.txt``) is written by hand against the released netlist, one line a
gate or flip-flop. It reuses released nets where they carry the function: the snapshot load
and its inverse from the buffers of the counter snapshot's mux, the shadow load and the
register-port reset, ``address_q[7:1] == 0`` and the QN of ``address_q[0]``, and the QN of
``failed_fallback_q``, of the four valid bits and of ``core_enable``. The names were found by
simulating the released netlist with random register states against the RTL's expressions; a
signature that matched by chance was removed by biasing the address bits. ``STATUS[2]`` and
``STATUS[3]`` join the read value at the A1 input of ``reg_rdata``'s OAI22. ``STATUS[4]`` joins
at an input of the NOR4 in front of it, since that NOR4 is too weak for one more load.

``flow/eco3_map.py`` maps each line to the nearest free spare of its function: first the flops,
those of the sparse ``cfg_clk`` tree ahead, then the gates whose neighbours are all placed. The
table below counts the spares taken.

==========  ======  =====  ======  ====================================================
Function    Used    Free   Total   Use
==========  ======  =====  ======  ====================================================
SDFHx1      6       26     32      three hold bits in ``clk``, three copy bits in ``cfg_clk``
AOI22       6       44     50      load muxes of the six flops
BUF         10      40     50      long routes from the south-east corner and the north edge
NOR2        7       68     75      status read, status terms, read values
AND2        4       21     25      reset of the copy bits, the valid bits' AND
INV         3       72     75      read values, one valid bit
NAND2       2       73     75      status read, valid bits
OR2         2       23     25      enabled bit, read terms of ``STATUS[4]``
XOR2, TIE   0       75     75
==========  ======  =====  ======  ====================================================

The flops are placed as listed below (``build/rrq_eco3/reports/16_eco3_spares.rpt``). Every one
hangs on a leaf of its own clock below 31 sinks, 0.3 to 13.0 um from the leaf's nearest sink, so
no clock buffer was needed, and is stitched between two chain neighbours on its own leaf.

=======================  ====================  ======================  =====  ========  ============
Register                 Spare                 Leaf                    Sinks  To sink   Scan links
=======================  ====================  ======================  =====  ========  ============
snapshot_status_q[0]     spare_g01_sdfhx1_0    clknet_leaf_37_clk      17     0.9 um    1.8, 2.2 um
snapshot_status_q[1]     spare_g08_sdfhx1_1    clknet_leaf_82_clk      14     1.2 um    2.6, 1.2 um
snapshot_status_q[2]     spare_g08_sdfhx1_0    clknet_leaf_82_clk      15     1.9 um    6.0, 3.9 um
shadow_status_q[0]       spare_g01_sdfhx1_1    clknet_leaf_4_cfg_clk   27     13.0 um   16.4, 13.0 um
shadow_status_q[1]       spare_g09_sdfhx1_0    clknet_leaf_8_cfg_clk   20     7.4 um    7.4, 8.1 um
shadow_status_q[2]       spare_g02_sdfhx1_0    clknet_leaf_1_cfg_clk   10     0.3 um    0.9, 0.3 um
=======================  ====================  ======================  =====  ========  ============

The spares used lie in 9 of the 18 regions of the spare check's 6 x 3 grid (``make eco3-checks``).
The south-west regions r0c0, r0c1, r1c0 and r1c1 gave 23 gates and 6 flops and keep 41 gates and
no flop, so a later fix there must take its flops from r2c0 and r2c1 (two each) or further east.
The spare map's own report names regions by another grid origin, so its names differ.

2 Timing before any wire
=========================

The patched DEF was timed in both modes at both corners with every held net's released wires
extracted and the changed nets estimated from placement (``make eco3-estimate``). The flow's
timer reads the updated extraction rules. Its figures are listed below with those of the
released design.

===========================  ==========  ==========  ==========  ==========
Flow's timer                 Released    Patched     Routed      Patch paths, routed
===========================  ==========  ==========  ==========  ==========
func setup, SS               +60.1 ps    +60.1 ps    +60.1 ps    +234.1 ps
func hold, FF                +8.7 ps     +8.7 ps     +8.6 ps     +28.2 ps
func hold, SS                +11.6 ps    +11.6 ps    +11.5 ps    +74.9 ps
shift setup, SS              +449.7 ps   +450.8 ps   +450.3 ps   +816.2 ps
shift hold, FF               +8.7 ps     +8.7 ps     +8.6 ps     +28.2 ps
===========================  ==========  ==========  ==========  ==========

The worst hold of the new scan links is that of ``axi_rdata[233]``'s scan input behind
``snapshot_status_q[0]``, +29.5 ps at FF before routing and +28.2 ps after. Before routing
the estimate showed 18 slew misses, up to 356 ps against 250 ps, all on short nets near the
spares in the south-west, which the estimate draws on the lowest layers. On the extracted routed
design there is none. Earlier maps of the same patch missed by up to 593 ps, from a weak NOR4
whose output took a 20 um branch and from buffers that were shared by three muxes; the patch
lines were changed for those (sections 1 and 3).

3 Maps tried
============

Eleven maps were timed before the one above. The changes that each called for are listed below.

* The copy flops were first placed near the shadow registers and took spares 40 to 97 um from
  their muxes, with QN slews up to 339 ps. The flops now go first, the copy flops ahead, each
  mux beside its flop.
* The hold and copy flops of one bit were placed apart (130 um). Each pair now shares a group or
  stands in the next one, and two long QN routes have a spare buffer.
* ``STATUS[4]``'s read value came from a NOR4xp25 next to the OAI22, and an inverter 20 um away
  took its slew to 593 ps. The term now joins at the NOR4's input through an OR2.
* The released load nets were chosen by the nearest driver, so three muxes shared one INVx2 and
  the root gates of two buffer trees took far loads (slews up to 376 ps). Only the strongest
  buffers are listed now, and a net's earlier patch loads count against it.
* The long routes from the south-east corner (fallback and valid bits 1 to 3) and from the north
  edge (valid bit 0) have two repeaters each along the south edge and the centre.

4 Held route
============

Only the 100 nets whose pins change are routed (``flow/held_route.py``, ``flow/held_route.tcl``):
40 new nets and 60 released ones. In a scratch design every other net is held as special wiring
with its released shapes, the 100 nets are routed, and their wires are spliced into the patched
DEF. The five clock leaves keep all their released wires, and each new flop's branch is grafted
onto the leaf at its nearest sink. The spliced DEF was routed a second time with the same nets
and came back with no violation and no changed byte. The comparison with the release
(``build/rrq_eco3/reports/16_eco3_nets_routed.txt``) gives the figures below.

==========================================  ===========
Nets                                        Count
==========================================  ===========
held, byte for byte as released             97,360
new                                         40
released, pins changed, wiring changed      60
of those, clock leaves with every old wire  5 of 5
router violations, first and second route   0, 0
==========================================  ===========

The 55 released signal nets were routed on from their wires. Of their old metal and vias, all
but 1 to 8 shapes a net were kept; ``net25650``, whose OAI22 load moved to the patch, lost the
most. The route took 87 s.

5 Sign-off
==========

Run 10, the release run of 37f4735 (``make signoff SIGNOFF_RECORD=--record`` on a clean clone,
with the lock beside it, 9,655 s on 15 cores), signed off ``rrq_eco3`` with SIGNOFF FAIL: 27
checks passed, and ``gatesim``, ``size`` and ``equiv`` failed with "files.synth: there is no
file build/rrq_eco3/1_synth.v". The make chain of ``eco3`` never synthesized main's RTL; on the
working tree it had been synthesized by hand. b9feab9 makes ``make eco3`` synthesize first, and
``make eco3-checks`` prove the patched netlist equal to the RTL.

Run 11 is the release run of eafc9b2 (the same command on a new clean clone with an empty HOME
and the lock beside it, 2 h 46 min (9,948 s) on 15 cores, 0 steps failed). It rebuilt release
1.0 and release 1.1 in their own trees, checked release 1.1's final DEF against its SHA-256,
synthesized main's RTL, and mapped, patched and routed the ECO to the same final DEF as run 10
(SHA-256 ``fcd9ed262b00f27bc4623d90c919f16ed121f2d03e45f71abe4557d3f1d3fbaa``). Its verdicts:

* ``rrq_eco3``: **SIGNOFF PASS**, 30 checks passed (not applicable: antenna, levels, faults;
  record wrote its 20 figures), 5,255 s beside release 1.0's sign-offs. ``gatesim`` passed 24
  of 24 items, ``equiv`` 6 of 6, ``size`` 2 of 2, ``frozen`` 3 of 3.
* ``rrq``: SIGNOFF PASS, 27; ``rrq_eco``: SIGNOFF PASS, 29; ``rrq_eco2``: SIGNOFF PASS, 29. The
  rebuilt final DEFs of ``rrq_eco`` and ``rrq_eco2`` matched the release table's SHA-256
  (``ed2316e0...`` and ``5415fa23...``).
* Own checks: ``make eco3-checks``, ``make eco2-checks`` and release 1.0's own checks passed
  every step, the patch case included.

The figures of run 11 are listed below beside those of run 9. Every figure of run 10 that the
table gave is equal to run 11's.

===============================================  ===================  ===================
Figure (sign-off)                                rrq_eco2, run 9      rrq_eco3, run 11
===============================================  ===================  ===================
setup slack, func, SS / TT / FF                  +79.1 / +210.1 /     +79.1 / +208.6 /
                                                 +255.3 ps            +256.5 ps
hold slack, func, FF / SS                        +8.7 / +12.1 ps      +9.9 / +13.2 ps
setup slack, shift, SS                           +458.3 ps            +458.9 ps
clock slew at TT (worst pin)                     44.2 ps              47.1 ps (``spare_g01_sdfhx1_1``)
clock skew, SS                                   29.2 ps              29.2 ps
port registers from their mean, SS               14.0 ps              13.7 ps
power at SS, workload                            101.2 mW             101.1 mW
static IR drop, worst rail                       2.31%, 14.6 mV       2.31%, 14.6 mV
routed wire length                               941,189 um           943,037 um
frozen: cells added, removed, resized, moved     --                   0, 0, 0, 0
frozen: nets rerouted                            32,706               100 (the patch's 100 nets)
synthesized cells (main's RTL, banned cells)     69,345               69,183
coverage, lines and branches                     99.76%, 99.20%       99.76%, 99.21%
mutants, all and control                         28/30, 18/20         28/30, 18/20
===============================================  ===================  ===================

The frozen check's ``nets_rerouted`` equals the patch's net list (100), and ``base_layers``,
``pins`` and ``outline`` show no change. Release 1.2 synthesizes 162 cells fewer than release
1.1's RTL under the same settings; the layout's cells are release 1.1's, and equivalence proves
the patched netlist against main's RTL. The own checks of run 11 (``make eco3-checks``) give:
no banned cell among 95,402 netlist and 357,926 DEF instances; the 11 macros unchanged; spares
34 gates and 6 flops used, 366 gates, 26 flops and 50 ties free; scan shift through 8 chains of
2,449, 2,453, 2,449, 2,450, 2,450, 2,450, 2,450 and 574 flops (17,725); four-state on RTL and
netlist; the checks on internal state (12 runs); clock report (``clk`` max 258.3 ps, mean 235.9
ps, skew 36.7 ps over 17,162 sinks; ``cfg_clk`` max 142.3 ps, skew 24.4 ps over 574 sinks; port
registers 12.2 ps from their mean); SLVT 8.5%; utilization 66.48%; the patched netlist
EQUIVALENT to main's RTL; and each bad case failing (swapped patch, foreign start, banned cell,
spare on a signal, used spare still tied, changed release file).

6 Not done
==========

* The estimate before routing is pessimistic for short nets in the south-west (section 2). The
  map was accepted on the routed extraction.
* No spare clock buffer was needed, so the buffered clock branch of the plan was not exercised.
* The ``cfg_clk`` skew over its sinks rose from 20.1 ps (release 1.1, own clock report of run
  11) to 24.4 ps, and its maximum insertion from 137.8 to 142.3 ps, from the copy flop 13.0 um
  from its leaf's nearest sink. Both are within the limits (80 ps, 350 ps), and that flop's
  clock pin has the worst clock slew, 47.1 ps against 60 ps.
