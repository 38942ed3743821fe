=======================================
Run 7: closure of the frozen rrq block
=======================================

Run 7 is the release run of commit b07fe8a: ``make signoff SIGNOFF_RECORD=--record`` on a clean
checkout, with an empty build folder and four threads. It built rrq from synthesis to GDS, ran
the whole sign-off of rrq with ``--record``, the own checks on the final views and on the
sign-off's extracted parasitics, then the kit-update ECO (run 8, ``09_eco.rst``). Its rrq
sign-off ended in **SIGNOFF PASS rrq: 27 passed**; not applicable: lock (the clean checkout has
no lock to compare; ``signoff lock`` is run in the working copy), frozen, antenna, rebuilt,
levels, faults, record. Its routed database is the frozen start of the ECO.

1 Changes since run 6
=====================

====================  ==========  ==============================================================
Change                Commit      Gain
====================  ==========  ==============================================================
fixed outline         2053e56     The floorplan takes the frozen core (238.14 x 119.34 um) as
                                  fixed dimensions; a later netlist keeps the outline and only
                                  its starting utilization moves (53.33% now).
macro derates         24c625b     SRAM arcs take late 1.50 and early 0.70 on delays, 1.75 on
                                  setup and 1.50 on hold checks, from the kit's SS/TT and FF/TT
                                  ratios (Proxima-RRQ constraints, section 3.2). Every macro
                                  slack is now judged at those figures.
snoop progress        c8101f6     A waiting return to host bias holds new fills at L4; a
                                  write-back is tried at most four times, then dropped and
                                  counted; host reads queued at a flip's allocation go ahead of
                                  its ownership requests; the sequence echo moves only while the
                                  idle report is low.
directed cases        f610a0e     Seven chained cases: snoop_fill_stream, wb_error,
                                  rdshared_race, abort_snoop, release_snoop, released_hit,
                                  sequence_echo.
route repair          a2e1e1d     Markers left by the router are repaired by rerouting their
                                  nets, then by mirroring the cell at the pin (3 markers to 0
                                  on the netlist of c8101f6).
macro clock buffers   9de371b     Each macro's clock pins hang on a BUFx12f; the copy of the
                                  nearest leaf buffer had been a BUFx4 at three data macros,
                                  whose pins arrived 45 ps late (own skew 73.0 to 38.7 ps).
====================  ==========  ==============================================================

A whole sign-off run on commit cbe19cb, before the last change, also passed every check (28,
with the lock compared), but the own clock report then failed its frozen target: 73.0 ps of skew
over all sinks against 70 ps. Its build was lost with the machine, so its figures are not
repeated here; run 7 replaces it.

2 Figures
=========

Sign-off figures are from ``build/signoff/full/report.json`` of run 7; own-check figures from
``make own-checks`` in the same run, on the sign-off's SS parasitics.

==============================  ===============  ===============================
Figure                          Run 6 (60047a6)  Run 7 (b07fe8a)
==============================  ===============  ===============================
Cells after synthesis           65,875           66,712
Registers                       17,406           17,497
Cells placed, final             82,314           82,161
Cell area (um2)                 11,591           11,628
Starting utilization            53.00%           53.33%
Setup slack, func SS (ps)       +86.9            +61.8
Setup slack, func TT / FF (ps)  --               +215.6 / +284.4
Setup slack, shift SS (ps)      +767             +743.2
Hold slack, FF (ps)             +2.4             +6.8
Hold slack, SS (ps)             +21.8            +16.3
Clock latency, mean SS (ps)     216              218.6
Clock skew, sign-off (ps)       22.5             23.3
Port skew (ps)                  12.0             11.4
Own clock report, all sinks     63.0 ps          38.7 ps (max 248.9, mean 224.6)
Clock slew, TT (ps)             --               28.9
Static IR drop, worst rail      2.31%            2.31% (14.5 mV, VSS)
Power, workload SS (mW)         100.4            100.1
Wire length (um)                --               671,466
Coverage, lines / branches      99.7 / 99.2%     99.56 / 99.03%
Mutants, all / control          28/30, 18/20     28/30, 18/20
DRC markers beyond stock        0                0 (50,219 stock markers)
Router violations               0                0
Hit latency, line and R rates   5, 1000, 1000    5, 1000, 1000
SLVT share                      2.6%             2.9%
==============================  ===============  ===============================

Setup at SS fell from +86.9 to +61.8 ps. The worst path in run 7 starts at the ``mem_req_ready``
input (500 ps budget) and ends at ``u_issue.local_at_limit_q``; the next ones run from
``u_flip_tracker.state_q[5][0]`` to ``offer_page_q``. The flow repairs setup to a 15 ps margin
on its own estimate, and the slack above that margin moves with each layout; no path in the
report touches a macro. The worst paths through a macro pin (``make macro-paths``, the flow's
own extraction) are +81.0 ps setup from ``u_tag_ram`` ``rd_out[4]``, +78.9 ps setup into
``u_data_ram_8`` and +19.1 ps hold into ``u_data_ram_0`` at FF.

Hold at FF is +6.8 ps, from ``scan_in[7]`` to the scan input of ``u_regs.reg_rdata[31]``; the
``mem_rsp_data`` inputs follow at +7.1 ps. Both are input paths with a zero minimum input delay
and the 8 ps hold uncertainty.

3 What stays open
=================

* Power, IR drop and every macro slack rest on typical-only macro views and the stated macro
  power: estimates.
* The DRC deck ran on 65 of the die's 325 windows.
* Global route leaves 1 gcell edge over the adjusted capacity by one track, with free tracks.
