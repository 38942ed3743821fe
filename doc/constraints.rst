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

The same files serve synthesis, every layout stage and sign-off. They name only ports, library
cells and the registers of ``u_regs`` that carry a crossing, which keep their names in the flat
netlist. Port budgets are taken from the mean clock arrival at the registers: before the clock
tree they count from the ideal clock edge, and once the tree is built the files are read again
and each budget takes a reference pin at the register nearest that mean.

2 Clocks and modes
==================

The two clocks are asynchronous to each other and are listed below with their uncertainty,
which is the same in both modes.

===========  ===========  ============  ===========  ==============  =============
Clock        Port         ``func``      ``shift``    Setup margin    Hold margin
===========  ===========  ============  ===========  ==============  =============
core         ``clk``      1111 ps       10000 ps     35 ps           8 ps
register     ``cfg_clk``  10000 ps      10000 ps     35 ps           8 ps
===========  ===========  ============  ===========  ==============  =============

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
on the scan enable. Scan paths are therefore timed in ``func`` as well, at 1111 ps, and hold
repair against ``func.sdc`` covers them.

3 Derates
=========

Every cell and net delay is derated by 5%, early (0.95) and late (1.05), for on-chip variation.
The three SRAM macros (``fakeram_256x64``, ``fakeram7_256x256`` and ``fakeregfile_128x64``) have
only a typical timing view, which is used unchanged at the slow and the fast corner. Their cell
delays are derated by 10% instead (0.90 and 1.10). Every slack through a macro pin rests on that
view and is an estimate.

4 Ports
=======

4.1 Budgets
-----------

Each interface has one prefix, one edge and one budget, which is the external delay on the
other side of the port. The inputs and the outputs of an interface take the same budget as their
latest delay and 0 as their earliest. The share left inside the block is the period less the
budget and the setup margin. The budgets are listed below.

=============  ========================  ==========  ===========  ==========  ===============
Prefix         Interface                 Edge        Clock        Budget      Inside
=============  ========================  ==========  ===========  ==========  ===============
``axi_``       AXI4 read port            west        ``clk``      445 ps      631 ps
``cxl_``       CXL.cache                 east        ``clk``      610 ps      466 ps
``mem_``       local memory port         north       ``clk``      500 ps      576 ps
``reg_``       register port             south-west  ``cfg_clk``  4000 ps     5965 ps
=============  ========================  ==========  ===========  ==========  ===============

Because a budget counts from the mean clock arrival, the insertion delay of the tree is not
charged to the port path. Every register on a port path must therefore lie within 5% of the
period (56 ps) of that mean (Proxima-RRQ specification, section 11.1). The ``shift`` mode keeps
the same budgets against its 10000 ps clocks.

4.2 Scan ports
--------------

Chains 0 to 6 hold ``clk`` registers and chain 7 the ``cfg_clk`` registers, so ``scan_in[6:0]``
and ``scan_out[6:0]`` are timed on ``clk`` and bit 7 of each on ``cfg_clk``. The tester is given
40% of the chain clock's period on each side, which is the share of the AXI port in ``func``.

=====================================  ===========  ============  ============
Ports                                  Clock        ``func``      ``shift``
=====================================  ===========  ============  ============
``scan_in[6:0]``, ``scan_out[6:0]``    ``clk``      444 ps        4000 ps
``scan_in[7]``, ``scan_out[7]``        ``cfg_clk``  4000 ps       4000 ps
=====================================  ===========  ============  ============

The chain ends are to be placed near the scan pins on the south edge, so that 631 ps covers the
path from a pin to the first flip-flop of its chain and from the last one back. ``scan_en`` has
no delay. It is a constant in both modes, so its change between shift and capture is timed in
neither. The tester must give it a whole shift cycle to settle.

4.3 Drivers and loads
---------------------

Every input, the two clocks included, is driven by ``BUFx2_ASAP7_75t_L``, the output buffer of a
neighbouring block or the last buffer of the clock spine. Every output drives 4 fF, which is the
data input of one receiving flip-flop (0.55 fF) and about 20 um of wire at the kit's estimate of
0.173 fF/um (3.46 fF).

5 Crossings
===========

Only the register-port signals cross between ``clk`` and ``cfg_clk`` (Proxima-RRQ
specification, section 9.2). Each crossing path is bounded by ``set_max_delay 1111
-ignore_clock_latency`` from the launching clock to the receiving registers, and its hold check
is cut by ``set_false_path -hold``, because the two clocks have no phase relation that a hold
check could use. The bound covers the data path alone (clock-to-output, logic and wire), and
replaces the setup check between the two clocks. The crossings and their receiving registers are
listed below.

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
counter snapshot                          clk to cfg   ``shadow_q``
========================================  ===========  ========================================

The bound is one ``clk`` period, the shorter of the two, for every crossing. It is derived from
the two qualified transfers, which are the only ones whose data must settle before a later
sample.

* A static register is copied at the ``clk`` edge after the enable synchronizer's second stage
  rises. That edge comes at least two ``clk`` periods (2222 ps) after the enable reaches the
  first stage, and the enable is written no earlier than the static value. A static value that
  reaches its copy within 1111 ps therefore settles at least one ``clk`` period before the
  earliest copy edge, whatever the delay of the enable itself.
* A snapshot word and the acknowledge are launched on the same ``clk`` edge. The shadow takes
  the word at the ``cfg_clk`` edge after the acknowledge synchronizer's second stage rises, at
  least two ``cfg_clk`` periods (20000 ps) later. A bound of 1111 ps leaves more than 18 ns.

For a synchronizer input the bound only limits latency. A crossing then takes at most one period
of the receiving clock more than its synchronizer, which the report and snapshot ages of the
specification assume.

The two reset pins are bounded in the same way in ``func``. Each takes a zero input delay on its
own clock, which only starts the path, a bound of 1111 ps to the first stage of its reset
synchronizer (``u_core_reset_sync``, ``u_cfg_reset_sync``) and a cut hold check. A delay of at
most one ``clk`` period moves both edges of the reset alike, so the minimum reset lengths of the
specification (section 2.3) still hold. In ``shift`` both pins are constant.

6 Design rules
==============

Every net is held to a transition of 250 ps and a fanout of 32. The transition limit keeps every
slew inside the kit's delay tables, whose last slew point is 320 ps, with room for the derates,
and below a quarter of the ``clk`` period. The macros' own Liberty limit of 227 ps on their
inputs stays in force. The fanout limit also binds the clock tree, so that no clock buffer
drives more than 32 sinks.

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
``set_max_delay 1111``, ``set_false_path -hold``,         both         synchronizer inputs, no phase relation
cfg_clk to the ``clk`` synchronizers                                   between the clocks
``set_max_delay 1111``, ``set_false_path -hold``,         both         static values copied at the
cfg_clk to the static copies                                           synchronized enable rise
``set_max_delay 1111``, ``set_false_path -hold``,         both         synchronizer inputs, no phase relation
clk to the ``cfg_clk`` synchronizers                                   between the clocks
``set_max_delay 1111``, ``set_false_path -hold``,         both         snapshot words held while the shadow
clk to ``shadow_q``                                                    takes them
``set_max_delay 1111``, ``set_false_path -hold``,         func         asynchronous reset pins into their
from ``rst_n`` and from ``cfg_rst_n``                                  synchronizers
========================================================  ===========  ======================================

Sign-off holds the files to these rules in every mode and corner: each exception has its reason
and matches real paths, none is a blanket, every path between the clocks is timed or bounded, and
the periods, margins, derates, budgets, drivers and loads are no easier than those above.
