=========================
Run 6: whole sign-off run
=========================

Run 6 built the design of commit 60047a6 to GDS (82,314 cells placed, 0 router violations)
and ran every check of the sign-off command on it, with ``--record``. The earlier whole runs,
on the layouts of commits 3e120f9 and of the RTL before it, are summarized first because they
decided the last changes.

The first whole run (hold -14 ps at FF) lost parasitics on the scan ports: the scan-stitch
buffers left each port on a net that did not carry the port's name, and the bare brackets of
their names were written differently to SPEF. The final stage now renames those nets. The same
run showed clock slew of 110 ps and port skew of 60 ps from SRAM clock pins hung on register
leaf nets; each macro now has a leaf buffer of its own.

The second whole run passed every layout and timing check, and failed or left open these:

.. code-block:: text

   open rtl        834 registers differ (u_flip_tracker.host_page_q, u_replay_queue.address_q, ...)
   open structure  axi_rresp[0] constant, 12 unread inputs
   open power, ir  power.workload names no run of the bench

The RTL check read the arrays of host pages and line addresses with their bits renumbered from 0,
so registers were compared with the wrong netlist bits. The four arrays are now declared
zero-based (commit 60047a6, no change of function). The constant RRESP bit and the cqid,
write-data and snoop-opcode bits that the block never reads are listed with their reasons, and
the workload is named as the bench names its run.

Run 6 passed 28 checks. Its only failure was the check of the open-items list itself, whose
row for the record had become stale once the run recorded its figures; the row was then
removed. A repeat whole run on the same build passed every check that it reached (24, drc and
gate-level simulation included) and was stopped before the mutant and timing-group checks, so
SIGNOFF PASS has not yet been shown.

=============================  ===============  ===============
Figure                         Second run       Run 6
=============================  ===============  ===============
Setup slack, SS (ps)           +75.3            +86.9
Hold slack, FF (ps)            +4.3             +2.4
Clock latency, mean (ps)       218              216
Clock skew (ps)                23.8             22.5
Port skew (ps)                 14.1             12.0
Static IR drop (%)             not run          2.31
Power, workload (mW)           not run          100.4
rtl check                      834 differ       pass
=============================  ===============  ===============

The hold slack at FF is thin. Its worst path runs from a CXL data input to its port register
(``u_cxl_if.data_data_q[506]``) and loses about 12 ps between global route and the routed
layout; a larger hold margin at global route added 2,345 buffers without moving it.

Power and IR drop rest on the macros' stated power and on typical-only SRAM timing views, so
those figures, and every slack through a macro, are estimates. The DRC deck ran on 65 of the
die's 325 windows, as the command samples a large die. Power is fed over the 22 M9 pin shapes
of each supply, which is kinder than the chip's bumps will be.
