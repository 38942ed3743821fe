=====================================
Run 1 and 5: first placement and size
=====================================

Run 1 took the full RTL through detailed placement at commit a4245ad, before the last units
were complete. Run 5 repeated it at commit 3e120f9 with the complete RTL.

Synthesis at the slow corner set the replay queue depth. The counts below came from the same
RTL at three values of ``REPLAY_DEPTH``, before return to host bias was added.

==============  ======  =========  ==========
REPLAY_DEPTH    Cells   Registers  Area (um2)
==============  ======  =========  ==========
8               60,278  16,633     14,310
16              61,952  17,265     14,614
32              65,977  18,529     15,199
==============  ======  =========  ==========

Depth 8 comes nearest the planned 50,000 cells, and all twelve bench runs pass at 8 and at 16, so
8 became the default. The plan's count undercounted the flip tracker, whose two 64-bit maps per
entry alone give about 2,000 flip-flops, and the return buffer. With return to host bias the
complete RTL gave 65,886 cells and 17,406 registers (area 14,956 um2 with macros) in run 5.

The outline follows from the synthesized area at 53% utilization, twice as wide as tall:

.. code-block:: text

   flow: outline core 238.140 x 119.340 um, cells 9039.9 um2, macros 6023.3 um2, utilization 53.00%
   flow: pass macros: 11 placed legally
   flow: scan stitch: 8 chains of 2411 2412 2412 2412 2412 2412 2412 523 flops, 760 scan enable buffers in 4 levels

Placed timing with ideal clocks was -1.7 ps in run 1, on the memory-port ready input into the
local request limit compare, and -19.1 ps in run 5, on the snoop page register of the flip
tracker (``u_flip_tracker.s2_page_q``). Both are within the 55 ps mark for placement, and the
repair after the clock tree closed them (run 6).
