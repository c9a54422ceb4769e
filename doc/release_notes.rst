Release notes
=============

Each release of Skrymir-ICIC is named by its commit, because no release is tagged in the repository.
The newest release comes first. Every figure below names the run that gave it, by its commit and
its record under ``runs/``.

Release 1.4
-----------

Release 1.4 is the block's second metal revision, made in M2 to M4 and V1 to V3 alone on the layout
of release 1.3 and wired from the spare cells that 1.3 left. It mends two faults of 1.3. A FLUSH
written while the first sample of a symbol waited in the sample port's input buffer, behind an
incomplete list or with no slot free, ended the stream one symbol early: that symbol was never
processed and its neighbour was fitted without its next list. The block now counts such a sample as
accepted from its transfer and holds the flush until its symbol begins. A fabric reset could raise a
request that software never wrote, because the constraints let the core link's toggles and the
fabric's down flag arrive up to a core period apart. The paths from ``ck_fab`` into the core link's
first stages are now bounded by 357 ps, half a core period, in every mode and in the flow, and the
routed paths take 123.5 to 136.6 ps. The interface describes the flush in Samples and Streams, and
the specification the bound. ID still reads 0x1C1C0101, so software cannot tell 1.4 from 1.3 by ID.
The RTL and scripts of 1.2 and the fix of 1.3 do not change: ``eco/fix2/`` holds the RTL, constraint,
bench and unit bench changes as patches that ``make`` applies after those of 1.3, and
``flow/fix2.tcl`` wires the change on the routed database of 1.3 as ``make`` rebuilds it. The change
was reviewed before its release (DR-46 to DR-54), and ``runs/metal_fix2.rst`` records the runs.

Release 1.4 is commit ed41179 and is signed off for its own level. In its release run, ``make signoff
SIGNOFF_LEVELS=icic_eco2 SIGNOFF_FLAGS=--release`` from a clean checkout with the default build
folder gave SIGNOFF PASS with nothing open for ``icic_eco2`` (the second fix's layout, ``frozen``
against 1.3 included), and the project's own checks passed on that layout; ``make views`` then
rebuilt the committed views of all three releases equal, 15 of 15. The levels of 1.2 and 1.3 were not judged again. Their RTL,
constraints and configurations are unchanged, and their final DEFs, rebuilt by the scripts of 1.4,
equal those of the previous scripts byte for byte. Sign-off's DRC judges a draw of 315 of the die's 1,575 windows:
the release run's draw took 10 of the 20 windows that hold the new wires, DRC runs with seeds 9, 7
and 13 took nine more and passed, and one window was not judged. To build it again, clone the repository, ``git checkout ed41179``,
and run that command and then ``make views``.

=============================================  ===========================================
Item                                           Release 1.4
=============================================  ===========================================
Cells added, removed, resized, moved           0, 0, 0, 0 against 1.3 (sign-off's ``frozen``)
Spare cells used                               23 of the 986 that 1.3 left: 21 gates and 2
                                               registers of ``band_0_1`` and ``band_0_2``
Masks changed against 1.3                      M2, M3, M4, V1, V2, V3
Masks held                                     every base layer, M1, M5 to M7, V0, V4 to V6
Nets routed again                              38, on M2 to M4
New paths, worst setup at SS, hold at FF       33.0 ps, 65.1 ps
Fabric-to-core first stages, slowest           136.6 ps against 357 ps
Block setup at SS, hold at FF                  +18.6 ps, +13.8 ps
Power, static drop on VDD and VSS              156.1 mW, 1.87% and 1.86%, as 1.3
Patched bench on the fix's netlist             24 of 24 (sign-off's ``gatesim``)
=============================================  ===========================================

The release hands over the same files as 1.3, written from the second fix's final layout into
``build/fix2/views/`` by ``make views``. The LEF equals that of 1.3, and the LEF and the four Liberty
files are committed as ``views/icic_eco2.lef`` and ``views/icic_eco2_*.lib``. No number in the
Liberty models differs from 1.3's by more than 1.9 ps, and the SoC may take either.

Release 1.4 does not cover the following:

* The core link uses its down flags without the extra cycle that its toggles wait (DR-54), so a
  fabric reset in the few ``ck_fab`` cycles after a core reset ends can open the link for one core
  cycle and lose an event word.
* The top-level bench flushes behind a first sample queued for a slot and one queued for a list. A
  first sample queued in the skid register and a flush on the edge of a first sample's transfer are
  simulated only by the flush unit bench, at the ports of the sample and path inputs. A flush in the
  cycle of a start and a first sample queued for a slot and a list at once are not simulated.

Release 1.3
-----------

Release 1.3 is the block's first metal revision, made in M2 to M4 and V1 to V3 alone on the base
layers of release 1.2 and wired from its spare cells. It adds the SYMBOL_DONE event (EVENTS[4]) and
its enable (IRQ_ENABLE[4]), and ID reads 0x1C1C0101, whose low byte is the metal revision. The
interface document describes the new bits and what each reset does to them. The RTL and scripts of
1.2 do not change: ``rtl/`` holds the RTL of 1.2, ``eco/`` the RTL change and the bench changes as
patches that ``make`` applies to a copy, and ``flow/fix.tcl`` wires the change on the routed
database of 1.2 as ``make`` rebuilds it. The change was reviewed before its release (DR-39 to DR-45),
and ``runs/metal_fix.rst`` records the plan, the runs, the new paths and the masks.

Release 1.3 is commit 770416e and is signed off. In its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout with the default build folder gave SIGNOFF PASS with
nothing open for ``icic_eco1`` (the fix's layout, ``frozen`` included) and again for ``icic`` (1.2's
layout), and the project's own checks passed on both layouts; ``make views`` then rebuilt the
committed views of both releases equal. Sign-off's DRC judges a draw of 315 of the die's 1,575
windows: the release run's draw took three of the seven windows that hold the fix's new wires, and
two more DRC runs, with seeds 15 and 11, took the other four and passed. To build it again, clone the
repository, ``git checkout 770416e``, and run that command and then ``make views``.

=============================================  ===========================================
Item                                           Release 1.3
=============================================  ===========================================
Cells added, removed, resized, moved           0, 0, 0, 0 (sign-off's ``frozen``)
Spare cells used                               22 of 1,008: 20 gates and a register of
                                               ``gap_0``, a register of ``gap_1``
Masks changed against 1.2                      M2, M3, M4, V1, V2, V3
Masks held                                     every base layer, M1, M5 to M7, V0, V4 to V6
Nets routed again                              43, on M2 to M4
New paths, worst setup at SS, hold at FF       489.5 ps, 40.1 ps
Block setup at SS, hold at FF                  +18.7 ps, +13.8 ps, as 1.2
Power, static drop on VDD and VSS              156.1 mW, 1.87% and 1.86%, as 1.2
Patched bench on the fix's netlist             24 of 24 (sign-off's ``gatesim``)
DRC windows with new wires judged              7 of 7, in three runs (default, seeds 15, 11)
=============================================  ===========================================

The release hands over the same files as 1.2, written from the fix's final layout into
``build/fix/views/`` by ``make views``: the GDS, the abstract LEF (equal to that of 1.2), Liberty of
both modes at SS and FF, SPEF, the netlists and the flat SDC. The LEF and the four Liberty files are
committed as ``views/icic_eco1.lef`` and ``views/icic_eco1_*.lib``, beside those of 1.2. Time the
SoC with the Liberty models of 1.3, because the fix lengthens the register port's read path.

Release 1.2
-----------

Release 1.2 is commit 0c35406 and is signed off. In its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout with the default build folder ``build/`` gave
SIGNOFF PASS with nothing open, DRC and LVS included, and every one of the project's own checks
passed on the final layout (``runs/spare_cells.rst``). To build it again, clone the repository,
``git checkout 0c35406``, and run that command and then ``make views``.

Release 1.2 adds 1,008 spare cells in 36 clusters and 103.4 pF of decap to the base layers of
release 1.1 (4484056), so that a later functional fix can be made in metal alone. The RTL, pins,
die, macro places and grid are those of 1.1, and the abstract LEF is equal to that of 1.1 byte for
byte. The RTL was frozen at 130044e, and the die of 444.42 x 342.36 um was fixed then. The clock
gates of 1.1 are the only change to the RTL since the freeze. Until the work on release 1.3 began,
the commits after 0c35406 changed only the records (README, ``doc/``, ``runs/``).

The spare set serves a metal-only fix of a few registers and some tens of gates. The specification's
spare section gives the mix, the pitch and the recipe, and the integration notes give the place of
every cluster. The change was reviewed before its flow was written (DR-29 to DR-38). The router now
times the routed layout on sign-off's own extraction, after its own extraction was found to hold 12%
more wire capacitance, and ``make timing-correlation`` holds the flow to sign-off on the worst paths
of each mode and corner. ``make views`` also writes ``icic_shift_SS.lib`` and ``icic_shift_FF.lib``
for timing the scan chains. The picture shows the spare clusters (red) and the decap (blue) of the
released layout (``runs/spares.png``).

.. image:: ../runs/spares.png
   :width: 450

The release run of 0c35406 split its power on the sign-off workload at SS as below. The clock tree
now also clocks the 75 spare registers.

============================================  ========
Part                                          1.2
============================================  ========
Macros, 108.0 mW of it the assumed power      125.0 mW
Combinational cells                           16.3 mW
Registers                                     9.0 mW
Clock tree                                    5.8 mW
Total                                         156.1 mW
============================================  ========

The bench's twelve runs simulate 4.07 million ``ck_core`` cycles together, against the 40 s that
the test plan allows. The sign-off bench check took 31 s for them at 1dd1f71 on a shared machine
and 36.5 s in the release run of 1.2, so the time depends on the machine's load. The four mutants
that the sign-off bench cannot catch are settled by unit benches and a proof, and the cases take
every output of the transform's butterfly beyond both saturation bounds
(``runs/mutants_survivors.rst``).

The release hands over these files from ``build/views/`` after ``make views``:

* ``icic.gds``, the layout on M1 to M7 with the kit's cells merged and the 37 SRAMs as empty cells
  named as in the kit, for the SoC's stream to fill
* ``icic.lef``, the abstract
* ``icic_SS.lib`` and ``icic_FF.lib``, the timing models of the functional mode, and
  ``icic_shift_SS.lib`` and ``icic_shift_FF.lib``, those of the shift mode (the LEF and these four
  are also committed in ``views/``)
* ``icic.v`` for simulation, and ``icic_physical.v`` with taps, fillers, spares and decap for LVS
* ``icic_SS.spef`` and ``icic_FF.spef``, and ``icic_func.sdc`` and ``icic_shift.sdc``, written flat
* the set-up script ``flow/setup`` and the pin order ``constraints/icic.pins``

The integration notes (``doc/integration.rst``) tell the SoC how to use the views and where the
spares stand.

Release 1.2 does not cover the following:

* The cause of the impulse builder's path between gate copies of different clock columns. It has
  +48.3 ps at sign-off because of the new placement, while 32.9 ps of skew between the copies and
  24 ps of net clock derate still stand against it. The one attempt at its cause was dropped.
* Timing and power of the SRAMs from their own slow and fast views.
* A proof of the mutant survivors 29, 94 and 105, which unit testbenches catch instead.

The LEF carries no antenna values on its pins, because the kit's technology LEF and cell LEFs hold
no antenna rule and no pin antenna area. For the same reason the sign-off command's antenna check
is not applicable to the block. This holds for every release.

The flow's correlation band (+2 to -10 ps), the shift models' band (35 ps) and the 8 ps added to
the shift models' ``scan_in`` hold were set after the data they judge had been seen. Release 1.3 is
judged against them unchanged.

Release 1.1
-----------

Release 1.1 is commit 4484056. Each SRAM wrapper clocks its macro through the project's clock gate
wrapper, enabled by the macro's own access, with ``scan_en`` as the test enable, and the clock tree
places each gate beside its macro's clock pin. Nothing changes at the ports. The same inputs give
the same outputs in the same cycles, and the abstract LEF, with its outline and all 256 pins, is
equal to that of 1.0.1 byte for byte. The die, pin order, macro places and grid are those of 1.0.1.
The change was reviewed before its RTL (DR-24 to DR-28 in ``doc/design_review.rst``).

To build release 1.1 as it was, clone the repository, ``git checkout 4484056``, and run ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make views`` there. Its views are the ones committed in
``views/`` at that commit.

The figures below come from the release run of 4484056 (``runs/sram_clock_gates.rst``), a whole
sign-off run from a clean checkout with the default build folder, with the project's own checks in
the same run. Release 1.1 has no spare cells and no decap.

=====================================  ================  ==================
Target                                 Limit             1.1
=====================================  ================  ==================
Symbol time, 256 paths, 3 iterations   1,254,000 cycles  1,207,660 cycles
Bench items (12 runs)                  all pass          16 of 16
Coverage of lines and branches         90%               99.61%, 99.40%
Mutants caught (all, control)          85%, 70%          93%, 90%
Power on the sign-off workload, SS     230 mW            155.7 mW
Setup, func and shift, SS              0 ps              +9.2 ps
Hold, func and shift, FF               0 ps (aim 5)      +8.9 ps
Insertion delay of ck_core at SS       380 ps            344.0 ps
Skew of ck_core at SS                  60 ps             32.5 ps
Static IR drop at SS, VDD and VSS      2.5%              1.90%, 1.88%
DRC and LVS                            clean             pass, pass
Shapes above M7 in the GDS             none              none
SLVT share of cells                    35%               22.76%
Die area, frozen at the RTL freeze     152,100-152,200   152,151.6 um2
Cells synthesized (planned 82,000)     164,000           86,388
Flow slack minus sign-off's, worst 20  +2 to -10 ps      -12 ps (one path)
Liberty slack below sign-off's         0 to 5 ps         0.44 to 3.30 ps
Committed views rebuilt                equal             3 of 3 equal
=====================================  ================  ==================

The table below splits the power check of the release runs of 60ddb7f (1.0.1,
``runs/signoff_head.rst``) and 4484056 (1.1, ``runs/sram_clock_gates.rst``):

========================================  ===========  ===========
Power on the sign-off workload at SS      1.0.1        1.1
========================================  ===========  ===========
Assumed macro power of the limits         108.0 mW     108.0 mW
Macros' internal power from Liberty       139.4 mW     11.8 mW
Macros' switching and leakage             5.4 mW       5.2 mW
Combinational cells                       18.4 mW      16.2 mW
Registers                                 9.2 mW       8.9 mW
Clock tree buffers and gates              5.4 mW       5.6 mW
Total                                     285.8 mW     155.7 mW
========================================  ===========  ===========

Release 1.1 did not cover the following:

* A timing model of the shift mode.
* Timing and power of the SRAMs from their own slow and fast views. The kit has typical views only,
  so those paths and the macros' power are estimates.
* A proof of the mutant survivors 29, 94 and 105, which unit testbenches catch instead.

Setup at SS had 9.2 ps of slack at sign-off, and the router's own view of the same path was
-2.7 ps, a pending row that 1.2 removed.

Release 1.0.1
-------------

Release 1.0.1 is commit 60ddb7f, with the layout of 1.0 and the GDS stream repaired. The stream
makes every path absolute before the reader sees it, and it fails on any reader warning that it does
not list, or unless the GDS places every via of the DEF's nets. Its release run gave SIGNOFF PASS
with nothing open and every own check passing (``runs/signoff_head.rst``).

Release 1.0.1 stays buildable from its own commit. Clone the repository, ``git checkout 60ddb7f``,
and run ``make signoff SIGNOFF_FLAGS=--release`` and then ``make views`` there. Its views are the
ones committed in ``views/`` at that commit.

Release 1.0
-----------

Release 1.0 (7f339b1) does not repeat from a clean checkout. With the default relative ``build/``,
its GDS stream never read the technology LEF, lost every signal via and still exited 0, so
``make signoff SIGNOFF_FLAGS=--release`` fails DRC and LVS on it. Its release run passed only
because the build folder was given as an absolute path. Release 1.0.1 has the same layout with the
stream repaired.
