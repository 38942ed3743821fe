===========================================
Run 3: pin access at the third macro column
===========================================

Run 3 routed the netlist of the completed core units (67,681 cells, core 240.9 x 120.4 um) with
the fixes of run 2. Detailed routing left 774 violations (1,491 without the pin blockages),
620 of them at x = 99.36 um, the pin edge of the third column of data macros, reported as pins
or wires hemmed in by obstructions.

That column stands at x = 2070 x 0.048 um, so its pin stubs lie exactly on M5 tracks. The router
took every pin straight up, and each via's M4 patch reached the macro's M4 obstruction 76 nm
behind the stub. The other columns stand half a track off and were reached on M4 first. The fix
extends the route-only M5 blockage to every macro signal pin (2,552 pins), which makes the router
leave each pin on M4 first. The blockages are removed after the route.

==========================  ======  =====
Figure                      Before  After
==========================  ======  =====
Detailed-route violations   774     0
==========================  ======  =====

With the flow's own extraction the routed block had +73.8 ps of setup slack and +13.4 ps of hold
slack at SS, and +276.5 ps and +3.8 ps at FF. The stages took 48 s (clock tree), 14 s (global
route), 11 s (detailed route), 6 s (fill and final) and 8 s (GDS) on 8 threads.
