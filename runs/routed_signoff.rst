Sign-off of the routed layout
=============================

The final layout (``make gds``, run ``pnr_final`` in the table of runs) was checked by ``signoff run``
in four runs on the final DEF and GDS: the layout checks, timing, the decks, and power with IR drop.

The build folder of these runs is not on record.

.. table::

   ================================  ==============  =======================================
   Check                             Verdict         Figures
   ================================  ==============  =======================================
   placement, macros, grid, routing  pass            4, 15, 7 and 6 items; wire 1.459 m
   antenna                           not applicable  the kit has no antenna rules
   slack                             pass            setup +14.3 ps func SS, hold +7.3 ps FF
   electrical                        pass            13 items
   clocks                            pass            latency 313 ps, skew 34 ps, slew 29 ps
   drc                               pass            315 of 1,575 windows
   lvs                               pass            7 items
   power                             pass            285 mW at SS
   ir                                fail            VDD 3.08%, VSS 2.52%
   ================================  ==============  =======================================

The first LVS run found every cell out of place:

.. code-block:: text

   fail gds/cells: 1023874 cells differ between the GDS and the database: FILLER_101_10
   (FILLER_ASAP7_75t_R) is not at its place in the GDS ...

The stream read the DEF with the technology LEF alone, so the reader knew no cell's size and
mirrored each flipped cell about its own corner, one row below its place. With the cells' and
macros' LEFs given for size only, and the layouts still taken from the kit's GDS, LVS passed.

The electrical check found ``car_ready`` driving three gates with no buffer between, because
placement's repair had rebuilt that input's logic. The clock tree step now buffers every data input
whose port buffer was taken out.

The static drop misses at the path macros in the northwest corner:

.. code-block:: text

   fail drop/VDD: 3.0771 % (at most 2.5), 19.4 mV at u_path_in.u_path0.u_macro (9.44, 319.992)
   fail drop/VSS: 2.5168 % (at most 2.5), 15.9 mV at u_path_in.u_path0.u_macro (9.44, 320.376)

The three path macros (5.9 mW each in this check) stand between x = 1 and 18 um, west of the first
M7 feed column at 21 to 27 um, so their current reaches them sideways on the M6 straps. Without
their power the worst drop is 15.1 mV (2.40%). Elsewhere the band reaches 12.6 mV. An earlier layout
missed by more, 19.8 mV at the row ends under the path stack, where its three channel buffers and
their pads stood 5 um from the nearest M5 strap; moving them off the row ends removed that spot. The
feed points are those of ``scripts/power_sources.py``, 198 per net, centred on the straps. A layout
with the points started half a pitch from the core's edge instead read 3.48% and 3.89%, so the
points stay centred. The remaining miss belongs to the grid over the path stack.

The equivalence checker ends without an answer on the routed netlist against the RTL, in the mode
the project uses (5,204 registers without a partner). The netlist of the clock tree step without
the copies of the unit gates proved equal in 159 s, and the routed netlist proves equal to the placed
one, register by register, when copies of clock gates are allowed (``cloned_gates: allow``). The
placed netlist proves equal to the RTL.
