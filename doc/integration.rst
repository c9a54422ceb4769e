Integration notes
=================

Skrymir-ICIC is delivered as one hard macro, ``icic``, for a single instance in the SoC. This
document tells you what to connect, what the block expects of its neighbours, and which views you
receive. The ports, protocols and registers are in the interface document, and the block's own
structure in the specification.

Views
-----

===================  ==========================================================================  =====================================
View                 Use                                                                         File
===================  ==========================================================================  =====================================
GDS                  the layout, on M1 to M7 only, with the kit's cells and SRAMs as references  ``icic.gds``
Abstract LEF         the outline, pins and blockages for the SoC floorplan and router            ``icic.lef``
Liberty, per corner  the block's timing arcs and pin capacitances for SoC timing                 ``icic_SS.lib``, ``icic_FF.lib``
Liberty, shift mode  the same for timing the scan chains, per corner                             ``icic_shift_SS.lib``,
                                                                                                 ``icic_shift_FF.lib``
Netlist              the final gate-level netlist, for SoC simulation and equivalence            ``icic.v``
Physical netlist     the netlist with taps, fillers and supplies, for LVS                        ``icic_physical.v``
SPEF                 the block's extracted parasitics, for flat SoC timing                       ``icic_SS.spef``, ``icic_FF.spef``
SDC, per mode        the block's constraints, written flat, for reference at the SoC level       ``icic_func.sdc``, ``icic_shift.sdc``
Set-up script        the seven-layer variant of the kit                                          ``flow/setup``
Pin order            the order of the pins along each edge                                       ``constraints/icic.pins``
===================  ==========================================================================  =====================================

``make views`` writes the files into ``build/views/`` from the final layout, and the LEF and the
four Liberty files are also kept in ``views/``. The SRAMs are empty cells in the GDS, named as in the
kit, for the SoC's stream to fill.

The LEF gives the M7 feed straps as the supply pins and blocks M1 to M7 over the whole die, but for
each signal pin and the spacing around it. Its pins carry no antenna values, because the kit's
technology LEF and cell LEFs hold no antenna rule and no pin antenna area, and for the same reason
the sign-off command's antenna check is not applicable to the block.

``icic_SS.lib`` and ``icic_FF.lib`` model the functional
mode, and the shift models are described under Test below. The clock pins of every Liberty file
carry the block's insertion delay as clock tree paths. With an ideal clock, OpenSTA takes that
delay off the block's arcs, as if the clock reached the block's registers at its ideal latency, so
time the block's interfaces with propagated clocks. The arcs to the outputs carry no derate, so apply
the SoC's derates to the block's cell as to any other. The block's own constraints use 0.95 and
1.05. The kit has one set of RC rules, so the SS and FF SPEF are the same extraction, made as at
sign-off.

The models were written with an ideal transition at the clock pins, and with the 14 to 28 ps that a
BUFx4 gives there they read up to 0.95 ps better than the block's own timing. Each model therefore
carries a guard band of 1.0 ps for the check of its corner. In both models the setup and hold
constraints of the inputs are 1.0 ps larger. The clock-to-output delays are 1.0 ps longer in the SS
model and 1.0 ps shorter in the FF model. Time setup with ``icic_SS.lib`` and hold with
``icic_FF.lib``, and the models read 0.05 to 2.8 ps worse than the block's sign-off.

Note that the band on the outputs works against the other check. The SS model's outputs read 1.0 ps
better than the block for hold at SS, and the FF model's outputs read 1.0 ps better for setup at FF.
The block's sign-off gives those paths the worst slacks below, against the budgets of the block's
own constraints, so the 1.0 ps is small beside them:

=========  ===================  ====================
Outputs    Hold at SS (ps)      Setup at FF (ps)
=========  ===================  ====================
``ahb_``   121.25               1248.78
``car_``   130.26               257.86
``irq``    121.42               1300.52
``pth_``   183.99               285.71
``smp_``   176.41               306.67
=========  ===================  ====================

The set-up script removes M8, M9 and their vias from the installed kit's technology LEF, RC
settings and layer map at build time, so that the kit's decks still apply. Use the same variant for
the SoC, which drops M8 and M9 too.

Outline and pins
----------------

The die is 444.42 x 342.36 um (152,152 um2), with the core 1.08 um inside it on every side. It was
fixed at the RTL freeze and does not move with later changes. The pins stand on M4 on the west and
east edges and on M5 on the south edge, in the order of ``constraints/icic.pins``:

=======  ========================================================================================
Edge     Ports, west and east from south to north, south from west to east
=======  ========================================================================================
West     ``smp_`` (valid, last, symbol, data, ready), then ``pth_`` in the same order
East     ``car_ready``, ``car_valid``, ``car_last``, ``car_data[47:0]``
South    ``ck_core``, ``ck_fab``, ``rst_core_n``, ``rst_fab_n`` at the southwest corner, then
         ``ahb_`` and ``irq``, then ``scan_en`` and the ``scan_in`` and ``scan_out`` pairs
=======  ========================================================================================

The block routes on M1 to M7 and the LEF blocks all seven layers over the whole die, so no SoC net
can cross the block. Route around it, and reach each pin from outside its edge.

Clocks and resets
-----------------

Connect ``ck_core`` to the SoC's 1.4 GHz clock root at the southwest corner of the block. The block's
insertion delay from that pin to its registers and SRAMs is held at 380 ps or less with a skew of
60 ps or less at the slow corner, to match the neighbours that exchange samples, path estimates and
carriers with it. The port budgets count from the mean clock arrival at the block's port registers,
so a neighbour balanced to the same insertion delay sees them as stated.

Balance the SoC's tree to the block's mean clock arrival at its port registers. The release run of
release 1.2 measured these from the clock pins (those of 1.1 in parentheses):

============  ==========================  ==========================
Clock         SS, 0.63 V, 100 C           FF
============  ==========================  ==========================
``ck_core``   319.8 ps (321.1 ps)         215.0 ps (215.3 ps)
``ck_fab``    102.2 ps (103.6 ps)         59.7 ps (61.3 ps)
============  ==========================  ==========================

Over every register and SRAM clock pin, the insertion delay of ``ck_core`` at SS is at most
349.8 ps and its skew 34.7 ps (clock tree check of the same run; 344.0 ps and 32.5 ps in 1.1).
Since release 1.1 each SRAM macro is clocked through a gate of its own, enabled only in cycles with
an access, so the block's clock load on ``ck_core`` no longer toggles the macros' clock pins in idle
cycles. Nothing at the ports changed with it: the pins, the outline, the budgets and the behaviour
at every port are those of 1.0.1.

``ck_fab`` is the 350 MHz fabric clock of the AHB-Lite register port, asynchronous to ``ck_core``.
Every crossing between the two is inside the block.

``rst_core_n`` may be asserted and released at any time, independently of the clocks, since the block
synchronizes both edges. ``ck_core`` must run for the reset to take effect, and the ready and valid
outputs fall three edges after the reset is seen. ``rst_fab_n`` is the fabric's HRESETn, which the
SoC must release on a ``ck_fab`` edge. The two resets may be used alone or together.

A core reset alone stops the core and ends the streams. The register file keeps serving the bus,
reads STATUS.CORE_RESET as 1 and sets FRAME_CUT. A carrier frame that the reset cuts ends without
``car_last``, and after the release the block drops samples up to the next ``smp_last``. A fabric
reset alone returns the registers to their reset values while the core keeps processing with its
active configuration, and the core takes the reset values at the next symbol start. After either
reset the register file sends its whole configuration again, so poll STATUS.PENDING before relying
on a new setting. The interface document gives the cycle-by-cycle behaviour.

Timing budgets
--------------

=====================================  ============  ============
Interface                              Input         Output
=====================================  ============  ============
``smp_``                               320 ps        285 ps
``pth_``                               360 ps        285 ps
``car_``                               320 ps        285 ps
``ahb_``, ``rst_fab_n``, ``irq``       1400 ps       1400 ps
every port in the shift mode           2000 ps       2000 ps
=====================================  ============  ============

Inputs are driven by a BUFx4 equivalent and outputs see 5 fF in the block's constraints. Every port
is registered inside the block, so the budgets above are the whole of the block's share.

Power
-----

The block is fed at M7 points on a 40 um pitch, two 0.544 um straps per net at each feed column,
which the SoC grid must land on. The first column starts 12.35 um from the west edge of the die,
over the path macros, and the points stand at 11.18 um and every 40 um above it. The LEF abstract
gives the straps as the supply pins. The coordinates below are those that
``scripts/power_sources.py`` reads from the final layout, in um from the die's southwest corner:

=======  ============================================  ==========================================
Net      Strap centres (x), in each of 11 columns       Feed points (y) on every strap
=======  ============================================  ==========================================
VDD      14.168 and 17.256, plus 40 k (k = 0 to 10)    11.18, plus 40 j (j = 0 to 8)
VSS      12.624 and 15.712, plus 40 k (k = 0 to 10)    11.18, plus 40 j (j = 0 to 8)
=======  ============================================  ==========================================

The block's static drop, at most 2.5% of 0.63 V per rail at the slow corner with every macro active,
is its own share. The release run of release 1.2 measured 1.87% on VDD and 1.86% on VSS from
ideal supplies at these points (1.90% and 1.88% in 1.1, 2.31% and 2.37% in 1.0.1). The block draws
156.1 mW on the sign-off workload at SS (155.7 mW in 1.1, 285.8 mW in 1.0.1), of which 108 mW is the
specification's assumed macro power. The SoC's drop down to the feed points adds to it, so keep the
SoC's share within what its own limit leaves above the block's 2.5%.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` as the
scan enable and the test enable of every clock gate. Chain 15 holds the ``ck_fab`` registers and the
others the ``ck_core`` registers. In the shift mode both clocks run at 5000 ps. The synchronizer
flops are not on the chains. Each chain's last flop reaches its ``scan_out`` bit through an AND
gate with ``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low, from the first cycle of
reset on, and shows the chains only in the shift mode. The shift sees the last flop's value
unchanged.

Timing the scan chains
~~~~~~~~~~~~~~~~~~~~~~

Time the SoC's shift mode with ``icic_shift_SS.lib`` (library ``icic_shift_SS``) for setup and
``icic_shift_FF.lib`` (library ``icic_shift_FF``) for hold. Both contain the cell ``icic`` with the
same pins as the functional models, and they are written from ``constraints/shift.sdc``, with
``scan_en`` held at 1 and both clocks at 5000 ps (200 MHz). The block's own shift paths are signed
off at that period only, so never shift faster. ``scan_en`` has no arc in the models. Hold it at 1
by case analysis in your shift mode, and note that no mode times its settling before a capture
edge. The models carry the same 1.0 ps guard band and the same rules on propagated clocks and
derates as the functional ones.

=====================  ===========  ===================================  ====================
Ports                  Clock        Arcs in the shift models             Block budget
=====================  ===========  ===================================  ====================
``scan_in[14:0]``      ``ck_core``  setup and hold to ``ck_core``        2000 ps input
``scan_out[14:0]``     ``ck_core``  clock to output from ``ck_core``     2000 ps output
``scan_in[15]``        ``ck_fab``   setup and hold to ``ck_fab``         2000 ps input
``scan_out[15]``       ``ck_fab``   clock to output from ``ck_fab``      2000 ps output
=====================  ===========  ===================================  ====================

The functional ports keep their arcs in the shift models, against the same 2000 ps budgets. The
``scan_out`` arcs exist only in the shift models, since ``scan_out`` is held low in the functional
mode.

The scan inputs stand on the south edge, and each reaches its chain's first flop over about 100 um
of wire behind a buffer at the pin. The models give that wire only as the buffer's load, so their
hold tables on ``scan_in`` carry 8.0 ps more than the 1.0 ps band. The ``scan_in`` and ``scan_out``
rows then read 0.2 to 10.5 ps worse than the block's sign-off, and the functional ports 0.2 to
4.9 ps worse, so the models never read better than the block.

Spare cells
-----------

From release 1.2 the base layers carry 1,008 spare cells in 36 clusters, so that a functional fix
can be made in M1 to M7 alone, and 26,980 fixed decap cells in the logic band. The specification
gives the mix and the reasons. Plan a fix from the cluster places below, in um from the die's
southwest corner. Each cluster spans about 6 um on two rows, eastward from about 3 um west of its
centre, and its cells are named ``spare_CLUSTER_registerN``, ``spare_CLUSTER_gateN`` and
``spare_CLUSTER_tieN``, with the tie nets ``spare_CLUSTER_lowN``:

===============================  ========================================  ==================================
Clusters                         Centres                                   Registers
===============================  ========================================  ==================================
``band_C_R``, C = 0 to 10,       x = 21.2 + 40.21 C, y = 100.0, 134.1      2 SDFHx1 on ``ck_core``
R = 0 to 2                       and 159.5 for R = 0, 1 and 2
``gap_R``, R = 0 to 2            x = 14.7, y = 15.3, 43.4 and 71.5         2 SDFHx1 on ``ck_fab``, 1 on
                                                                           ``ck_core``
===============================  ========================================  ==================================

Every input of a spare is tied low, and every output is open. A fix cuts the inputs that it uses
from the tie net in M1 or M2 and wires them in the metal above. The spare registers are in the scan
chains and take ``scan_en``, so a register taken into a fix stays testable with the chains as they
are. They have only an inverted output (QN). The specification's spare section gives the recipe
for a register in a gated unit and the delay of a trip to a cluster. Two things need new base
layers: a new crossing between the clocks, because every spare register is a scan flop in a chain,
and a change of any cell's threshold.

Metal revision 1.3
------------------

Release 1.3 is the block's first metal revision. It adds SYMBOL_DONE (EVENTS[4]) and its enable
(IRQ_ENABLE[4]), and ID reads 0x1C1C0101, whose low byte is the metal revision (0x00 in release 1.2
and earlier). The base layers are those of release 1.2, cell for cell, and so are the outline, the
ports, the pins and their order, and the masks of M5 to M7 and V4 to V6. Only M2 to M4 and V1 to V3
change, so a chip built with 1.2's base masks takes 1.3 by a new set of those six masks. The
comparison of the GDS of 1.2 and 1.3 layer by layer (``make fix-masks``) gives the masks that changed,
and the run record ``runs/metal_fix.rst`` gives its report. M1 shows no change: the fix's M1 shapes at
the spare cells' pins lie inside shapes that 1.2 already has. Release 1.3 is signed off at commit
770416e, whose release run gave SIGNOFF PASS for the fix's layout and again for 1.2's.

The abstract LEF of 1.3 equals that of 1.2. Its Liberty models differ from those of 1.2 on the
register port, because the fix lengthens the read path of ``ahb_hrdata[0]`` and ``ahb_hrdata[4]``
and adds loads to some inputs, so time the SoC with the models of 1.3 (``views/icic_eco1_*.lib``,
written by ``make views`` into ``build/fix/views/``). ``views/icic_*.lib`` stay those of 1.2.

The fix takes 22 spare cells, all in the two lowest gap clusters. ``gap_0`` keeps a BUFx2, a BUFx4,
an XOR2, an XNOR2, an HB4xp67, one ``ck_fab`` register and one ``ck_core`` register, so a later fix in
the register file should start from ``gap_1``. ``make fix-spares`` lists the spares that a layout
uses.

Metal revision 1.4
------------------

Release 1.4 is the block's second metal revision, on the layout of release 1.3. It mends the flush
behind a first sample that waits in the sample port's buffer and bounds the fabric-to-core crossing
by 357 ps, as the release notes describe. The base layers, the outline, the ports, the pins and their
order, and the masks of M5 to M7 and V4 to V6 are those of 1.3 and 1.2, and only M2 to M4 and V1 to
V3 change against 1.3, so a chip built with 1.3's masks takes 1.4 by a new set of those six masks.
``make fix2-masks`` compares the GDS of 1.3 and 1.4 layer by layer. ID reads 0x1C1C0101 as in 1.3,
so software cannot tell the two apart by ID. Release 1.4 is signed off at commit ed41179, whose
release run gave SIGNOFF PASS for the second fix's layout.

The abstract LEF of 1.4 equals that of 1.3. Time the SoC with the models of 1.4
(``views/icic_eco2_*.lib``, written by ``make views`` into ``build/fix2/views/``). No number in them
differs from 1.3's by more than 1.9 ps.

The second fix takes 23 spare cells in the band clusters beside the sample and path inputs, which
leaves 963 in all:

==============  ==========  ==========  ===============  ===============
Cluster         Gates used  Gates left  Registers used   Registers left
==============  ==========  ==========  ===============  ===============
``band_0_1``    18          8           2 (``ck_core``)  0
``band_0_2``    3           23          0                2
``gap_0``       20          5           1 (``ck_fab``)   2
``gap_1``       0           25          1 (``ck_fab``)   2
``gap_2``       0           25          0                3
other bands     0           26 each     0                2 each
All 36          41          892         4                71
==============  ==========  ==========  ===============  ===============

Estimates
---------

The kit gives the SRAM macros a typical timing view only, so every path into or out of a macro is
timed with a 10% derate on the macro instead of its own slow and fast views, and the figures that
rest on those paths are estimates: the block's slack on paths through the macros, the Liberty
models' arcs that pass a macro, and the macros' share of the power (125.0 mW of 156.1 mW in the
release run of 1.2, 125.0 mW of 155.7 mW in that of 1.1, and 252.8 mW of 285.8 mW in 1.0.1). The power and the static drop add the specification's 3 mW per 2048x39 or 256x128
macro and 2 mW per 256x64 macro, all active, to what the macros' typical views give, and rest on no
measured macro current.
