..
   ----------------------------------------------------------------------
   12_release_1_2_weaknesses.rst
   Clock spacing and macro pin blockages as released
   ----------------------------------------------------------------------

===================================================
Run 12: clock spacing and macro blockages, 1.2
===================================================

Run 12 measures two weaknesses of the released layouts from the DEF text alone, with two own
checks, ``checks/ndr_spacing.py`` and ``checks/macro_blockage.py``. No layout tool or sign-off
ran. Release 1.2's final DEF is the one built by ``make release-1.2`` into
``build/release-1.2/src/build/rrq_eco3/final.def``. Release 1.0's are built by
``make release-1.0`` into ``build/release-1.0/src/build/rrq/final.def`` and
``.../rrq_eco/final.def``, and release 1.1's by ``make release-1.1`` into
``build/release-1.1/src/build/rrq_eco2/final.def``. Each DEF read
here has the SHA-256 that its release recorded. In the commands, ``$LEF_DIR`` stands for the
flow's ``LEF_DIR``, the kit's LEF folder.

1 Clock spacing of the patch
============================

The upper half of each clock tree carries the rule ``CTS_NDR_0``, which keeps each layer's
width and doubles its spacing (0.036 um on M1 to M3, 0.048 um on M4 and M5, 0.064 um on M6 and
M7). Nine nets have it: ``clk``, ``cfg_clk``, the two roots ``clknet_0_clk`` and
``clknet_0_cfg_clk``, and five trunk and leaf nets of ``clk``. The held route of release 1.2
(Runs 10 and 11: metal-only ECO, 1.2, section 4) holds every net outside the patch list as
special wiring in a scratch design. Special wiring has no
non-default rule, so the router held the patch wires only to the layer's own spacing from the
clock trunks.

The check takes the metal of every path and patch in NETS as a box. Widths come from the rule on
the clock nets and from the technology LEF elsewhere, and each path end extends by half the
width. Spacing is edge to edge, so both nets' half widths come off the distance between
centrelines. Parallel length is the overlap of the two boxes' projections, extensions included,
and must be above zero. Vias are not counted. The patch wires found below run one 0.064 um
track from the clock wire's centreline. A check on centrelines alone would read the rule's
0.064 um and pass them, and one that took off only the clock wire's half width would read
0.048 um.

.. code-block:: text

   python3 checks/ndr_spacing.py --def build/release-1.2/src/build/rrq_eco3/final.def \
       --lef $LEF_DIR/asap7_tech_1x_201209.lef \
       --nets build/release-1.2/src/build/rrq_eco3/held_nets.txt

   ndr_spacing: 97460 nets, 159 boxes of nets with a rule, 60679 of clock nets without one (held to CTS_NDR_0's spacing for comparison)
   ndr_spacing: boxes measured: patch 3642, other 1024927, clock 60374
   ndr_spacing: box pairs closer than the rule beside nets with a rule: patch 5, other 0, clock 0
   ndr_spacing: box pairs closer than the rule beside clock nets without one: patch 196, other 26891, clock 1338

Four patch nets run beside a clock root closer than the rule, as the table below lists. Two of
them are new nets of the patch, and two are released nets that only gained pins and were routed
again.

=======================  ====================  =====  ============  =========  ===============
Patch net                Clock net             Layer  Spacing (um)  Rule (um)  Parallel (um)
=======================  ====================  =====  ============  =========  ===============
``_016975_``             ``clknet_0_cfg_clk``  M6     0.032         0.064      6.012
``_026669_``             ``clknet_0_cfg_clk``  M6     0.032         0.064      3.680
``eco3_status_term_2``   ``clknet_0_cfg_clk``  M6     0.032         0.064      1.084, 1.760
``eco3_failed_0_far_n``  ``clknet_0_clk``      M7     0.032         0.064      16.672
=======================  ====================  =====  ============  =========  ===============

No other net of release 1.2 comes closer than the rule to a net that carries it, so the router
honoured the rule wherever it knew of it. The earlier levels show the same, as the next table
gives. They were run with ``--nets`` naming the two released nets ``_016975_`` and
``_026669_``, which have no such neighbour before release 1.2. The last column counts box pairs
beside the clock nets without the rule, held to the same spacings. That rule is not theirs, so
the column is for scale only.

=====================  ======================  =======================  =================================
Level                  Patch, beside the rule  Others, beside the rule  All, beside clock nets without it
=====================  ======================  =======================  =================================
rrq, release 1.0       --                      0                        21,186
rrq_eco, release 1.0   --                      0                        21,749
rrq_eco2, release 1.1  --                      0                        28,302
rrq_eco3, release 1.2  5                       0                        28,425
=====================  ======================  =======================  =================================

The patch wires meet the layer's own spacing of 0.032 um, so a check on the kit's rules alone
passes them.

2 Macro pin blockages
=====================

Before the detailed route, the released flow puts an M5 blockage over each macro signal pin, so
that the router leaves the pin on M4 (Run 3: pin access at the third macro column). The boxes
are placed with ``odb::dbTransform [$inst getOrient] [$inst getLocation]``, which turns the pin
about the instance's location instead of placing it as the instance is placed. Only the bias macro
``u_bias_cache.u_bias_ram.u_macro`` is not in N. It stands FN at (121.230, 2.160) um, so each
of its boxes lands one macro width west of its pin.

.. code-block:: text

   python3 checks/macro_blockage.py --def build/release-1.0/src/build/rrq/final.def \
       --lef $LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_R_1x_220121a.lef \
       $LEF_DIR/fakeram7_256x256.lef $LEF_DIR/fakeram_256x64.lef $LEF_DIR/fakeregfile_128x64.lef

   macro_blockage: 11 macros, 2552 signal pins, 2552 on routed nets
   macro_blockage: u_bias_cache.u_bias_ram.u_macro          FN       523   523   523    523    0    2   521       0
     V4 or own M5 on the stub: wd_in[161] (over) wd_in[194] (over)
     outline x 121.230 to 154.480, y 2.160 to 86.160 um
     placed pins: x 154.456 to 154.480, y 2.208 to 85.896 um
     route's blockages: x 121.206 to 121.230, y 2.208 to 85.896 um
     blockages outside the macro 523, over rows 0, over other macros 0, outside the core 0, outside the die 0
     nearest row to a blockage 2.136 um away

All 523 blockages of the bias macro fell in a strip 0.024 um wide just west of its outline, in
the channel between the macro and the nearest row. None lies over a row, over another macro or
outside the core. All 523 signal pins, each on a routed net, were left without their blockage,
although the M5 track at x = 154.476 um crosses every one of their stubs. The ten macros in N
got their blockages where their pins are.

The table below counts how the routed nets leave the bias macro's pins at each level. A pin
counts as taken up when a V4 via of its net stands on the stub, or when its net's M5 lies over
the stub. It counts as leaving on M4 when its net's only metal on the stub is M4.

=====================  ====================  ===========  ===========  ============
Level                  Blockage transform    V4 on stub   Own M5 over  M4 first
=====================  ====================  ===========  ===========  ============
rrq, release 1.0       about the location    0            2            521
rrq_eco, release 1.0   about the location    0            2            521
rrq_eco2, release 1.1  about the location    0            0            523
rrq_eco3, release 1.2  placement, none made  0            0            523
=====================  ====================  ===========  ===========  ============

The two pins with their own M5 over the stub are ``wd_in[161]`` and ``wd_in[194]``. Their nets
leave on M4 to a via 0.4 um and 0.5 um east, but each also runs an M5 jog along the track over
its stub, which the intended blockage would have kept off. The functional ECO routed both nets
again, and from release 1.1 on no bias pin has its own net's M5 above it.

The kit-update ECO (``flow/14_eco.tcl``) and the functional ECO (``flow/15_eco2.tcl``) create
their blockages with the same ``dbTransform`` line in the trees they were released from. The
held route of release 1.2 (``flow/held_route.tcl``) uses ``[$inst getTransform]``, the placement
transform, but makes blockages only for macro pins on nets that it routes. No patch net reaches
a macro, so it made none.

3 Bad inputs
============

Each check was run once on a copy of a DEF edited by a sed script of ``tests/cases``, and failed
as the next table shows.

==========================================  =====================  =============================================================
Case                                        DEF copied             Failure
==========================================  =====================  =============================================================
``ndr_spacing_rules_removed.def.sed``       rrq_eco3, release 1.2  ``ndr_spacing: FAIL ... has no NONDEFAULTRULES section``
``macro_blockage_masters_renamed.def.sed``  rrq, release 1.0       ``macro_blockage: FAIL ... places no macro of the LEF files``
==========================================  =====================  =============================================================

Neither case is in ``checks/run_cases.sh``, so the own-checks run does not repeat them.

4 Not checked
=============

* The coupling of the four patch nets onto the two clock roots was not timed. No run compared
  the roots' delay and skew with release 1.1's.
* End-of-line, corner and via spacing to the clock wires were not measured, nor were patch wires
  beside the leaf nets, which are not owed the rule.
* M5 wires of other nets crossing the bias macro's stubs, which the blockage would also have kept
  off, were not counted.
