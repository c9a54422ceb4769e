Routed timing and the ECO
=========================

The routed design is timed on its extracted wires in each mode at both corners
(``make route``, ``flow/timing.tcl``). The first routed run reported met timing in its own log,
because ``extract_parasitics`` hands its result to the timer only through a SPEF file, so the
routing session timed the wires as if they had no resistance or capacitance. Read back from the
SPEF, the functional mode missed by 33 ps at SS:

.. code-block:: text

   route func slow: setup WNS -33.1 ps, TNS -204.3 ps, hold WNS 27.0 ps, TNS 0.0 ps
   u_regen.g_lane[3].u_lane.curve_step_i[26]$_DFF_P_/D   952.05  984.75  -33.11 (VIOLATED)

The failing paths run from one column of the regenerator's lanes to the next. Their launch and
capture clocks part at the trunk, so 5% derates on about 300 ps of separate clock path cost them
some 30 ps. Routing now writes the layout before extraction and times the design on the SPEF, and the
ECO (``flow/eco.tcl``) repairs on the extracted wires, frees the wires of every net whose pins or
cells changed, and routes them again.

The same path read 58 ps better under the flow's constraints, which leave scan enable free, than in
the functional mode, where the constant scan enable gives some gates slower arcs. Repairing on global
routes under the flow's constraints with a setup margin therefore aimed at the wrong figure: 20 ps
left the routed design 15 ps short, which one ECO closed, and 35 ps could not be reached and left it
25 ps short, which the ECO did not close. Routing and the ECO now time the functional mode, in which
the scan hops' hold checks stay timed, with a margin of 15 ps on global routes.

.. table::

   ============================  ===========  ===========  ===========  ===========
   Figure                        First route  Flow, 20 ps  Flow, 35 ps  Func, 15 ps
   ============================  ===========  ===========  ===========  ===========
   Repaired global routes, WNS   +1.8 ps      +22.1 ps     -4.8 ps      -8.1 ps
   Routed, setup WNS, func, SS   -33.1 ps     -15.1 ps     -25.3 ps     +2.3 ps
   Routed, setup TNS, func, SS   -204 ps      -37 ps       -243 ps      0
   After the ECO, setup WNS      not run      +7.8 ps      -12.8 ps     +5.5 ps
   After the ECO, hold WNS, FF   not run      +10.7 ps     +9.0 ps      +8.9 ps
   Nets routed again by the ECO  not run      2,356        5,137        513
   ============================  ===========  ===========  ===========  ===========

In the last column every mode and corner met timing after one round of the ECO:

.. code-block:: text

   eco func slow: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 26.0 ps, TNS 0.0 ps
   eco func fast: setup WNS 127.0 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
   eco shift slow: setup WNS 219.5 ps, TNS 0.0 ps, hold WNS 26.0 ps, TNS 0.0 ps
   eco shift fast: setup WNS 434.0 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps

An earlier layout's routed figures came within 2 ps of sign-off's own extraction and timing (setup
+7.8 ps here against +9.9 ps there at SS). The ECO runs a single round, because extraction drops the
router's patches and a second round would start from a layout without them.
