Macros on the routing grid
==========================

The first detailed route of the placed design at f530d7b stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_coef0.u_macro/rd_out[0] (fakeram_256x128). 6204 pins have none
   (... fakeram_256x128/addr_in[0] FN: 9, N: 9 ...). 6204 pins of blocks lie on no track of their layer

Every macro pin is an M4 rectangle 24 nm high, and M4 allows horizontal wires on its tracks only. The
floorplan stands the macros on the row grid (0.27 um), which misses the M4 track grid (48 nm from
12 nm) by 24 nm in the south row and the path stack and by 4 nm in the north tier. All M4 pins of a
macro lie on one 48 nm step with its clock pin, so one vertical move per macro puts them all on
tracks. The clock tree step now makes that move first (``flow/align_macros.tcl``), toward the inside
of the core, and moves the grid's M4 to M5 vias on the macro with it.

The route then closed with 15 markers left, one between each pair of macros that stand back to back:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_wkb_bank1.u_macro inst:u_wkb_bank2.u_macro
       bbox = (124.6660, 1.1040) - (124.6860, 85.1040) on Layer M4

The floorplan snaps each macro to the 54 nm site grid, which leaves 20 to 28 nm between the M4
obstructions of back-to-back macros, under the 72 nm that wide M4 needs. The step now moves one
macro of such a pair in x to abut the other. A first version always moved the west one, and left a
grid via at the west edge of ``u_wkb_bank7`` 7 nm off its moved supply stripe (109 shorts, 109 rect
only, 33 spacing markers). A macro now moves in x only if every grid via on it still lands on its
supply pins, and the other macro of the pair moves otherwise.

.. table::

   =============================  ===========  ===============  ==============  =====
   Figure                         As placed    On M4 tracks     First abutment  Final
   =============================  ===========  ===============  ==============  =====
   Macro pins without access      6204         0                0               0
   Router markers after routing   not routed   15               251             0
   Macros moved                   0            35               35              35
   =============================  ===========  ===============  ==============  =====

The moves belong in the floorplan, which places the macros. Until it makes them, the clock tree step
does, and it moves nothing once the floorplan has.
