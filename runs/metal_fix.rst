First metal fix: SYMBOL_DONE (release 1.3)
==========================================

Release 1.2 gives software no event when a symbol's carriers have left, so it has to poll SYMBOLS.
Release 1.3 adds EVENTS[4] SYMBOL_DONE, IRQ_ENABLE[4] and the metal revision 0x01 in the low byte
of ID, as a change of the wires and vias of M2 to M4 and V1 to V3 alone on the base layers of 1.2. The interface
specification gives the new bits. The RTL change is ``eco/rtl.patch``, which ``make`` applies to a
copy of the frozen RTL, and ``flow/fix.tcl`` wires the same function from the spare cells on the
routed database of 1.2.

Change plan
-----------

The register file runs on ``ck_fab`` (2857 ps). The RTL keeps EVENTS and SYMBOLS on the free clock
and IRQ_ENABLE behind the settings clock gate, with a synchronous fabric reset on all of them. In
the plan below ``reset`` is the fabric reset as the ``irq`` register's next state takes it (active
high), ``Q`` is a register's stored value and ``QN`` the output of its scan flop, which holds Q
inverted. Every spare register stores the true value, as synthesis stores every other register, so
each new register's output is its QN.

The fix needs the following nets of the routed database. Each is found by a query from a register,
a port or a pin named below, and the script checks the master of every cell that it steps through:

=====================  ===============================================  ===============================
Net in the plan        Found as                                         Function
=====================  ===============================================  ===============================
``reset``              pin A1 of the OA332 before the inverter at       fabric reset, active high
                       ``u_regfile.irq``'s D
``irq_next``           ``u_regfile.irq``'s D                            next state of ``irq`` in 1.2
``write_enable``       pin B3 of the AO33 at ``irq_enable[0]``'s D      write of IRQ_ENABLE in its
                                                                        data phase
``write_events``       pin A of the NAND2 at pin A3 of the AO33 at      write of EVENTS in its data
                       ``events[0]``'s D                                phase
``event_new``          pin B2 of that AO33                              event word taken this cycle
``wdata4``             output of the hold buffer on port                write data bit 4
                       ``ahb_hwdata[4]``, ahead of its input buffer
``word_n(3..8)``       QN of ``u_core_link.event_word[3]`` to ``[8]``   symbol count bits, inverted
``not_events_read``    pin B1 of the OA332 that reads ``events[0]``'s   read address is not EVENTS
                       QN at pin B2
``not_enable_read``    pin C1 of the same OA332                         read address is not IRQ_ENABLE
``not_read4``          pin A2 (and A3) of the OA332 before the          read value of bit 4 in 1.2,
                       inverter at ``ahb_hrdata[4]``'s D                FIRST aside, inverted
``id_read``            pin C of the AO221 at ``ahb_hrdata[18]``'s D     read data loads and the address
                                                                        is ID
``rdata0_next``        ``ahb_hrdata[0]``'s D                            next state of ``ahb_hrdata[0]``
                                                                        in 1.2
=====================  ===============================================  ===============================

Every cell of the fix is a spare cell of the gap clusters. SYMBOL_DONE is
``spare_gap_0_register1`` (``done``) and its enable is ``spare_gap_1_register0`` (``enable``), both on
``ck_fab`` leaves; the other ``ck_fab`` spare of ``gap_0`` and ``gap_1_register1`` have an M5 segment
on their QN nets, which the fix would have to reroute. The gates are those of ``gap_0``:

================  ======  ====================================================  ==========================
Cell              Master  Inputs                                                Output, function
================  ======  ====================================================  ==========================
``gap_0_gate5``   INVx4   ``reset``                                             ``fix_reset_n``
``gap_0_gate8``   NAND2   ``word_n(3)``, ``word_n(4)``                          ``fix_count_34``, bit 3
                                                                                or 4 set
``gap_0_gate9``   NAND2   ``word_n(5)``, ``word_n(6)``                          ``fix_count_56``
``gap_0_gate10``  NAND2   ``word_n(7)``, ``word_n(8)``                          ``fix_count_78``
``gap_0_gate16``  OR2     ``fix_count_34``, ``fix_count_56``                    ``fix_count_36``
``gap_0_gate19``  AO22    ``event_new`` & ``fix_count_36`` |                    ``fix_done_set``
                          ``event_new`` & ``fix_count_78``
``gap_0_gate26``  HB4     ``wdata4``                                            ``fix_wdata4``, hold delay
``gap_0_gate14``  AND2    ``write_events``, ``fix_wdata4``                      ``fix_done_clear``
``gap_0_gate11``  NOR2    QN of ``done``, ``fix_done_clear``                    ``fix_done_hold``
``gap_0_gate20``  AO22    ``fix_reset_n`` & ``fix_done_hold`` |                 D of ``done``
                          ``fix_reset_n`` & ``fix_done_set``
``gap_0_gate12``  NOR2    ``write_enable``, QN of ``enable``                    ``fix_enable_hold``
``gap_0_gate21``  AO32    ``fix_reset_n`` & ``write_enable`` &               D  of ``enable``
                          ``fix_wdata4`` |
                          ``fix_reset_n`` & ``fix_enable_hold``
``gap_0_gate13``  NOR2    QN of ``done``, QN of ``enable``                      ``fix_irq_both``
``gap_0_gate17``  AO21    ``fix_reset_n`` & ``fix_irq_both`` | ``irq_next``     D of ``u_regfile.irq``
``gap_0_gate18``  AO21    ``not_events_read`` (both A pins) | QN of ``done``    ``fix_done_unread``
``gap_0_gate23``  OAI21   not ((``not_enable_read`` | QN of ``enable``) &       ``fix_read4_set``
                          ``fix_done_unread``)
``gap_0_gate3``   INVx2   ``fix_read4_set``                                     ``fix_read4_clear``
``gap_0_gate15``  AND2    ``not_read4``, ``fix_read4_clear``                    A2 and A3 of the OA332
                                                                                at ``ahb_hrdata[4]``
``gap_0_gate22``  AOI21   not (``id_read`` (both A pins) | ``rdata0_next``)     ``fix_not_rdata0``
``gap_0_gate4``   INVx2   ``fix_not_rdata0``                                    D of ``ahb_hrdata[0]``
================  ======  ====================================================  ==========================

So the fix takes 20 gates and 2 registers of 1,008 spares. In the terms of the RTL:

* ``done`` takes ``~reset & (done & ~(write_events & wdata4) | event_new & (|event_word[8:3]))``, the
  RTL's EVENTS[4], with the set winning over a clear in the same cycle.
* ``enable`` takes ``~reset & (write_enable ? wdata4 : enable)`` on the free clock, which equals
  the RTL's IRQ_ENABLE[4] behind the settings clock gate, because that gate is open whenever the
  reset or a write is.
* ``irq`` takes its old next state or ``~reset & done & enable``.
* Bit 4 of the read data gains ``done`` at the EVENTS address and ``enable`` at the IRQ_ENABLE
  address, through the inverted read value of 1.2, whose other terms (SYMBOLS, CONFIG, PERIOD) stay,
  while FIRST enters the same OA332 through its other pins.
* Bit 0 of the read data register gains the ID term that bits 18, 19, 20, 26, 27 and 28 of ID
  already take (bit 8, also set, takes another), so ID reads 0x1C1C0101.

Nets cut from the tie nets: every pin named above as a spare's input or D leaves
``spare_gap_0_low0``, ``spare_gap_0_low1`` or ``spare_gap_1_low0``, and no pin of a used spare stays
tied. Outputs of the used spares were
open and now drive the new ``fix_*`` nets. Nets joined: ``reset``, ``event_new``, ``write_events``,
``write_enable``, ``wdata4`` (through ``gap_0_gate26``), ``word_n(3..8)``, ``not_events_read``, ``not_enable_read``,
``id_read`` and the QN nets of ``done`` and ``enable`` each gain loads. ``irq_next``, ``not_read4``
and ``rdata0_next`` lose their old load (the ``irq`` register's D, pins A2 and A3 of the OA332, the
D of ``ahb_hrdata[0]``) and gain a spare's input instead. No cell is added, removed, moved or
resized.

Clocks and scan. ``done`` and ``enable`` are scan flops of the ``ck_fab`` chain (chain 15, flops 172
and 174 of 178), as they were placed. Their SI, SE and clock stay as they are, so the chain shifts
as in 1.2. In capture they now take the functional next state instead of 0. Both are on the free
``ck_fab`` tree, not behind the settings clock gate, so IRQ_ENABLE[4] holds its value through its
next-state logic.

Paths. The new paths start at ``ck_fab`` registers, at the AHB ports and ``rst_fab_n``, and at
the event word, and end at ``done``, ``enable``, ``irq``, ``ahb_hrdata[0]`` and ``ahb_hrdata[4]``.
The event word is a ``ck_core`` register that the register file takes only after the synchronized
event toggle, and its paths to ``ck_fab`` are held to 714 ps with no hold check by the existing
constraint on ``u_core_link.event_word*``, which also covers the new paths through
``gap_0_gate8`` to ``gap_0_gate10``. All other new paths have the 2857 ps of ``ck_fab``. The tap on
``ahb_hwdata[4]`` lies ahead of the port's input buffer, whose net has an M5 wire, so a spare hold
cell delays it and the port keeps the hold need of 1.2. The slack of each new path at SS and FF is
in the results below.

Masks. Every net that gains or loses a pin is routed again, on M2 to M4 with M1 at the pins, and the
new nets too. In 1.2 none of those nets has a wire above M4, so M5 to M7 and V4 to V6 stay as they
are. The router may move a neighbour's wire to make way. The ``[frozen]`` table of
``signoff/icic_eco1.toml`` holds the base layers, the ports, the pins and their order, the outline and
the masks M5 to M7 and V4 to V6, and ``make fix-masks`` compares the GDS of 1.2 and 1.3 layer by
layer.

Test plan:

* the bench of 1.3 (``eco/tb.patch``), written from the interface specification, on the patched RTL,
  with set and clear in one cycle, event words with a count of more than one, the enable raised
  while the event is set, a reset of each domain alone in mid-traffic and an access in the first
  cycle after each reset; the same bench on the fix's netlist (sign-off's ``gatesim``); the locked
  bench on the RTL of 1.2;
* the register file unit bench of 1.3 (``eco/units.patch``);
* coverage and mutants of sign-off on the patched RTL;
* equivalence of the fix's final netlist with the patched RTL, resynthesised (sign-off's ``equiv``
  and the project's own proof);
* the shift through every chain of the fix's netlist, the four-state reset check and the clock tree
  check on the fix's layout;
* the layout gate and sign-off on the fix's layout, the ``frozen`` check among them, and sign-off's
  DRC on windows that hold the new wires.

Runs
----

``make fix`` runs ``flow/fix.tcl`` on the final database of 1.2, which ``make`` rebuilds byte for
byte from the frozen scripts. It reads the database, finds the nets above, rewires the spares,
routes the changed nets and writes the fix's final database, DEF and netlist in about 20 seconds on
eight threads.

The first route left every net that only gained a pin with its old wires and routed the new
branches on any layer. The detailed router then rerouted those nets anyway, and seven of them took
M5 wires (``net96``, the fabric reset behind its input buffer, even M6), so M5 and M6 changed. With
every touched net held to M2 to M4, the router removed the M5 wires of the four nets that had one in
1.2 (the reset behind its buffer, the ID decode, ``ahb_hwdata[4]`` behind its input buffer and the QN
of ``gap_0_register0``), which changes M5 too. The fix therefore takes only nets without a wire
above M4: the reset as the ``irq`` register takes it, inverted by a spare (``gap_0_gate5``), the ID
term of bit 18 instead of the address decode, ``ahb_hwdata[4]`` ahead of its input buffer, and
``gap_0_register1`` and ``gap_1_register0`` for the new bits. Its route then changes M1 to M4 alone.
The change review then found the hold need of ``ahb_hwdata[4]`` raised by the shorter new paths
(DR-39), and a spare HB4xp67 now delays the tap.

=====================================  ===============================  ==============================
Step                                   First route                      Final fix
=====================================  ===============================  ==============================
Spares taken                           21                               22 (with the hold cell)
Nets changed                           40, 7 of them with new M5        43, none above M4
                                       or M6 wires
Worst setup of the new paths, SS       488.7 ps                         489.5 ps
Worst hold of the new paths, FF        16.1 ps                          40.1 ps
Router violations                      0                                0
=====================================  ===============================  ==============================

Results
-------

The figures below come from the working build of the fix at the commit that added the hold cell and
from the sign-off runs named. ``make fix-paths`` times every path through each of the 20 new nets on
the fix's extracted wires, in the functional mode at both corners. The worst of them:

=================================  ======  ==========  =========  ==============================================
New net                            Corner  Setup (ps)  Hold (ps)  Worst setup path
=================================  ======  ==========  =========  ==============================================
``fix_count_78`` to ``done``       SS      489.5       untimed    ``event_word[7]`` to ``done``, against 714 ps
``fix_done_next``                  FF      600.1       40.1       ``event_word[7]`` to ``done``
``fix_reset_n``                    FF      1256.1      40.1       ``rst_fab_n`` to ``enable``
``fix_done_hold``                  FF      1258.8      42.4       ``ahb_hwdata[4]`` to ``done``
``fix_irq_both``                   FF      2672.4      46.6       ``enable`` to ``irq``
``fix_rdata0_next``                SS      753.7       120.6      ``ahb_haddr[9]`` to ``ahb_hrdata[0]``
``fix_not_read4``                  SS      785.6       114.5      ``ahb_haddr[9]`` to ``ahb_hrdata[4]``
=================================  ======  ==========  =========  ==============================================

Paths from the event word have no hold check, as the existing exception of that crossing says. Over
all 20 nets the worst setup is 489.5 ps at SS and the worst hold 40.1 ps at FF, and the block's own
worst slacks stay those of 1.2 (setup +18.1 ps at SS in the flow's timing, hold +13.8 ps at FF).

The masks of 1.2 and 1.3, compared layer by layer on the GDS (``make fix-masks``):

=======  ===========  ===========  ===============  =======
Layer    1.2 shapes   1.3 shapes   XOR area (um2)   Result
=======  ===========  ===========  ===============  =======
M1       3,358,003    3,358,023    0                same
M2       1,454,842    1,454,968    0.6719           changed
M3       1,103,260    1,103,498    3.4414           changed
M4       523,099      523,227      4.4622           changed
M5       392,980      392,980      0                same
M6       163,783      163,783      0                same
M7       61,122       61,122       0                same
V0       6,194,409    6,194,409    0                same
V1       4,793,144    4,793,164    0.0395           changed
V2       570,510      570,579      0.0450           changed
V3       210,958      211,042      0.0449           changed
V4 to 6  586,533      586,533      0                same
=======  ===========  ===========  ===============  =======

Every base layer (well, fin, gate, active, select, threshold and the cells' local layers) is the
same. M1 gains 20 shapes, each inside an M1 shape that 1.2 already has, so its mask does not change.
The masks that changed are M2, M3, M4, V1, V2 and V3.

Sign-off's ``frozen`` check on the fix, against the final DEF of 1.2 as ``make`` rebuilds it, passed
in the ``--record`` run of the final fix with cells added, removed, resized and moved all 0 and 43
nets rerouted. In a logic run on the fix before the hold cell, sign-off's ``equiv`` proved the fix's
netlist equal to the synthesis of the patched RTL, and its ``rtl``, ``crossings`` and ``structure``
checks passed. The
project's own proof (``make fix-equiv``) passed in 9 s, register by register with the two spare
registers read as ``u_regfile.events[4]`` and ``u_regfile.irq_enable[4]``, and failed with the two
read the other way round (``make fix-equiv-broken``).

Release run
-----------

The release run of 1.3 ran from a clean clone of 770416e with the default ``build/``: ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views``, 4 h 05 min for the first and 3 s for the second
on a machine that also ran the two DRC draws below and a CI dry run. It rebuilt 1.2's layout, the
fix, its GDS and the synthesis of the patched RTL, whose DEF and GDS equal those of the working
build byte for byte, and then ran the sign-off command on ``icic`` (1.2's layout), then on
``icic_eco1`` (the fix) with 1.2's own checks beside it, and then the own checks on the fix, each
command on eight threads. The sign-off command's last lines:

.. code-block:: text

   SIGNOFF PASS icic: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS icic_eco1: 31 passed; not applicable: antenna, levels, faults

The ``icic`` run took 5,435 s and the ``icic_eco1`` run 6,515 s, IR drop last in both. Excerpts of
the ``icic_eco1`` run, with its times in seconds:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  frozen       11 of 11 items passed, 898 s
   PASS  lvs          7 of 7 items passed, 1260 s
   PASS  slack        36 of 36 items passed, 2533 s
   PASS  gatesim      24 of 24 items passed, 3079 s
   PASS  rtl          7 of 7 items passed, 3422 s
   PASS  mutants      2 of 2 items passed, 4252 s
   PASS  drc          3 of 3 items passed, 5774 s
   PASS  power        4 of 4 items passed, 5965 s
   PASS  ir           2 of 2 items passed, 6515 s
   PASS  goals        9 of 9 items passed, 0 s

Its figures: frozen cells added, removed, resized and moved 0, 0, 0, 0 and 43 nets rerouted, every
base layer, the ports, pins, pin order, outline and the layers M5 to M7 and V4 to V6 with 0 changes;
setup +18.7 ps at SS (func; shift +254.9 ps), hold +13.8 ps at FF in both modes; 156.1 mW; static
drop 1.871% on VDD and 1.861% on VSS; DRC 0 markers in the judged rules on its 315 windows; LVS 7 of
7; coverage 99.61% of lines and 99.40% of branches and mutants 28 of 30 (93.3%) and 18 of 20 (90%)
on the patched RTL and bench, with the same four survivors as 1.2 (``runs/mutants_survivors.rst``);
the patched bench on the fix's netlist 24 of 24; the committed views of 1.3 rebuilt equal, 5 of 5.
``icic`` gave the figures of 1.2's release run again: setup +18.7 ps, hold +13.8 ps, 156.1 mW, drop
1.87%, DRC and LVS clean, the locked bench 16 of 16 on 1.2's RTL.

The project's own checks in the same run passed on both layouts: SLVT 22.50%, clock insertion 349.8
ps and skew 34.7 ps, no shape above M7, the spare set and decap as in 1.2, the flow against sign-off
from -7.78 to +0.09 ps (1.2) and from -7.77 to +1.33 ps (1.3) over 160 endpoints, 16 chains shifting
723 bits each, the four-state reset of the netlist, equivalence (1.2's proof; the fix's own proof),
the flat SDC, the LEF and the Liberty models 0.23 to 4.86 ps below sign-off (shift 0.23 to 10.50
ps). On the fix alone they also gave 22 spares used and 986 left, the new paths above (worst setup
489.5 ps at SS, hold 40.1 ps at FF) and the masks above (M2, M3, M4, V1, V2 and V3 changed). ``make
views`` then wrote the views of both releases, and the committed LEF and four Liberty files of each
equal them byte for byte.

An earlier release run, of 3d081a8, ran the two levels side by side on four threads each. Each
level's DRC windows waited behind the other checks of its own run, and after two hours each had
judged about 60 of 315; that run was stopped unfinished. One level after the other on eight threads
finished in about four hours with other work on the machine.

DRC on the new wires
--------------------

Sign-off's DRC judges 315 of the die's 1,575 windows of 9.88 x 9.78 um, drawn by its seed. The new
wires lie in seven windows (``make fix-drc-windows``): columns 1 and 2 of rows 0 and 1 (the register
file and the lowest gap cluster) and column 1 of rows 2 to 4 (the wires up to ``gap_1``). The
windows that each draw judges were first read from the clipped windows that a run writes before its
deck starts, and each such probe run was stopped there. Of 16 probe draws, seed 15 was the only one
to take column 1 rows 3 and 4, and seed 11 the only one to take column 1 row 2. Both then ran whole,
each in its own folder (``make fix-drc-seed SEED=15`` and ``SEED=11``, four threads, on the working
build's fix layout, which equals the release run's byte for byte):

=========================  ========================================================  ==========
Run                        Windows with new wires that it judged                     Result
=========================  ========================================================  ==========
release run, default draw  column 1 row 0, column 2 rows 0 and 1                     PASS, 0
seed 15 (4,778 s)          column 1 rows 1, 3 and 4, column 2 rows 0 and 1           PASS, 0
seed 11 (5,526 s)          column 1 rows 0, 1 and 2, column 2 rows 0 and 1           PASS, 0
=========================  ========================================================  ==========

``make fix-drc-windows`` over the three runs reports all seven windows judged (PASS
drc_windows). Outside these seven windows the fix adds no wire or via, and can only have taken away
old wires of the 43 nets routed again. No run judged all 1,575 windows of either release.

Also unchecked: the fix's netlist in a simulation with delays, and any SoC routed to the views of
1.3.
