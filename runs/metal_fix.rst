First metal fix: SYMBOL_DONE (release 1.3)
==========================================

Release 1.2 gives software no event when a symbol's carriers have left, so it has to poll SYMBOLS.
Release 1.3 adds EVENTS[4] SYMBOL_DONE, IRQ_ENABLE[4] and the metal revision 0x01 in the low byte
of ID, as a change of M1 to M4 and V1 to V3 alone on the base layers of 1.2. The interface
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
