Hand-off views of the final layout
==================================

The hand-off views were written from the final layout of the whole sign-off run of c7f7357 (final
DEF sha256 ``dc93132a...``), which ``make views`` reads from the final database in five sessions of
the router and one copy of the GDS. The steps take 26 s together on four threads. You rebuild
them with::

    make views
    make check-views-sdc check-lef check-liberty

``make signoff`` runs the three checks after the command's own, and the command compares the
committed LEF and Liberty files in ``views/`` with the ones just built. When the scan stitching or
anything else in the layout changes, run ``make views-update`` and commit ``views/`` again.

Views
-----

=======================  ============  ===================================================================
File                     Size          Contents
=======================  ============  ===================================================================
``icic.gds``             216 MB        final stream, with the kit's cells merged and the 37 SRAMs as the
                                       empty cells ``fakeram7_2048x39``, ``fakeram_256x128`` and
                                       ``fakeram_256x64``, and no shape above M7
``icic.lef``             58 kB         ``CLASS BLOCK``, 444.42 x 342.36 um, 254 signal pins on M4 and M5,
                                       ``VDD`` and ``VSS`` as the 22 M7 feed straps each, M1 to M7 blocked
``icic_SS.lib``          651 kB        functional mode at SS, 493 timing groups
``icic_FF.lib``          659 kB        functional mode at FF, 493 timing groups
``icic_SS.spef``         202 MB        routed wires, kit rules
``icic_FF.spef``         202 MB        routed wires, kit rules
``icic.v``               13 MB         netlist without taps and fillers, for simulation
``icic_physical.v``      75 MB         netlist with taps, fillers and supplies, for LVS
``icic_func.sdc``        129 kB        functional constraints, 782 commands, written flat
``icic_shift.sdc``       130 kB        shift constraints, 782 commands, written flat
=======================  ============  ===================================================================

The router's abstract blocks every used layer over the whole die, pins included. The LEF step
(``scripts/views_lef.py``) opens each pin on its own layer with the largest spacing of that layer,
72 nm on M4 to M7, and drops the implant layers from the blockages. The kit has one set of RC rules,
so the SS and FF parasitics come from the same rules, each extracted in the session of its corner.

Each Liberty file is written in a session with only its corner's libraries loaded, from the
functional constraints without ``set_driving_cell``. The writer's title line, which names the
router, is replaced by one that names ``make views``. Two rebuilds from the same database gave
identical LEF and Liberty files, byte for byte.

Checks
------

The LEF check reads the final DEF up to its special nets::

  PASS shapes: 0 of 256 pins differ in layer or shape (298 shapes) []
  PASS straps VDD: 22 pin shapes on ['M7'], 22 M7 straps of VDD in the DEF, 0 shapes off the straps, ...
  PASS layers: layers ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7'], above M7: []
  PASS obstruction M7: 47 blocks, 0 of 44 pin shapes covered, open 10303.438 um2 against 11143.924 um2 ...
  PASS lef

The flat SDC check found no ``source`` and no variable outside braces in either mode. A ``$``
inside braces is part of a cell name (``u_regfile.first[9]$_SDFFE_PP1P_/CLK``) and is allowed.

The sign-off command's rebuilt check, run with ``--only rebuilt`` on this build::

  PASS  rebuilt      3 of 3 items passed, 0 s
          pass views/icic.lef: equals /var/cache/icic/views/views/icic.lef
          pass views/icic_SS.lib: 0 entries differ from /var/cache/icic/views/views/icic_SS.lib
          pass views/icic_FF.lib: 0 entries differ from /var/cache/icic/views/views/icic_FF.lib

Every check failed on broken copies:

==============================  ====================================================  ====================================
Check                           Broken copy                                           Result
==============================  ====================================================  ====================================
Rebuilt (sign-off command)      one LEF pin moved by 48 nm, one SS setup value        ``FAIL rebuilt 1 of 3 items passed``
                                -46.61 ps made -40.61 ps
LEF (``check-lef-broken``)      first signal pin moved from M5 to M6                  ``FAIL shapes``
LEF (``check-lef-broken``)      ``VDD`` pin put on M8                                 ``FAIL layers``
Flat SDC                        a ``source`` line added, a ``$load`` in one           ``FAIL`` on both copies
(``check-views-sdc-broken``)    ``set_load``
Liberty                         the SS model renamed as the FF model, as when both    ``FAIL`` on all 10 FF rows
(``check-liberty-broken``)      corners are loaded
==============================  ====================================================  ====================================

``make test`` also runs the LEF writer, the LEF check and the flat SDC check on a 20 x 10 um block
with good and broken copies.

Liberty against the block
-------------------------

The harness instantiates ``icic`` through its Liberty file, with one neighbour flop for each
interface on that interface's clock. Each neighbour's clock pin arrives at the early and late
arrival of the block's reference register, the register from which the flat SDC counts the budgets,
as the flat block reads them with the clock ports' drivers left out. The harness takes the budgets,
drivers and loads from the flat SDC, with the reference pin moved to the neighbour. The block's own
slack is the flat netlist timed in OpenSTA on the same SPEF with the same constraints. The
sign-off column is the command's figure for the same interface from ``timing/func/*/sta.tsv``. Slacks
are in ps.

======  =====  =========  ======  =======  ======  ====  ========
Corner  Check  Interface  Port    Liberty  Block   Diff  Sign-off
======  =====  =========  ======  =======  ======  ====  ========
SS      setup  ahb        input     761.7   762.0   0.3     768.9
SS      setup  ahb        output   1122.8  1122.9   0.2    1126.7
SS      setup  car        input      19.6    20.0   0.3      19.3
SS      setup  car        output    146.6   146.6   0.0     163.3
SS      setup  irq        output   1217.2  1217.6   0.4    1220.8
SS      setup  pth        input       9.2     9.9   0.6       8.6
SS      setup  pth        output    125.8   126.5   0.7     130.8
SS      setup  rst        input     770.5   770.7   0.3     800.7
SS      setup  smp        input      31.0    31.4   0.4      32.3
SS      setup  smp        output    161.6   162.0   0.4     164.8
FF      hold   ahb        input      11.7    11.9   0.2      10.4
FF      hold   ahb        output     59.7    59.7   0.0      58.0
FF      hold   car        input      46.9    49.4   2.6      44.6
FF      hold   car        output     68.6    68.8   0.2      69.8
FF      hold   irq        output     59.1    59.1   0.0      57.6
FF      hold   pth        input      40.8    40.7  -0.1      41.9
FF      hold   pth        output     95.7    95.9   0.2      91.3
FF      hold   rst        input      17.2    21.0   3.8      20.5
FF      hold   smp        input      47.0    48.1   1.1      48.2
FF      hold   smp        output     80.1    80.2   0.1      76.5
======  =====  =========  ======  =======  ======  ====  ========

The check passes when the Liberty slack lies at most 5 ps below the block's and at most 0.2 ps above
it. Only the hold of ``pth`` inputs reads better through the model, by 0.13 ps (40.83 against
40.70). In the harness the BUFx4 driver sees the model's pin capacitance as one lumped load, where in
the flat block it drives the port's wire, and its delay comes out 0.17 ps shorter.

Three things had to be found before the two agreed:

- The model's arcs to the outputs carry no derate, while its input checks do. Without derates the
  harness read ``pth_ready`` 583.8 ps after the clock, against 612.4 ps in the router's timing of the
  flat block, 5% short.
  The harness therefore gives the constraints' 0.95 and 1.05 to data paths, and the integration
  notes ask the SoC to derate the block's cell like any other.
- With ideal clocks OpenSTA takes the model's clock tree delay (284 ps at SS) off its arcs, so the
  harness uses propagated clocks and sets the neighbours' clock arrivals as net delays.
- OpenSTA counts an output budget from the reference register's late arrival, and the router's timer
  from its early one with the common path's pessimism removed. On the same parasitics ``pth_ready``
  reads 126.5 ps in OpenSTA and 83.2 ps in the router, so the flat block is timed in OpenSTA.

Against the sign-off figures, the model reads better on eight rows, by up to 4.4 ps: setup of the
``car`` and ``pth`` inputs at SS, and hold of the ``ahb`` and ``car`` inputs and of the ``ahb``,
``irq``, ``pth`` and ``smp`` outputs at FF. It reads up to 16.7 ps worse on setup of the ``car``
outputs. The cause is the extraction. Timed in OpenSTA on the sign-off command's own SPEF, the flat
block gives the sign-off figures at FF within 1.2 ps. Hold of the ``car`` inputs, for example, reads
43.8 ps there, 44.6 ps at sign-off and 49.4 ps on the router's SPEF. The router's SPEF holds
261.5 pF of wire capacitance and the command's 232.7 pF, 12% less, so the router's wires are slower,
which costs setup and adds hold.

Models written in the same sessions but on the command's SPEF came within 3.7 ps below the flat
block and 0.1 ps above it, and read at most 2.1 ps above the sign-off figures at FF (hold of the
``car``, ``pth`` and ``smp`` outputs) and 4.7 ps above at SS (setup of the ``ahb`` inputs). What remains comes from the reference registers. The flat SDC, written in the router,
counts the budgets from ``u_fft.u_butterfly.g_multiplier[1].u_cmul.left_re_q[58]`` and
``u_regfile.first[9]``, and the command from ``u_core_link.pend_period[12]`` and
``u_regfile.first[2]``, whose early and late arrivals lie apart by other amounts.

Open items
----------

- The Liberty files read up to 4.4 ps better than the sign-off command's own figures on eight rows,
  as above. Reading the command's SPEF would narrow that to 4.7 ps at SS and 2.1 ps at FF, but would
  tie the views to a sign-off run, and the reference registers would still differ.
- The 0.13 ps by which the ``pth`` input hold reads better through the model is inside the check's
  0.2 ps allowance for lumped pin loads.
- The LEF carries no antenna values for the pins, and no SoC has yet routed to it.
- No model of the shift mode is written, and the ``scan_*`` ports, ``rst_core_n`` and ``scan_en``
  have no row in the table, since they carry no budget of their own in the functional mode.
- CI stops at the routed ECO, so it runs the view scripts only on the small block of ``make test``.
- On a build copied from elsewhere, give make ``-o BUILD/final/icic.def -o BUILD/final/icic.gds``, or it
  rebuilds the whole flow because the checkout is newer than the copy. It did so once here, and the
  final DEF came out with the same checksum.
