Stand-in floorplan
==================

The first run of the flow placed a stand-in top with the block's ports, the 37 macros behind
their wrappers and 48,095 cells of registered multiply-accumulate logic. It was run before the
units were written, to settle the floorplan and scan steps, and is not the design.

The outline came out at 430.3 x 331.0 um for 62.02% with 6,771 um2 of cells. At that size the
register file gap at the west end of the south row was 17.1 um, under the 20 um that the
floorplan script requires, so the stand-in was grown until its cell area came near the planned
10,000 um2. The gap then measured 20.6 um.

Three faults of the floorplan check showed on this run and were mended in the check:

* The path macros were held to the north edge one by one. Only the top one stands there; the
  others are held to stand right below it.
* End caps at the row ends touched the macro halos exactly and were counted inside them by a
  floating-point margin. Overlaps now need more than 0.5 nm.
* The chains ran through inverter pairs and clock inverters that repair put on the scan
  inputs. The trace now passes buffers and inverters of every kind.

.. table::

   ==========================  =====================================
   Figure                      Value
   ==========================  =====================================
   Setup WNS, placement, func  +18.2 ps
   Hold WNS, placement, func   +18.9 ps
   Scan chains                 15 of 419 flops, one of 295 on ck_fab
   SLVT share                  23.5%
   ==========================  =====================================

Global routing, the clock tree and sign-off beyond the early checks were not run.
