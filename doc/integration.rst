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
Netlist              the final gate-level netlist, for SoC simulation and equivalence            ``icic.v``
Physical netlist     the netlist with taps, fillers and supplies, for LVS                        ``icic_physical.v``
SPEF                 the block's extracted parasitics, for flat SoC timing                       ``icic_SS.spef``, ``icic_FF.spef``
SDC, per mode        the block's constraints, written flat, for reference at the SoC level       ``icic_func.sdc``, ``icic_shift.sdc``
Set-up script        the seven-layer variant of the kit                                          ``flow/setup``
Pin order            the order of the pins along each edge                                       ``constraints/icic.pins``
===================  ==========================================================================  =====================================

``make views`` writes the files into ``build/views/`` from the final layout, and the LEF and both
Liberty files are also kept in ``views/``. The SRAMs are empty cells in the GDS, named as in the
kit, for the SoC's stream to fill.

The LEF gives the M7 feed straps as the supply pins and blocks M1 to M7 over the whole die, but for
each signal pin and the spacing around it. The Liberty files model the functional mode. Their clock
pins carry the block's insertion delay as clock tree paths. With an ideal clock, OpenSTA takes that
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

Clocks and resets
-----------------

Connect ``ck_core`` to the SoC's 1.4 GHz clock root at the southwest corner of the block. The block's
insertion delay from that pin to its registers and SRAMs is held at 380 ps or less with a skew of
60 ps or less at the slow corner, to match the neighbours that exchange samples, path estimates and
carriers with it. The port budgets count from the mean clock arrival at the block's port registers,
so a neighbour balanced to the same insertion delay sees them as stated.

``ck_fab`` is the 350 MHz fabric clock of the AHB-Lite register port, asynchronous to ``ck_core``.
Every crossing between the two is inside the block.

``rst_core_n`` may be asserted and released at any time, independently of the clocks, since the block
synchronizes both edges. ``ck_core`` must run for the reset to take effect, and the ready and valid
outputs fall three edges after the reset is seen. ``rst_fab_n`` is the fabric's HRESETn, which the
SoC must release on a ``ck_fab`` edge. The two resets may be used alone or together.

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
gives the straps as the supply pins. The block's static drop, at most 2.5% of 0.63 V per rail at the
slow corner, is the block's own share. The SoC's drop above the feed points adds to it, so the
SoC must budget its own share from what remains of its limit.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` as the
scan enable and the test enable of every clock gate. Chain 15 holds the ``ck_fab`` registers and the
others the ``ck_core`` registers. In the shift mode both clocks run at 5000 ps. The synchronizer
flops are not on the chains. Each chain's last flop reaches its ``scan_out`` bit through an AND
gate with ``scan_en``, so ``scan_out`` is low whenever ``scan_en`` is low, from the first cycle of
reset on, and shows the chains only in the shift mode. The shift sees the last flop's value
unchanged.
