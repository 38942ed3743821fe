======================================
Run 13: the 1 GHz grade ``rrq_1g``
======================================

Run 13 is the first build of ``rrq_1g`` (``make handoff-1g``, ``flow/2_floorplan.tcl`` to
``flow/12_final.tcl``) and its whole sign-off (``make signoff-1g``, without ``--record``), in
the working tree of commit 045988a on this machine. The RTL is main's, unchanged from release
1.2. The build was made twice, at 8 and at 4 threads, and gave the same final DEF, netlist,
database and hand-off views byte for byte, so the figures below hold for the release run's
build at 4 threads. The flow's figures are from ``build/rrq_1g/logs`` and ``reports``, the
sign-off's from ``build/signoff/1g/report.json``.

1 Floorplan and area
====================

The floorplan script reads release 1.2's final DEF (SHA-256
``fcd9ed262b00f27bc4623d90c919f16ed121f2d03e45f71abe4557d3f1d3fbaa``, rebuilt in its own tree by
``make release-1.2``): the die, the 2,026 signal pins and the 11 macro placements. It checks the
die and every pin shape against the DEF after placing them. The sign-off's frozen check compared
pins and outline with the same DEF and passed (2 of 2).

The starting utilization is given below, from ``reports/2_floorplan.json`` and
``reports/7_start.json``.

=======================================================  ============  ============
Netlist                                                  Cells (um2)   Utilization
=======================================================  ============  ============
synthesized (70,475 cells, banned cells don't-use)       9,489.7       54.59%
synthesized with the spares (482 cells)                  9,534.5       54.74%
scan netlist with the spares, as placed                  11,557.0      61.86%
final, after the tree, repair and routing (87,308)       12,185.9      64.07%
=======================================================  ============  ============

The second row is the figure of the area budget (53% +/- 2), counted as release 1.0 counted its
53.33%, before the scan swap. The scan swap alone adds 1,292 um2, since each of the 17,725 flops
takes its scan twin (0.3645 against 0.2916 um2).

2 Timing classes
================

At placement, before any repair and with ideal clocks, the flow's timer read the classes below
at SS (``reports/8_classes.rpt``). The same classes on the extracted final design are in the
last column (``reports/12_final_classes.rpt``).

=========================================  ==========  ==========  ===========================================
Class                                      Placed      Final       Worst path at placement
=========================================  ==========  ==========  ===========================================
memory ready into the local limit          -74.3       +69.1       ``mem_req_ready`` to ``local_at_limit_q``
snoop address into the snoop compare       -59.0       +60.4       ``snoop_addr_q[28]`` to ``s2_page_q[27]``
memory ready into the outstanding count    -57.0       +83.6       ``mem_req_ready`` to ``local_count_outstanding_q[6]``
window compare                             -14.9       +83.9       ``split_address_q[28]`` to ``l2_in_window_q``
issue offer registers                      +6.5        +67.2       ``offer_entry_q[0]`` to ``offer_line_q[3]``
return staging into the data macros        +35.1       +51.4       ``read_pointer_q`` to ``u_data_ram_8/wdata_in[0]``
bias macro read data                       +66.9       +53.1       ``u_bias_ram/rd_out[114]`` to ``queue_count_q[3]``
tag macro read data                        +86.5       +33.5       ``u_tag_ram/rd_out[2]`` to ``queue_count_q[3]``
owned map of the flips                     +92.9       +33.5       ``u_tag_ram/rd_out[17]`` to ``owned_q[11][49]``
page compare against the flips             +155.4      +108.8      ``return_page_q[21]`` to ``l4_kind_q[1]``
=========================================  ==========  ==========  ===========================================

The worst placed path is an input with its 500 ps budget, an OR and an AND4 into a carry chain
of full adders that compares the outstanding count with the local request limit. The snoop
class is the host page of a snoop against the 16 entries. Both are logic depth at ideal
clocks with the placement's unsized cells. Sizing, buffering and the tree's repair closed every
class within its cycle: +20.8 ps at SS after the tree, -4.5 ps on the first global routes,
+19.1 ps after their repair and +33.5 ps extracted. No class called for an RTL change, so the
RTL of release 1.2 stands. The classes that read the macros take the typical views derated by
the kit's corner ratios, so those figures are estimates.

3 Route and repair on the routed database
==========================================

The first global routes overflowed 14,971 tracks on 8,923 gcell edges, and the router's passes
brought that to 7 tracks on 7 edges, none short of tracks. The detailed route ended with no
violation and no antenna violation. The first build without a repair after routing left 114
slew violations on the CXL data inputs (up to 328.8 ps against 250 ps at ``input251/Y``), where
the setup repair's buffers on the guides were sized on an estimate that the routed wires of
about 200 um exceed by up to 30%. A slew margin of 25% on the guides (``GRT_SLEW_MARGIN``) left
18, and the repair stage on the routed database (``flow/11_route_eco.tcl``) cleared them: 122
cells new, resized or moved, 238 nets routed again, no violation. The input hold stage read
+15.3 ps from the inputs at FF without drivers and added no buffer. That stage and the drop-in
check read the worst path of one clock group only, ``cfg_clk``; the worst over both clocks on
this build is +3.8 ps, at a CXL data input (record of run 17, section 3).

4 Sign-off
==========

The sign-off gave SIGNOFF FAIL with 29 checks passed, ``gatesim`` failed (22 of 24) and
``record`` failed for want of a recorded row, and antenna, levels and faults not applicable.
Its figures are listed below.

==============================================  ======================
Figure                                          rrq_1g, run 13
==============================================  ======================
setup, ``func``, SS / TT / FF                   +40.7 / +146.2 / +195.9 ps
hold, FF / TT / SS                              +12.0 / +22.7 / +39.0 ps
setup, ``shift``, SS                            +482.1 ps
clock arrival at the port registers, SS         228.2 ps (release 1.2: 229.9)
clock arrival, TT / FF                          179.8 / 154.4 ps (181.7 / 156.2)
clock skew, port skew                           24.4 ps, 12.6 ps
clock slew at TT                                21.9 ps
IR drop                                         2.56% (16.2 mV)
power at the workload, SS                       112.8 mW
wire length                                     699,030 um
cells placed, cell area                         87,308, 12,185.9 um2
SLVT share                                      2.8%
DRC beyond a stock block's, router violations   0, 0
coverage, lines and branches                    99.76%, 99.21%
mutants, all and control                        28 of 30, 18 of 20
device-bias hit latency, lines and beats        5 cycles, 1000 and 1000 per 1000
==============================================  ======================

The gate-level failure is the random run (``test=random,seed=12``) from the random start
``seed2`` and from all ones, on both the synthesized and the final netlist, at cycle 14157:
"a read held for a snoop was also forwarded to memory". The same run fails on the RTL with a
random start state (``+verilator+rand+reset+2 +verilator+seed+2`` and ``+verilator+seed+5``) and
passes at 1.111 ns with the same starts. The message is the testbench's own, and this record
first blamed the order of its host model's draws. The cause was found later (record of run
17): the first test of a list started without the snoop-the-owner host model that the defaults
give later tests, so from random or all-ones start states of the testbench the host forwarded a
read that it then held for a snoop. The bench was locked in this release, so the two items stood
in ``tb/pending`` until that fix.

The equivalence check passed with a note that 23 of 55,585 compare points, the write data of
``u_data_ram_8``, rest on 20,000 random cycles rather than a proof.

5 What was not run
==================

The sign-off of this run was made without ``--record``, and its own checks were not run in
this run. The release run of the landing commit records them (run 14).
