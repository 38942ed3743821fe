===================================
Run 4: slew on the scan enable tree
===================================

Run 4 was the first sign-off of slack, electrical rules and clocks on the routed block of run 3.
Slack passed in every mode and corner. The electrical check failed on slew.

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail slew/func/SS: 23 pins over; worst scan_enable_buffer_1_17/A 0.3602 ns (at most 0.25)
         fail slew/func/TT: 3 pins over; worst scan_enable_buffer_1_17/A 0.2579 ns (at most 0.25)

The mission constraints hold ``scan_en`` at 0 by case analysis, so the scan enable tree is
constant there. Its nets got no wire estimate in the flow (``report_net`` gave 0 fF of wire on
``scan_enable_2_0``, and 103.5 fF once the case was lifted), and repair passed over them. The
level-2 buffer drives 24 level-1 buffers spread over the whole die. The fix lifts the case in
the clock-tree and global-route stages, estimates the wires again, runs the design-rule repair,
and sets the case back. The routed block of run 6 has no slew, capacitance or fanout violation
in the flow's own check.
