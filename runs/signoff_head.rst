Whole sign-off runs of the closure
==================================

Each run below is ``make signoff`` from a clean clone of the named commit, with a fresh build
folder. It rebuilds the block from the RTL to the GDS, runs the sign-off command on the final
layout and then every one of the project's own checks on it. Each section names the command line
and the build folder, because the stream of 1.0 depended on the folder being given as an absolute
path (clean-checkout run of 0ca3c20, below).

Run of 7f48ebf
--------------

This commit brought three changes to the layout since the run of c7f7357 (``signoff_whole.rst``).
The scan stitching ends each chain on an AND gate with ``scan_en``, because the four-state reset
check of the final netlist had read nine ``scan_out`` bits unknown, from chains that end on datapath
registers without reset. The floorplan takes the die frozen at the RTL freeze as its input instead
of deriving it, and the locked limits gained the die area goal (152,100 to 152,200 um2). The
floorplan DEF came out identical to that of c7f7357. The gates on ``scan_out`` changed the placement,
and the routed slack before the ECO rose from -22.7 ps to +18.8 ps, so the ECO had 510 nets to route
again instead of 3,759.

The command line was ``make signoff BUILD=/var/cache/icic/rel3 SIGNOFF_FLAGS=--record``, with the
absolute build folder outside the clone. The command ran with ``--record``. The first start in the
clone stopped at once, because the clone
had no locked limits beside it and the lock check gave N/A. The command was started again in the
same build folder once the locked files were beside the clone, and the flow's results were taken
as built. The command's lines::

  PASS  lock         2 of 2 items passed
  PASS  size, structure, design, bench, placement, crossings, equiv, coverage, lvs, grid, rtl
  PASS  macros       15 of 15 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed     setup_slack_ns=0.029138  hold_slack_ns=0.001895
  PASS  corners, parasitics
  PASS  power        4 of 4 items passed       power_mw=285.8
  PASS  gatesim      24 of 24 items passed
  PASS  clocks, constrained, exceptions, sdc
  PASS  ir           2 of 2 items passed       VDD 2.31%, VSS 2.37% (14.9 mV)
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed       28 of 30, 18 of 20
  PASS  drc          3 of 3 items passed       0 violations
  PASS  goals        5 of 5 items passed       die_area_um2=152151.6
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS icic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check left 29 (all modules) and 94 and 105 (control logic) as survivors, which the unit
benches settle (``mutants_survivors.rst``). Then the project's own checks, every one of which passed:

======================  ======================================================  ========
Check                   Result                                                  Verdict
======================  ======================================================  ========
SLVT share              25.16% of 104,117 cells, limit 35%                      pass
Floorplan and scan      die as frozen, 61.98% at the start, macros, pins,       pass
                        keep-outs, layers, 16 chains of 172 to 686 flops
Clock tree at SS        insertion 336.2 ps (380), skew 28.8 ps (60)             pass
GDS layers              no shape above M7                                       pass
Scan chains             16 chains hold all 10,458 scan flops, each gated        pass
Scan shift              16 chains shifted 718 bits each                         pass
Four-state reset        every control output known in 400 core cycles           pass
Equivalence             placed netlist = RTL (scan_out compared, 152 s),        pass
                        final netlist = placed netlist (2 s)
======================  ======================================================  ========

The command's ``runs/signoff.csv`` and the layout picture ``runs/route.png`` come from this run.

=================================  ============  ==============  ==============
Figure                             Limit         c7f7357         7f48ebf
=================================  ============  ==============  ==============
Setup slack, worst mode, SS        0 ps          +8.6 ps         +29.1 ps
Hold slack, worst mode, FF         0 ps          +3.8 ps         +1.9 ps
Static drop, VDD and VSS           2.5%          2.31%, 2.37%    2.31%, 2.37%
Power on the workload              none          287.3 mW        285.8 mW
Die area                           152,100 to    152,151.6 um2   152,151.6 um2
                                   152,200 um2
Insertion delay, skew at SS        380, 60 ps    338.9, 28.2 ps  336.2, 28.8 ps
SLVT share                         35%           24.24%          25.16%
``scan_out`` known after reset     16 of 16      7 of 16         16 of 16
Own checks                         all pass      7 of 8          8 of 8
=================================  ============  ==============  ==============

Hold at FF is the thinnest figure, 1.9 ps against the flow's 8.1 ps. Sign-off's extraction and
timer read the fast corner differently from the router's, as in the earlier runs, and the margin
was not widened further.

Release run of 7f339b1
----------------------

This commit adds the hand-off views and their checks (``views.rst``), the settled mutant survivors
and the saturation cases of the bench (``mutants_survivors.rst``) and ``runs/signoff.csv`` from the
run of 7f48ebf. Its layout is the same as that of 7f48ebf, since neither change touches the flow
before the views. ``make signoff SIGNOFF_FLAGS=--release`` and then ``make views`` ran from a clean
clone with a fresh build folder and took 101 minutes together. The build folder was given as an
absolute path outside the clone, ``BUILD=/var/cache/icic/rel4`` on both command lines, so this run
did not repeat the README's command with the default ``build/``, which fails on this commit (next
section). The commit is not tagged in the repository. The command's lines::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      3 of 3 items passed       views/icic.lef, icic_SS.lib, icic_FF.lib
  PASS  size, structure, design, bench, equiv, crossings, coverage, lvs, placement, rtl, grid
  PASS  power        4 of 4 items passed       power_mw=285.8
  PASS  electrical, parasitics
  PASS  slack        36 of 36 items passed     setup_slack_ns=0.029138  hold_slack_ns=0.001895
  PASS  corners, gatesim, constrained, clocks, exceptions, sdc, macros
  PASS  ir           2 of 2 items passed       VDD 2.31%, VSS 2.37%
  PASS  routing      6 of 6 items passed
  PASS  mutants      2 of 2 items passed       28 of 30, 18 of 20
  PASS  drc          3 of 3 items passed       0 violations
  PASS  goals        5 of 5 items passed       die_area_um2=152151.6
  PASS  record       20 of 20 items passed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  SIGNOFF PASS icic: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures with those of 7f48ebf and found all 20 within 2%, and the
rebuilt check found the committed views equal to the ones just built. Every one of the project's
own checks passed again with the figures of 7f48ebf, and so did the three checks of the views:

======================  ======================================================  ========
Check                   Result                                                  Verdict
======================  ======================================================  ========
Flat constraints        ``func`` and ``shift`` hold no ``source`` and no         pass
                        variable
LEF against final DEF   outline, 256 pins, layers and shapes, 22 M7 straps      pass
                        per supply, nothing above M7
Liberty against block   20 interface slacks 0.05 to 2.79 ps below sign-off's    pass
======================  ======================================================  ========

``make views`` then listed every view in the build folder (GDS, LEF, both Liberty files and SPEF,
both netlists, both flat SDC files). CI's script passed on the same commit from a clean clone with
an empty HOME, 10 steps in 18.8 minutes.

Clean-checkout run of 0ca3c20
-----------------------------

The README's own command was run as a new user would: a clean clone of 0ca3c20 with the locked
files beside it, ``build/`` a plain folder inside the clone (the Makefile's default ``BUILD=build``),
and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It took 65 minutes and failed::

  SIGNOFF FAIL icic (not signed off): 28 passed; failed: drc, lvs
  FAIL  lvs    gds/wires: 2615348 wires, vias or pins of the database are missing from the GDS
               opens: 114274 of 114638 nets open: ahb_haddr[10] (input1/A on M1 ... does not reach port)
  FAIL  drc    gds/wires as above, and markers that stock blocks do not have:
               M2.A.1 43,582, M3.A.1 14,894, M3.W.1 6,899 and others

Every other check passed, and the record check found all 20 figures within 2% of
``runs/signoff.csv`` (setup +29.1 ps, hold +1.9 ps, 285.8 mW, 2.31% and 2.37%). Every own check
passed too, the three view checks included. The GDS layer check passed on this GDS as well, since
it looks only for shapes above M7. ``build/views/icic.gds``, the hand-off GDS, is a copy of the
broken stream.

The cause is the stream. ``flow/stream.py`` gave the kit variant's technology LEF as a path under
``kit``, which is ``build/kit``, a relative path, and KLayout's LEF/DEF reader looks for relative LEF
paths beside the DEF. It therefore never read the technology LEF and knew none of its vias. The
stream log held 1,249,758 warnings ``Invalid via name`` (VIA12 to VIA67) and 8 ``Cannot determine
routing layers for via``, and the stream still exited 0 and wrote 273 cells. The Makefile showed
only the log's last three lines. The runs of c7693d5, c7f7357, 7f48ebf and 7f339b1 all passed drc
and lvs because each was started with an absolute ``BUILD`` under ``/var/cache/icic``.

The failure was repeated on the layout of 7f339b1 by streaming its final DEF with the script of
0ca3c20 and ``kit=build/kit``, then ``signoff run signoff/icic.toml --only lvs`` on that GDS, which
gave the same ``gds/wires`` count, 2,615,348, and the same 114,274 of 114,638 open nets.

The stream now makes every path absolute before the reader sees it, and fails on any reader warning
but the one that it lists (the DEF's 1000 units per um against the kit's 4000, which the reader
scales exactly), and unless the layout places each via of the DEF's nets as often as the DEF does.
Both broken inputs fail:

===========================================  ======================================================
Input                                        Stream
===========================================  ======================================================
Final DEF of 7f339b1, absolute paths         pass: 1 listed warning, 1,389,102 via placements in
                                             the DEF and in the layout, 279 cells; the GDS equals
                                             the release run's byte for byte
The same DEF with the old relative kit path  FAIL: 1,249,766 unlisted warnings, and 6 vias short,
(the script with ``kit`` left relative)      such as VIA23, 499,801 in the DEF and 0 in the layout
The same DEF without the definition of       FAIL: 65,139 unlisted warnings, and VIA45_1_2_58_58
VIA45_1_2_58_58 (``make stream-broken``)     placed 65,139 times in the DEF and 0 in the layout
===========================================  ======================================================

CI now streams the layout that it routes, in ``build/`` inside the checkout as the README's command
gives it, runs ``make stream-broken``, and runs ``signoff run signoff/icic.toml --only lvs`` on the
GDS in a folder of its own (``make signoff-lvs``).

Release run of 60ddb7f (release 1.0.1)
--------------------------------------

This commit repairs the stream and adds the stream and LVS steps to CI. Nothing before the stream
changed, so the layout is that of 7f339b1. The run repeated the README's command exactly: a clean
clone of 60ddb7f with the locked files beside it, ``build/`` created by the run as a plain folder
inside the clone, no ``BUILD`` given, and ``make signoff SIGNOFF_FLAGS=--release`` (the Makefile's
default of 4 sign-off jobs), then ``make views``. The two took 1 h 39 min together, on a machine
shared with other runs. The command's lines::

  PASS  lock, rebuilt (3 of 3), size, design, structure, bench, equiv, crossings, coverage
  PASS  lvs          7 of 7 items passed
  PASS  placement, grid, rtl, electrical, parasitics, corners, gatesim, macros
  PASS  slack        36 of 36 items passed     setup_slack_ns=0.029138  hold_slack_ns=0.001895
  PASS  power        4 of 4 items passed       power_mw=285.84
  PASS  ir           2 of 2 items passed       VDD 2.31%, VSS 2.37% (14.9 mV)
  PASS  constrained, clocks, exceptions, sdc, routing
  PASS  mutants      2 of 2 items passed       28 of 30, 18 of 20
  PASS  drc          3 of 3 items passed       gds/wires: 0 missing, gds/cells: 0 differ
  PASS  goals, record (20 of 20)
  N/A   frozen, antenna, levels, faults
  SIGNOFF PASS icic: 30 passed; not applicable: frozen, antenna, levels, faults

The stream's own lines show the DEF's 1,389,102 via placements all in the layout, with one listed
reader warning. The final GDS and the hand-off GDS in ``build/views/`` are equal byte for byte to
those of the release run of 7f339b1. Every one of the project's own checks passed with the figures
of 7f48ebf, and so did the three checks of the views. ``make views`` built every view.
``runs/signoff.csv`` was not written again, since the record check found every figure within 2%.

