Hand-off views of the final layout
==================================

The hand-off views were written from the final layout of main at 7f48ebf (final DEF sha256
``15e7a4a4...``), the same layout as the whole sign-off run of that commit. ``make views`` reads the
final database in five sessions of the router, extracts the parasitics from the final DEF in
OpenROAD and copies the GDS. The steps take 100 s together on four threads. You rebuild them with::

    make views
    make check-views-sdc check-lef check-liberty SIGNOFF_DIR=<sign-off run of the same layout>

``make signoff`` runs the three checks after the command's own, and the command compares the
committed LEF and Liberty files in ``views/`` with the ones just built. When the scan stitching or
anything else in the layout changes, run ``make views-update`` and commit ``views/`` again.

Views
-----

=======================  ============  ===================================================================
File                     Size          Contents
=======================  ============  ===================================================================
``icic.gds``             222 MB        final stream, with the kit's cells merged and the 37 SRAMs as the
                                       empty cells ``fakeram7_2048x39``, ``fakeram_256x128`` and
                                       ``fakeram_256x64``, and no shape above M7
``icic.lef``             58 kB         ``CLASS BLOCK``, 444.42 x 342.36 um, 254 signal pins on M4 and M5,
                                       ``VDD`` and ``VSS`` as the 22 M7 feed straps each, M1 to M7 blocked
``icic_SS.lib``          625 kB        functional mode at SS, 461 timing groups, 1.0 ps guard band
``icic_FF.lib``          632 kB        functional mode at FF, 461 timing groups, 1.0 ps guard band
``icic_SS.spef``         245 MB        routed wires, kit rules, as sign-off extracts them
``icic_FF.spef``         245 MB        the same file as ``icic_SS.spef``
``icic.v``               13 MB         netlist without taps and fillers, for simulation
``icic_physical.v``      75 MB         netlist with taps, fillers and supplies, for LVS
``icic_func.sdc``        121 kB        functional constraints, 782 commands, written flat
``icic_shift.sdc``       121 kB        shift constraints, 782 commands, written flat
=======================  ============  ===================================================================

The router's abstract blocks every used layer over the whole die, pins included. The LEF step
(``scripts/views_lef.py``) opens each pin on its own layer with the largest spacing of that layer,
72 nm on M4 to M7, and drops the implant layers from the blockages. The LEF is the same as that of
c7f7357.

Each Liberty file is written in a session with only its corner's libraries loaded, from the
functional constraints without ``set_driving_cell``, on the SPEF below. The writer's title line,
which names the router, is replaced by one that names ``make views``. ``scripts/views_guard.py`` then
adds the guard band described below.

Parasitics
----------

The router's own extraction held 12% more wire capacitance than sign-off's (261.5 pF against
232.7 pF at c7f7357, 260.3 pF against 231.0 pF on this layout), so its wires were slower, and the
Liberty models written on it read up to 4.4 ps better than sign-off on eight rows. The views'
SPEF is now extracted in OpenROAD from the final DEF (``flow/views_extract.tcl``) the way sign-off
extracts, with the kit's ``rcx_patterns.rules`` as process corner 0 and these cut resistances:

=====  ===========
Cut    Ohm per cut
=====  ===========
V1-V3  17.2
V4-V5  11.8
V6     8.2
=====  ===========

Sign-off applies no scaling per corner. Its log shows one extraction and one ``write_spef``, and its
``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same bytes, with the same header (``*C_UNIT 1 PF``,
``*R_UNIT 1 OHM``, no corner or scale). The views' SPEF of this layout equals sign-off's byte for
byte apart from the ``*DATE`` line, with 231.0 pF of wire capacitance.

Checks
------

The LEF check reads the final DEF up to its special nets::

  PASS shapes: 0 of 256 pins differ in layer or shape (298 shapes) []
  PASS straps VDD: 22 pin shapes on ['M7'], 22 M7 straps of VDD in the DEF, 0 shapes off the straps, ...
  PASS layers: layers ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7'], above M7: []
  PASS obstruction M7: 47 blocks, 0 of 44 pin shapes covered, open 10303.438 um2 against 11143.924 um2 ...
  PASS lef

The flat SDC check found no ``source`` and no variable outside braces in either mode (782
commands each). A ``$`` inside braces is part of a cell name
(``u_regfile.ahb_hrdata[2]$_SDFFE_PP0P_/CLK``) and is allowed.

The sign-off command's rebuilt check, run with ``--only rebuilt`` on this build::

  PASS  rebuilt      3 of 3 items passed, 0 s
          pass views/icic.lef: equals /var/cache/icic/views2/views/icic.lef
          pass views/icic_SS.lib: 0 entries differ from /var/cache/icic/views2/views/icic_SS.lib
          pass views/icic_FF.lib: 0 entries differ from /var/cache/icic/views2/views/icic_FF.lib

Every check failed on broken copies:

==============================  ====================================================  ====================================
Check                           Broken copy                                           Result
==============================  ====================================================  ====================================
LEF (``check-lef-broken``)      first signal pin moved from M5 to M6                  ``FAIL shapes``
LEF (``check-lef-broken``)      ``VDD`` pin put on M8                                 ``FAIL layers``
Flat SDC                        a ``source`` line added, a ``$load`` in one           ``FAIL`` on both copies
(``check-views-sdc-broken``)    ``set_load``
Liberty                         the SS model renamed as the FF model, as when both    ``FAIL`` on all 10 FF rows, by 7.2 to
(``check-liberty-broken``)      corners are loaded                                    189 ps
==============================  ====================================================  ====================================

``make test`` runs the LEF check and the flat SDC check on a 20 x 10 um block with good and broken
copies. It no longer runs the LEF writer.

Liberty against sign-off
------------------------

The harness instantiates ``icic`` through its Liberty file, with one neighbour flop for each
interface on that interface's clock. The reference register of each clock is the one that sign-off's
own timing picked at that corner, read from the ``reference`` rows of ``timing/func/<corner>/sta.tsv``:

======  ========  ==============================================================  ==========  ==========
Corner  Clock     Sign-off's reference register                                   Early (ps)  Late (ps)
======  ========  ==============================================================  ==========  ==========
SS      ck_core   ``u_regen.bank_address[17]``                                    282.7       331.6
SS      ck_fab    ``u_regfile.ahb_hrdata[2]``                                     96.7        113.4
FF      ck_core   ``u_regen.g_lane[5].u_lane.u_product_q.kept[1][31]``            192.8       222.4
FF      ck_fab    ``u_regfile.req_set[42]``                                       54.2        65.1
======  ========  ==============================================================  ==========  ==========

The flat SDC, written in the router, counts the budgets from ``u_regen.linear_term_i[23]`` and
``u_regfile.ahb_hrdata[2]`` at every corner, so the check moves each reference pin to sign-off's
register of the corner. The arrivals come from the flat block timed in OpenSTA on
the views' SPEF, with the clock ports' ``BUFx4`` drivers in place as in sign-off. The neighbours take
their clock from ports of their own at those arrivals, and the block's clock pins are driven as in
the constraints. Timed this way, the flat block gives sign-off's slack on the same path within
0.01 ps on every row.

The sign-off column is the command's slack for the block's worst path of each interface, from
``timing/func/SS`` and ``timing/func/FF`` of the whole sign-off run of this layout, whose slack
check passed (``PASS slack 36 of 36 items passed``). Sign-off lists
only the worst path of each endpoint, and for the ``rst`` inputs at SS the worst endpoint
(``u_regfile.ahb_hrdata[6]``) is listed with ``ahb_hsize[1]`` as its startpoint, so the flat
block's figure (770.14 ps) stands in there. Sign-off's worst listed ``rst_fab_n`` path reads
801.19 ps. The check passes when the Liberty slack lies at most 5 ps below sign-off's and not above
it. Slacks are in ps.

======  =====  =========  ======  =======  ========  ==========  ==========
Corner  Check  Interface  Port    Liberty  Sign-off  Difference  No band
======  =====  =========  ======  =======  ========  ==========  ==========
SS      setup  ahb        input    761.52    761.97       -0.45       +0.55
SS      setup  ahb        output  1112.69   1114.09       -1.40       -0.35
SS      setup  car        input     37.44     39.46       -2.02       -1.02
SS      setup  car        output   140.56    141.56       -0.99       +0.06
SS      setup  irq        output  1218.55   1220.12       -1.58       -0.53
SS      setup  pth        input     31.54     32.49       -0.95       +0.05
SS      setup  pth        output   159.96    161.35       -1.39       -0.34
SS      setup  rst        input    770.09    770.14       -0.05       +0.95
SS      setup  smp        input     30.52     31.72       -1.21       -0.21
SS      setup  smp        output   173.24    174.59       -1.35       -0.30
FF      hold   ahb        input      0.49      1.90       -1.41       -0.41
FF      hold   ahb        output    59.01     59.21       -0.20       +0.75
FF      hold   car        input     28.50     31.30       -2.79       -1.79
FF      hold   car        output    66.95     68.13       -1.18       -0.23
FF      hold   irq        output    58.06     58.23       -0.17       +0.78
FF      hold   pth        input     27.81     28.33       -0.52       +0.48
FF      hold   pth        output    86.76     87.92       -1.16       -0.21
FF      hold   rst        input      4.35      5.68       -1.34       -0.34
FF      hold   smp        input     26.71     29.17       -2.46       -1.46
FF      hold   smp        output    73.29     74.41       -1.12       -0.17
======  =====  =========  ======  =======  ========  ==========  ==========

The last column is the difference of the models as the writer left them. Against c7f7357, where
the models read up to 4.4 ps better on eight rows, those read at most 0.95 ps better, and at most
1.79 ps worse. With the guard band every row reads 0.05 to 2.79 ps worse than sign-off, and the
check passes::

  PASS liberty: 20 interface slacks through the models lie between 0.0 ps above and 5.0 ps below sign-off's own

Each row moves by 1.00 ps, except the output rows, which move by the band times the derate the
harness applies to the model's arcs (1.05 ps at SS, 0.95 ps at FF).

Optimism of the written models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of what the written models gain on sign-off comes from the clock pin's transition. The models
are written with an ideal clock at the pin, and their tables rise with the pin's transition faster
than the flat block does. Sign-off drives the clock ports through ``BUFx4``, which gives ``ck_fab``
13.6 ps at FF and 27.7 ps at SS in the harness. Timed with ideal clocks at both ends, the same
models came within 1.85 ps below the flat block and 0.44 ps above it.

- Hold of ``irq`` at FF: the model's clock-to-output arc grows from 115.88 ps at an ideal clock to
  118.31 ps with the driver, and the flat block's path from the pin from 115.87 ps to 116.63 ps,
  1.67 ps less. The driver sees the model's pin capacitance as one lumped load where the flat block
  has the port's wire, and its delay is 4.90 ps against 5.80 ps, which takes back 0.90 ps.
- Setup of ``ahb_hsize[1]`` at SS: the model's setup arc reads 0.96 ps better than the flat path,
  the faster clock driver takes back 0.47 ps and the data port's driver adds 0.06 ps.
- Hold of the ``pth`` inputs at FF reads better by 0.44 ps with ideal clocks too, so it comes from
  the model's hold table for ``pth_data[19]`` rather than from the clock. Its cause was not found.

A model written with ``set_input_transition`` on the clock ports (10.0 ps on ``ck_core`` and
13.6 ps on ``ck_fab`` at FF) came out the same byte for byte, so the writer does not take the pin's
transition into account.

Guard band
~~~~~~~~~~

Because the writer cannot be given the clock's transition, each model is made pessimistic for the
check it serves by a guard band of 1.0 ps, above the largest optimism measured (0.95 ps). The band
is set once, in ``scripts/views_guard.py``, which runs after the writer and checks that the time
unit is ``1ps`` first. It changes these tables and leaves the transition and capacitance tables
alone:

=======  ======================================  ================================
Model    Setup and hold tables of the inputs     Clock-to-output delays
=======  ======================================  ================================
SS       +1.0 ps (558 tables)                    +1.0 ps (348 tables)
FF       +1.0 ps (558 tables)                    -1.0 ps, not below 0 (348 tables)
=======  ======================================  ================================

The step fails on a model whose time unit is not ``1ps``
(``views_guard: the time unit must be 1ps, found ['time_unit : "1ns";']``). Written twice from the
layout, the guarded models were the same bytes.

One table per arc cannot make the clock-to-output delays pessimistic for both checks. The SS model's
outputs therefore read 1.0 ps better than the block for hold at SS, and the FF model's outputs
1.0 ps better for setup at FF. The whole sign-off run gives those paths at least 121.25 ps (output
hold at SS, ``ahb_hrdata[2]``) and 257.86 ps (output setup at FF, ``car_valid``), so the 1.0 ps is small
beside them. The integration notes list the margin of each interface and tell the SoC to time setup
with the SS model and hold with the FF model.

Open items
----------

- The models carry a 1.0 ps guard band in place of the clock pin's transition, which the writer
  ignores. The cause of the 0.48 ps by which the ``pth`` inputs' hold at FF read better was not
  found, so the band covers it without explaining it.
- The output arcs are not guarded for the other corner's check (output hold at SS, output setup at
  FF), as above.
- For the ``rst`` inputs at SS, sign-off does not list the port's worst path, and the flat block's
  figure stands in for sign-off's.
- The LEF carries no antenna values for the pins, and no SoC has yet routed to it.
- No model of the shift mode is written, and the ``scan_*`` ports, ``rst_core_n`` and ``scan_en``
  have no row in the table, since they carry no budget of their own in the functional mode.
- CI streams the GDS and runs the sign-off LVS on it, but runs no view script.
- On a build copied from elsewhere, give make ``-o BUILD/final/icic.def -o BUILD/final/icic.gds``, or it
  rebuilds the whole flow because the checkout is newer than the copy.

Views of release 1.1
--------------------

``make views`` on the layout with the SRAM clock gates wrote an abstract LEF equal byte for byte to
the committed one, so the outline and all 256 pins are unchanged. The SS and FF Liberty models
changed with the timing and were committed with ``make views-update``. In the record run of that
layout the Liberty check passed, with the 20 interface slacks 0.44 to 3.30 ps below sign-off's
(0.05 to 2.79 ps in 1.0.1).

