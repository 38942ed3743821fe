=========================
Proxima-RRQ constraints
=========================

1 Design
========

The block ``rrq`` is timed in two modes, each with its own constraint file under
``constraints/``. ``func.sdc`` is the mission mode and ``shift.sdc`` is scan shift. Both read
two shared files: ``ports.tcl`` (drivers, loads and port budgets) and ``crossings.tcl`` (the
bounds between ``clk`` and ``cfg_clk``). Times are in ps and loads in fF, the units of the
kit's Liberty.

The files under ``constraints/`` are those of ``rrq_1g``, the 1 GHz grade of release 2.0, whose
``clk`` period in ``func`` is 1000 ps. The released levels ``rrq`` to ``rrq_eco3`` keep their
files, with a period of 1111 ps, in their own release trees, and are otherwise constrained as
described here. Where a figure below follows from the period, it is given for both.

The same files serve synthesis, every layout stage and sign-off. They name only ports, library
cells and the registers of ``u_regs`` that carry a crossing, which keep their names in the flat
netlist. Port budgets are taken from the mean clock arrival at the registers: before the clock
tree they count from the ideal clock edge, and once the tree is built the files are read again
and each budget takes a reference pin at the register nearest that mean.

2 Clocks and modes
==================

The two clocks are asynchronous to each other and are listed below with their uncertainty,
which is the same in both modes.

===========  ===========  ============  ==============  ===========  ==============  =============
Clock        Port         ``func``      ``func``,       ``shift``    Setup margin    Hold margin
                                        released
                                        levels
===========  ===========  ============  ==============  ===========  ==============  =============
core         ``clk``      1000 ps       1111 ps         10000 ps     35 ps           8 ps
register     ``cfg_clk``  10000 ps      10000 ps        10000 ps     35 ps           8 ps
===========  ===========  ============  ==============  ===========  ==============  =============

Each mode fixes the pins below by case analysis. Nothing else is held.

=====================  ==========  ==========  ==================================================
Pin                    ``func``    ``shift``   Reason
=====================  ==========  ==========  ==================================================
``scan_en``            0           1           selects the functional or the scan input of every
                                               scan flip-flop and the test enable of every clock
                                               gate
``rst_n``              free        1           the tester holds both resets inactive, so that
                                               shifting never clears a chain
``cfg_rst_n``          free        1           as ``rst_n``
=====================  ==========  ==========  ==================================================

Note that the kit's scan flip-flops keep a scan-input setup and hold check that does not depend
on the scan enable. Scan paths are therefore timed in ``func`` as well, at the ``func`` period
(1000 ps, or 1111 ps in the released levels), and hold repair against ``func.sdc`` covers them.

3 Derates
=========

3.1 Cells and nets
------------------

Every cell and net delay is derated by 5%, early (0.95) and late (1.05), for on-chip variation.

3.2 Macros
----------

The three SRAM macros (``fakeram_256x64``, ``fakeram7_256x256`` and ``fakeregfile_128x64``) have
only a typical view (0.7 V, 25 C), which is read unchanged at the slow and the fast corner. Each
view gives a flat clock-to-output delay of 218 ps and a setup and hold time of 50 ps on every
input. A data input is 5 fF and a clock pin 25 fF, inputs accept slews of 9 to 227 ps, and the
outputs give 9 to 227 ps over loads of 5 to 500 fF.

The macros' derates are taken from kit cells on the same kinds of arc, whose Liberty exists at
SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The figures below are read from the
LVT and RVT NLDM tables and interpolated at the given point, which is the input slew and load
of a delay arc and the clock slew and data slew of a check. Each figure is the larger of the
rise and the fall value. The flip-flops drive a macro data input, and the buffers drive a macro
input (5 fF) or clock pin (25 fF) from slews within the macros' output range.

=========================  ==================  ==================  ========  ========  ========  =======  =======
Cell                       Arc                 Point               SS (ps)   TT (ps)   FF (ps)   SS/TT    FF/TT
=========================  ==================  ==================  ========  ========  ========  =======  =======
``DFFHQNx1_ASAP7_75t_L``   CLK to QN           5 ps, 0.72 fF       51.7      37.0      28.1      1.40     0.76
``DFFHQNx1_ASAP7_75t_L``   CLK to QN           20 ps, 5 fF         83.7      59.0      43.9      1.42     0.74
``DFFHQNx1_ASAP7_75t_R``   CLK to QN           20 ps, 5 fF         110.1     74.5      53.4      1.48     0.72
``SDFHx1_ASAP7_75t_L``     CLK to QN           20 ps, 5 fF         85.3      60.1      44.7      1.42     0.74
``SDFHx1_ASAP7_75t_R``     CLK to QN           20 ps, 5 fF         112.7     75.8      54.3      1.49     0.72
``BUFx2_ASAP7_75t_L``      A to Y              10 ps, 5 fF         30.8      22.1      17.0      1.39     0.77
``BUFx2_ASAP7_75t_R``      A to Y              10 ps, 5 fF         39.8      27.1      20.0      1.47     0.74
``BUFx2_ASAP7_75t_L``      A to Y              227 ps, 5 fF        64.8      52.1      42.3      1.24     0.81
``BUFx2_ASAP7_75t_R``      A to Y              227 ps, 5 fF        85.7      66.9      50.6      1.28     0.76
``BUFx4_ASAP7_75t_L``      A to Y              20 ps, 25 fF        61.2      43.7      33.6      1.40     0.77
``BUFx4_ASAP7_75t_R``      A to Y              20 ps, 25 fF        77.5      53.2      39.3      1.46     0.74
``SDFHx1_ASAP7_75t_L``     setup D to CLK      20 ps, 10 ps        26.4      17.6      14.1      1.50     0.80
``SDFHx1_ASAP7_75t_R``     setup D to CLK      10 ps, 10 ps        36.4      21.0      17.8      1.73     0.85
``SDFHx1_ASAP7_75t_R``     setup D to CLK      20 ps, 40 ps        26.6      16.4      12.8      1.62     0.78
``DFFHQNx1_ASAP7_75t_R``   setup D to CLK      40 ps, 10 ps        24.0      18.9      13.2      1.27     0.70
``DFFHQNx1_ASAP7_75t_L``   hold D to CLK       10 ps, 40 ps        23.0      15.5      13.8      1.48     0.89
``DFFHQNx1_ASAP7_75t_L``   hold D to CLK       40 ps, 227 ps       34.7      23.4      18.2      1.48     0.78
``DFFHQNx1_ASAP7_75t_R``   hold D to CLK       20 ps, 80 ps        34.6      27.5      20.5      1.26     0.74
``SDFHx1_ASAP7_75t_R``     hold D to CLK       20 ps, 227 ps       39.0      27.0      17.6      1.44     0.65
=========================  ==================  ==================  ========  ========  ========  =======  =======

The kit's setup and hold tables are uneven where their values are a few picoseconds, and the
ratio of two such values means little. The checks are therefore judged only at points of at least
15 ps at TT, on clock slews of 10 to 40 ps and data slews of 10 to 227 ps. Over those points the
setup ratio reaches 1.73 at SS, and the hold ratio reaches 1.48 at SS and 0.89 at FF.

A late derate is the largest SS/TT ratio of its arcs and an early derate the smallest FF/TT
ratio, each rounded outwards to 0.05. The timer applies the early check derate to hold checks,
and a larger hold time is the harder check, so the hold derate is the largest ratio at either
corner instead. The derates and the macro figures that follow from them are listed below. The
delay derates exceed the 10% that sign-off requires of a macro with a typical view alone.

==================================  =====================  =======  ==========================
Derate                              Measured               Value    Macro figure
==================================  =====================  =======  ==========================
``-late -cell_delay``               SS/TT at most 1.49     1.50     clock to output 327 ps
``-early -cell_delay``              FF/TT at least 0.72    0.70     clock to output 153 ps
``-late -cell_check`` (setup)       SS/TT at most 1.73     1.75     setup 87.5 ps
``-early -cell_check`` (hold)       at most 1.48           1.50     hold 75 ps
==================================  =====================  =======  ==========================

A timing derate has no corner, so all four values apply in the SS and in the FF analysis alike.
Each is the bound over both corners in the direction that makes its own check harder, so it is
pessimistic wherever the kit's ratio falls short of it. At FF the late values only lengthen
setup paths through the macros, where slack is ample. At SS the early clock-to-output of 153 ps,
against about 325 ps expected there, only shortens hold paths from the macros, which already
carry a whole macro delay. The cost is in hold. The 75 ps hold time stands at FF as well, where
the kit's ratios give about 45 ps, so hold repair puts more delay on every path into a macro
input, and at SS that delay is charged to setup. Every slack through a macro pin still rests on
the typical view and is an estimate.

4 Ports
=======

4.1 Budgets
-----------

Each interface has one prefix, one edge and one budget, which is the external delay on the
other side of the port. The inputs and the outputs of an interface take the same budget as their
latest delay and 0 as their earliest. The budgets are the same in both grades. The share left
inside the block is the period less the budget and the setup margin. The budgets are listed
below.

=============  ========================  ==========  ===========  ==========  =============  ===============
Prefix         Interface                 Edge        Clock        Budget      Inside         Inside,
                                                                                             released levels
=============  ========================  ==========  ===========  ==========  =============  ===============
``axi_``       AXI4 read port            west        ``clk``      445 ps      520 ps         631 ps
``cxl_``       CXL.cache                 east        ``clk``      610 ps      355 ps         466 ps
``mem_``       local memory port         north       ``clk``      500 ps      465 ps         576 ps
``reg_``       register port             south-west  ``cfg_clk``  4000 ps     5965 ps        5965 ps
=============  ========================  ==========  ===========  ==========  =============  ===============

Because a budget counts from the mean clock arrival, the insertion delay of the tree is not
charged to the port path. Every register on a port path must therefore lie within 5% of the
period (50 ps, or 56 ps in the released levels) of that mean (Proxima-RRQ specification, section
11.1). The ``shift`` mode keeps the same budgets against its 10000 ps clocks.

4.2 Scan ports
--------------

Chains 0 to 6 hold ``clk`` registers and chain 7 the ``cfg_clk`` registers, so ``scan_in[6:0]``
and ``scan_out[6:0]`` are timed on ``clk`` and bit 7 of each on ``cfg_clk``. The tester is given
40% of the chain clock's period on each side, which at 1111 ps was about the budget of the AXI
port in ``func``.

=====================================  ===========  ============  ==============  ============
Ports                                  Clock        ``func``      ``func``,       ``shift``
                                                                  released
                                                                  levels
=====================================  ===========  ============  ==============  ============
``scan_in[6:0]``, ``scan_out[6:0]``    ``clk``      400 ps        444 ps          4000 ps
``scan_in[7]``, ``scan_out[7]``        ``cfg_clk``  4000 ps       4000 ps         4000 ps
=====================================  ===========  ============  ==============  ============

The chain ends are to be placed near the scan pins on the south edge, so that the rest of the
``func`` period covers the path from a pin to the first flip-flop of its chain and from the last
one back. ``scan_en`` has no delay. It is a constant in both modes, so its change between shift
and capture is timed in neither. The tester must give it a whole shift cycle to settle.

4.3 Drivers and loads
---------------------

Every input, the two clocks included, is driven by ``BUFx2_ASAP7_75t_L``, the output buffer of a
neighbouring block or the last buffer of the clock spine. Every output drives 4 fF, which is the
data input of one receiving flip-flop (0.55 fF) and about 20 um of wire at the kit's estimate of
0.173 fF/um (3.46 fF).

5 Crossings
===========

Only the register-port signals cross between ``clk`` and ``cfg_clk`` (Proxima-RRQ
specification, section 9.2). Each crossing path is bounded by ``set_max_delay $crossing_bound
-ignore_clock_latency`` from the launching clock to the receiving registers, and its hold check
is cut by ``set_false_path -hold``, because the two clocks have no phase relation that a hold
check could use. The bound (``crossing_bound``) is one ``clk`` period in ``func``, which is
1000 ps in the files of ``rrq_1g`` and 1111 ps in those of the released levels. It covers the
data path alone (clock-to-output, logic and wire), and replaces the setup check between the two
clocks. The crossings and their receiving registers are listed below.

========================================  ===========  ========================================
Crossing                                  Direction    Receiving registers
========================================  ===========  ========================================
enable, sequence bit, snapshot request    cfg to clk   first stages of ``u_enable_sync``,
                                                       ``u_sequence_sync``,
                                                       ``u_snapshot_request_sync``
static registers                          cfg to clk   copies ``win_*``, ``table_base``,
                                                       ``d2h_credits``, ``local_limit``,
                                                       ``inject_mode``
idle report, sequence echo, snapshot      clk to cfg   first stages of ``u_idle_sync``,
acknowledge                                            ``u_echo_sync``, ``u_snapshot_ack_sync``
counter and status snapshot               clk to cfg   ``shadow_q``, ``shadow_status_q``
========================================  ===========  ========================================

Release 1.2 carries ``snapshot_status_q`` and ``shadow_status_q`` on spare flip-flops of the
metal-only ECO, which keep their spare names in the layout. The constraints of release 1.2, in
its own tree, therefore name the copies ``spare_g01_sdfhx1_1``, ``spare_g09_sdfhx1_0`` and
``spare_g02_sdfhx1_0`` (``shadow_status_q[0]`` to ``[2]``) beside ``u_regs.shadow_status_q*``,
and the sign-off crossing entry of ``rrq_eco3`` names the hold flops ``spare_g01_sdfhx1_0``,
``spare_g08_sdfhx1_1`` and ``spare_g08_sdfhx1_0`` beside ``snapshot_q``. The map step of the ECO
fails when they do not name the spares that it chose. ``rrq_1g`` is synthesized from the RTL, so
its files name ``u_regs.shadow_status_q*`` alone.

The bound is one ``clk`` period, the shorter of the two, for every crossing. It is derived from
the two qualified transfers, which are the only ones whose data must settle before a later
sample.

* A static register is copied at the ``clk`` edge after the enable synchronizer's second stage
  rises. That edge comes at least two ``clk`` periods (2000 ps, or 2222 ps in the released
  levels) after the enable reaches the first stage, and the enable is written no earlier than
  the static value. A static value that reaches its copy within one ``clk`` period therefore
  settles at least one period before the earliest copy edge, whatever the delay of the enable
  itself.
* A snapshot word and the acknowledge are launched on the same ``clk`` edge. The shadow takes
  the word at the ``cfg_clk`` edge after the acknowledge synchronizer's second stage rises, at
  least two ``cfg_clk`` periods (20000 ps) later. A bound of one ``clk`` period leaves more
  than 18 ns in either grade.

For a synchronizer input the bound only limits latency. A crossing then takes at most one period
of the receiving clock more than its synchronizer, which the report and snapshot ages of the
specification assume.

The two reset pins are bounded in the same way in ``func``. Each takes a zero input delay on its
own clock, which only starts the path, a bound of one ``clk`` period to the first stage of its
reset synchronizer (``u_core_reset_sync``, ``u_cfg_reset_sync``) and a cut hold check. A delay of at
most one ``clk`` period moves both edges of the reset alike, so the minimum reset lengths of the
specification (section 2.3) still hold. In ``shift`` both pins are constant.

6 Design rules
==============

Every net is held to a transition of 250 ps and a fanout of 32. The transition limit keeps every
slew inside the kit's delay tables, whose last slew point is 320 ps, with room for the derates,
and at most a quarter of the ``clk`` period, which it equals at 1000 ps. The macros' own Liberty
limit of 227 ps on their inputs stays in force. The fanout limit also binds the clock tree, so
that no clock buffer drives more than 32 sinks.

7 Exceptions
============

Every exception of the two modes is listed below with its reason, which also stands as a
comment above it in the files. There are no multicycle paths, clock groups or disabled arcs.

========================================================  ===========  ======================================
Exception                                                 Mode         Reason
========================================================  ===========  ======================================
``set_case_analysis 0 scan_en``                           func         scan shift is off in mission mode
``set_case_analysis 1 scan_en``                           shift        every scan flip-flop takes its scan
                                                                       input
``set_case_analysis 1 {rst_n cfg_rst_n}``                 shift        the tester holds both resets
                                                                       inactive
``set_max_delay 1000``, ``set_false_path -hold``,         both         synchronizer inputs, no phase relation
cfg_clk to the ``clk`` synchronizers                                   between the clocks
``set_max_delay 1000``, ``set_false_path -hold``,         both         static values copied at the
cfg_clk to the static copies                                           synchronized enable rise
``set_max_delay 1000``, ``set_false_path -hold``,         both         synchronizer inputs, no phase relation
clk to the ``cfg_clk`` synchronizers                                   between the clocks
``set_max_delay 1000``, ``set_false_path -hold``,         both         snapshot words held while the shadow
clk to ``shadow_q`` and the status copies                              takes them
``set_max_delay 1000``, ``set_false_path -hold``,         func         asynchronous reset pins into their
from ``rst_n`` and from ``cfg_rst_n``                                  synchronizers
========================================================  ===========  ======================================

The bounds are 1000 ps in the files of ``rrq_1g`` and 1111 ps in those of the released levels.
Sign-off holds the files to these rules in every mode and corner: each exception has its reason
and matches real paths, none is a blanket, every path between the clocks is timed or bounded, and
the periods, margins, derates, budgets, drivers and loads are no easier than those above.
