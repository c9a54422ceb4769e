Second metal fix: the flush behind a queued first sample (release 1.4)
======================================================================

Release 1.3 has two faults. The sample port holds two samples in a head and a skid register and keeps
``smp_ready`` high until both are full, so it transfers the first sample of a symbol that cannot start
yet, because the previous list is incomplete or no slot is free. The path input attached a FLUSH to the
latest symbol that had begun, so a FLUSH written while such a sample waited ended the stream one symbol
early: the waiting symbol was never processed and its neighbour was fitted without its next list. The
second fault is in the constraints. The register file moves its request and event toggles in the
``ck_fab`` cycle in which it raises its down flag, and the core link takes the toggles one core cycle
after the down flag, which covers one cycle of metastability but no difference in arrival. The
constraints allowed 714 ps on each of those paths, so a fabric reset could raise a request that
software never wrote.

Release 1.4 mends both as a change of M2 to M4 and V1 to V3 alone on the layout of 1.3. The RTL change
is ``eco/fix2/rtl.patch``, the constraint change ``eco/fix2/constraints.patch``, and the bench and unit
bench changes ``eco/fix2/tb.patch`` and ``eco/fix2/units.patch``. ``make`` applies them after those of
1.3 to a copy in ``build/fix2/src``, and ``flow/fix2.tcl`` wires the change from spare cells on the
routed database of 1.3.

Change
------

The sample input counts the first samples that the port has taken and whose symbols have not begun:
one at the head while it waits, and one in the skid behind the last sample of the previous symbol.
Both are counted at once only when the head's first sample is also the last of its symbol. When a flush
arrives with a count above zero, the path input loads the count into ``flush_wait`` and applies the
flush in the cycle of the ``symbol_begin`` that brings it to zero, where it attaches to that symbol as
any flush in its begin cycle does. With a count of zero the flush acts at once, as in 1.3.
``flush_wait`` runs on the free clock and is cleared by the core reset.

The first wiring held the flush in one flag while any first sample was queued. Its review (DR-46 to
DR-48) showed that a one-sample symbol waiting at the head, with the next first sample transferred
after the flush, moved the boundary one symbol late, a case that 1.3 got right, and that a single
begin is not enough when two first samples are queued. The count mends all three cases, and the flush
unit bench (``tests/units/flush`` in ``eco/fix2/units.patch``) works each of them and the case of the
issue at the ports of the two units.

The constraints of every mode and of the flow bound the paths from ``ck_fab`` into the first stages
of the synchronizers by 357 ps, half a core period. Only the four first stages of the core link take
such paths. The core-side direction keeps 714 ps, a quarter of a ``ck_fab`` period. The change is
made in the patched copy, and ``constraints/`` keeps those of 1.2 and 1.3: with the flow's file
changed, a rebuild of 1.2 placed differently and missed setup by 35.7 ps at global routing, so the
frozen layouts could no longer be rebuilt.

Wiring
------

Every net that gains or loses a pin is routed again on M2 to M4, so the fix takes only nets without
wire above M4. ``flow/fix2.tcl`` finds each signal by a query from its register, through buffers and
inverters, and takes the copy with the fewest stages and no wire above M4, the nearest to the cluster
of those. The QN nets of ``head_valid``, ``receiving`` and ``head_last`` have wire on M5 to M7, so the
fix takes copies behind one or two inverters. The flush reaches the path input through two inverters
near the core link, and the second one's long wire to the path input has an M5 segment: the fix takes
the flush after the first inverter and moves the second inverter's input onto the new flush, so that
wire stays as it is.

==============================  ======================  ==============================================
Signal                          Net taken               Found as
==============================  ======================  ==============================================
``head_valid``, inverted        ``net46285``            behind a buffer on the QN of ``head_valid``
``skid_valid``, inverted        ``_009331_``            QN of ``skid_valid``
``skid_valid``                  ``_019840_``            behind the inverter on that QN
``head_last``, inverted         ``net23475``            behind two inverters on the QN of ``head_last``
``head_last``                   ``_021966_``            behind an inverter on that QN
``dropping``, inverted          ``_009327_``            QN of ``dropping``
``receiving``, inverted         ``net45378``            behind a buffer on the QN of ``receiving``
``symbol_begin``, inverted      ``net48247``            behind a buffer on the QN of ``symbol_begin``
core reset, inverted            ``net15168``            the reset tree near the path input
flush                           ``net25281``            between the two inverters after ``u_core_link.flush``
==============================  ======================  ==============================================

The fix takes 21 gates and 2 registers of the clusters ``band_0_1`` and ``band_0_2``, beside the
sample and path inputs, which leaves 963 spares. ``spare_band_0_1_register0`` and ``register1`` hold
``flush_wait[0]`` and ``flush_wait[1]`` and stay in their scan chains. The flush itself passes an AO32
and a BUFx4 on its way to the moved inverter.

Runs
----

``make fix2`` reads the final database of 1.3, which ``make`` rebuilds byte for byte, and wires and
routes the fix in about 20 seconds. The first wiring, of the one-flag change, took the register
outputs of the sample input and the reset register. Four of those nets had wire on M5 to M7, which
the route moved to M2 to M4, so ``make fix2-masks`` failed on M5 to M7 and V4 to V6. The counting
change then took copies without upper wire, the nearest to the cluster first. Those put two more
inverters on the path from ``skid_valid`` to the path input's clock gate, which missed setup by
25.3 ps at SS: the new flush goes down to the second inverter and its old wire comes back up, and the
clock gate's check comes early in the tree. Taking the fewest stages first left 0.3 ps to find, and
the true values of ``skid_valid`` and ``head_last`` into one AOI21 for the no-sample-queued term,
with a BUFx4 on the long wire, gave +33.0 ps.

=========================================  ============  ============  ============  ============
Wiring                                     One flag,     Count,        Count,        Final
                                           register      nearest       fewest
                                           outputs       copies        stages
=========================================  ============  ============  ============  ============
Spares taken                               10            22            22            23
Nets with wire above M4 taken              4             0             0             0
Worst setup of the new paths at SS         +94.0 ps      -25.3 ps      -0.3 ps       +33.0 ps
Worst hold of the new paths at FF          25.7 ps       61.4 ps       62.3 ps       65.1 ps
Router violations                          0             0             0             0
=========================================  ============  ============  ============  ============

Results
-------

The release run is ``make signoff SIGNOFF_LEVELS=icic_eco2 SIGNOFF_FLAGS=--release`` and then ``make
views``, from a clean clone with the default build folder. Its first run, at c97baf6, passed every
check but ``record``, because ``runs/signoff.csv`` had no row for ``icic_eco2`` yet. A ``--record``
run on that build's layout wrote the rows, and the run of ed41179, which adds them alone, is the
release run. Its figures equal those of the first run, but for the simulation time. ``make views``
then rebuilt the committed views of all three releases equal. Lines of its report::

    PASS  bench        16 of 16 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  frozen       11 of 11 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 784 s
    PASS  slack        36 of 36 items passed, 1070 s
    PASS  crossings    8 of 8 items passed, 1184 s
    PASS  gatesim      24 of 24 items passed, 2269 s
    PASS  ir           2 of 2 items passed, 2861 s
    PASS  mutants      2 of 2 items passed, 3150 s
    PASS  drc          3 of 3 items passed, 3675 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS icic_eco2: 31 passed; not applicable: antenna, levels, faults

============================================  =============================================
Item                                          Release run of ed41179
============================================  =============================================
Cells added, removed, resized, moved          0, 0, 0, 0; 38 nets routed again (``frozen``)
Held against 1.3                              base layers, ports, pins, pin order, outline,
                                              M5 to M7, V4 to V6: 0 changes
Masks changed against 1.3                     M2, M3, M4, V1, V2, V3 (``make fix2-masks``)
Block setup at SS, hold at FF                 +18.6 ps, +13.8 ps
New paths, worst setup at SS, hold at FF      +33.0 ps, +65.1 ps over 21 nets
Fabric-to-core first stages, func and shift   123.5 to 136.6 ps against 357 ps, spread 13.2 ps
Power, static drop on VDD and VSS             156.1 mW, 1.871% and 1.861%
Bench, gatesim                                16 of 16, 24 of 24
Coverage, mutants                             99.61% and 99.41%, 28 of 30 and 18 of 20
Spares used and left                          45 and 963
Flow slack minus sign-off's                   +0.10 to -2.22 ps
Equivalence with the patched RTL (87,283      proved, and the copy with two spare registers
cells)                                        swapped found not equivalent
============================================  =============================================

The mutant survivors are those of 1.2 and 1.3 (20, 29, 94 and 105), as ``runs/mutants_survivors.rst``
lists them. Survivor 94 stands 18 lines lower in the patched ``icic_path_in.sv``, below the new flush
logic.

The flush run of the bench, ``eco/fix2/tb.patch``, fails on the RTL of 1.3 at ck_core cycle 140,617,
where symbol 2's first carrier differs from the expected one (it was fitted without list 3). Run
with the second stream alone, it fails on 1.3 by its watchdog with five of six frames out. The flush
unit bench fails on a copy of the change in which the count is always loaded with 1 (the case of two
queued first samples), and passes on the change. ``make fix2-crossing-broken`` fails on the same
layout with the constraints of 1.3, which require 690.0 ps on ``u_req_sync``.

DRC on the new wires
--------------------

Sign-off's DRC judges 315 of the die's 1,575 windows, drawn by its seed. The second fix's wires lie in
20 windows (``make fix2-drc-windows``), from the flush inverters near the core link up column 2 to
the clusters and the inputs. The release run's default draw judged 10 of them. The windows of 15
other draws were read from probe runs stopped before the deck started, on the layout of the first
release run, which equals that of ed41179 byte for byte, GDS included. Seeds 9 and 7 together take
eight of the other ten, and seed 13 is the only draw seen to take column 1 row 13. Those three ran
whole (``make fix2-drc-seed SEED=N``, seeds 9 and 7 on three threads each, seed 13 on ten):

=========================  =================================================================  =======
Run                        Windows with new wires that it adds                                Result
=========================  =================================================================  =======
release run, default draw  column 1 row 14, column 2 rows 6 to 8, 10, 11, 13 to 15, column 4  PASS, 0
                           row 14
seed 9 (4,203 s)           column 1 row 16, column 2 rows 5 and 12, columns 3 and 4 row 13    PASS, 0
seed 7 (4,244 s)           column 2 rows 9 and 16, column 3 row 14                            PASS, 0
seed 13 (1,368 s)          column 1 row 13                                                    PASS, 0
=========================  =================================================================  =======

Column 1 row 15 (x 9.9 to 19.8, y 146.7 to 156.5 um), which seeds 1, 3, 4, 8, 10, 14 and 15 take,
was not judged: the run with seed 1 was stopped so that the others could finish before the release.

Not checked or weak
-------------------

* The top-level bench reaches the issue's two inputs in ``+test=flush``, but not the skid term, a flush
  in the cycle of a first sample's transfer or start, a first sample waiting for a slot and a list at
  once, or a delay other than 350 cycles. The flush unit bench reaches the skid term and the
  one-sample cases at the ports of the two units only.
* In ``+test=flush`` the second stream fails on 1.3 only by the watchdog, because list 5 is a single
  entry of zero gain and symbol 4's carriers are the same with or without it.
* ID still reads 0x1C1C0101 (DR-53).
* The core link's down flags are used without the extra cycle (DR-54), which a fabric reset in the
  few ``ck_fab`` cycles after a core reset ends can expose. This release does not mend it.
* One DRC window that holds new wires, column 1 row 15, was not judged by any run.
* No release run judged the three levels together. The levels of 1.2 and 1.3 were not run again,
  and their final DEFs rebuilt byte for byte by this release's scripts.
