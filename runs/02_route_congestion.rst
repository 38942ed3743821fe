============================================
Run 2: route congestion over the data macros
============================================

Run 2 took a netlist of 61,952 cells through the clock tree, global route and detailed route,
with the platform's 25% capacity cut on every layer.

The global router left 554 tracks of overflow on 533 gcell edges, 412 of them on M6 around
x = 100 to 120 um and y = 80 to 120 um, over and beside the third column of data macros.

.. code-block:: text

   GRT-9038 Overflow: 554 tracks on 533 gcell edges

Over the 1R1W macros only M5 and up are free, because M1 to M4 are obstructed. Every east-west
wire that crosses a macro column (host write data to the west pins, read data to the decode
band) therefore takes M6, where the supply straps already take 32% of the tracks. The fix keeps
the 25% cut on M2 and M3, where the detailed router needs room for pin access under the supply
vias, and cuts M4 to M7 by 10%. That left 27 edges over the cut capacity and none over the real
capacity. A 5% cut gave 21 edges, so 10% was kept.

Detailed routing then left 2 violations, a short and a spacing fault on M4 with VSS at
``u_data_ram_0`` pin ``rdata_out[0]``. The pin stub ends 24 nm from the macro's own M4 VSS bar,
and the router's via on the stub put an M4 patch onto the bar. An M5 blockage over each macro
pin beside a bar, present during the route only, removed both.

================================  ======  =====
Figure                            Before  After
================================  ======  =====
Global-route overflow (tracks)    554     27
Detailed-route violations         2       0
================================  ======  =====
