Skrymir-ICIC interface
======================

The block takes the guard-free time-domain samples of each 8K symbol and the list of tracked paths
of that symbol, and returns the cleaned carriers of the symbol with their channel state. All three
streams use valid/ready on ``ck_core``. Software configures the block through a 32-bit AHB-Lite
slave on ``ck_fab``. This document gives everything that is seen at the ports and registers.

Ports
-----

=================  ====  =====  ========  =======================================================
Port               Dir   Bits   Clock     Function
=================  ====  =====  ========  =======================================================
``ck_core``        in    1                core clock, 714 ps
``ck_fab``         in    1                fabric clock, 2857 ps, asynchronous to ``ck_core``
``rst_core_n``     in    1      async     core reset, active low
``rst_fab_n``      in    1      ck_fab    fabric reset (HRESETn), active low, released on a ``ck_fab`` edge
``smp_valid``      in    1      ck_core   sample valid
``smp_data``       in    24     ck_core   sample, Q in 23:12 and I in 11:0, signed
``smp_symbol``     in    2      ck_core   symbol number modulo 4, constant over a symbol
``smp_last``       in    1      ck_core   marks sample 8191 of a symbol
``smp_ready``      out   1      ck_core   sample ready
``pth_valid``      in    1      ck_core   path entry valid
``pth_data``       in    45     ck_core   gain Q in 44:29, gain I in 28:13 (Q1.14), delay in 12:0 (samples)
``pth_symbol``     in    2      ck_core   number modulo 4 of the symbol that the list belongs to
``pth_last``       in    1      ck_core   marks the last entry of a list
``pth_ready``      out   1      ck_core   path entry ready
``car_valid``      out   1      ck_core   carrier valid
``car_data``       out   48     ck_core   channel state in 47:32 (unsigned), Q in 31:16 and I in 15:0 (Q4.12)
``car_last``       out   1      ck_core   marks the last active carrier of a symbol
``car_ready``      in    1      ck_core   carrier ready
``ahb_hsel``       in    1      ck_fab    AHB-Lite slave select
``ahb_haddr``      in    12     ck_fab    byte address
``ahb_htrans``     in    2      ck_fab    transfer type
``ahb_hwrite``     in    1      ck_fab    write
``ahb_hsize``      in    3      ck_fab    transfer size
``ahb_hwdata``     in    32     ck_fab    write data
``ahb_hready``     in    1      ck_fab    bus ready
``ahb_hrdata``     out   32     ck_fab    read data
``ahb_hreadyout``  out   1      ck_fab    slave ready
``ahb_hresp``      out   1      ck_fab    response (1 = ERROR)
``irq``            out   1      ck_fab    level interrupt
``scan_en``        in    1                scan enable
``scan_in``        in    16               scan chain inputs
``scan_out``       out   16               scan chain outputs, low while ``scan_en`` is low
=================  ====  =====  ========  =======================================================

Every input is registered before use and every output comes from a register, so no combinational
path crosses the block. A transfer takes place on a rising edge of ``ck_core`` at which valid and
ready are both high. Ready outputs come from skid buffers.

Since release 1.1 each SRAM macro is clocked only in the cycles in which it is read or written, and
``scan_en`` opens every one of those clock gates. Nothing that is seen at the ports or registers
changed with it: the same inputs give the same outputs in the same cycles.

Samples
-------

A symbol is 8192 samples with ``smp_last`` on sample 8191. The block stores three symbols: the one
in process, one complete and one arriving. A symbol starts, and takes a free slot, when its first
sample leaves the port's input buffer, which it does once a slot is free and the list of the
previous symbol is complete, or that symbol was dropped, or the symbol is the first after a core
reset. The buffer holds two samples, so the port transfers the first sample
of a symbol and one more before ``smp_ready`` falls, whether or not that symbol can start. While
no slot is free the OVERRUN event is set once for that symbol. A sample counts as accepted from its
transfer at the port, so a first sample that waits in the buffer is accepted but its symbol has not
started.

An ``smp_last`` before sample 8191, or a sample 8191 without it, is a framing error. The block drops
the symbol, sets the FRAMING event and drops samples up to and including the next ``smp_last``
(for an early one, that is the sample that carries it). A dropped symbol ends the stream (see
Streams below).

The symbol number is taken from ``smp_symbol`` at the first sample of the symbol.

Path lists
----------

The list of a symbol has 1 to 256 entries, with ``pth_last`` on the last one. Entry i of every list
is track i, and the block pairs entries by position. A symbol with no tracked path is sent as one
entry of zero gain. An entry of zero gain holds its track's position without a measurement: the
fitter treats it as absent. A track number must stay at zero gain for at least one list before it
is reused for another path, so that no gain trajectory is fitted across two paths.

An entry is taken when its ``pth_symbol`` equals the number of the latest symbol that has started
and whose list has not completed, and a list memory is free. The outcome for every
other entry is:

=========================================================  =============================================
Entry                                                      Outcome
=========================================================  =============================================
number one or two behind the expected one                  accepted and discarded
number of a dropped symbol                                 accepted and discarded, no OVERFLOW event
number one ahead of the expected one                       waits (``pth_ready`` low)
any entry while no symbol awaits its list                  waits
entry 257 and later of a list                              accepted and discarded, OVERFLOW event set
=========================================================  =============================================

A list is therefore accepted only after its symbol has started, and each list belongs to the
symbol whose samples surround it. A source may offer the list of a symbol as soon as it starts
sending the symbol's samples.

Three list memories hold the lists of the previous, current and next symbol of the one in process.
A memory is freed when the fit of the following symbol has read it, so a source that offers list
k+2 early waits until symbol k has been fitted.

Carriers
--------

The carriers of a symbol leave in frequency order from FIRST to LAST, with ``car_last`` on LAST. A
carrier holds the equalized value Z in Q4.12, where 4096 is the unit-power scale of the
constellation, and the channel state, the power of the mean channel response with 2048 for a unit
channel, saturated at 65535. While ``car_ready`` is low, ``car_valid`` and ``car_data`` hold.

With three iterations and 256 paths a symbol takes 1,207,660 cycles of ``ck_core``, less than the
1,254,250 cycles of the shortest 8K symbol, so at the real sample rate the carriers of symbol k
leave before the last sample of symbol k+2 arrives. The slot of symbol k is released after its
last regeneration, before its carriers leave, so with samples faster than real time the last
sample of symbol k+2 can be accepted first.

Streams
-------

Symbols form streams. The first symbol of a stream is fitted with no previous list, and the last
with no next list, which fits the paths as a linear or constant trajectory at that end. A stream
ends at a flush command, at a dropped symbol, and at a core reset. A stream boundary takes no list
position: the symbol before it has no next list, and the symbol after it has no previous list. The
symbol before a dropped symbol is fitted without a next list, unless its processing started before
the drop was found. It then keeps the dropped symbol's list as its next list.

The flush command ends the stream after the latest symbol whose first sample has been accepted,
counting a first sample that still waits in the input buffer. If that symbol has not started or its
list is not complete yet, the boundary follows it once its list is complete. A first sample that the
port transfers before the COMMAND write counts, and one that it transfers after BUSY reads 0 belongs
to the next stream. One transferred in between can fall on either side, because the command reaches
the core through a synchronizer. Use the command at the end of a stream so that its last symbol is processed without
waiting for another symbol, and before the first symbol of a new channel.

Resets
------

``rst_core_n`` resets the core alone. The register file keeps working, STATUS.CORE_RESET reads 1
and the FRAME_CUT event is set. The reset is synchronized on ``ck_core`` for assertion and for
release:

Edges are counted from the first rising edge of ``ck_core`` that samples the new level of
``rst_core_n`` as edge 1.

================  ===============================================================
Edge              Effect
================  ===============================================================
assertion, 3      ``smp_ready``, ``pth_ready`` and ``car_valid`` are low
assertion, 4      the core logic is in reset
release, 3        the core logic leaves reset
release, 4 on     ``smp_ready`` and ``pth_ready`` rise when the inputs can accept
================  ===============================================================

No transfer completes on any stream while the logic behind it is in reset, and the three outputs
change only on ``ck_core`` edges. An event that the core finds in the last cycle before its logic
enters reset is lost with the reset, so a framing error on the symbol that the reset cuts is
reported by FRAME_CUT alone. A frame of carriers that the reset interrupts ends without
``car_last``. After the core reset the sample input frames from the first sample it accepts. If
the first ``smp_last`` comes before sample 8191, those samples are the tail of the symbol that the
reset cut, and they are dropped without a FRAMING event. A whole symbol after the reset is kept.
The path input expects the list of the next kept symbol by its number, so a source that keeps its
place is resynchronized with no further action. Lists held in the block are lost,
and the first symbol after the reset is fitted with no previous list.

``rst_fab_n`` resets the register file alone. The core keeps processing with its active
configuration. The register file returns to its reset values, and the core takes them as the
pending configuration once both sides are out of reset (see Configuration). Because the fabric
releases HRESETn on a ``ck_fab`` edge, a transfer in the first cycle after the release is served
normally.

A fabric reset clears every event, SYMBOL_DONE included, and every enable, so ``irq`` is low from the
first ``ck_fab`` edge of the reset and a read in the first cycle after the release returns 0 from
EVENTS and IRQ_ENABLE. The core keeps counting the symbols that leave during a fabric reset, and
the first event word after it carries their count, so SYMBOLS then advances by that count and
SYMBOL_DONE is set once. Events that the core finds during a fabric reset are set when it ends, in
the first event word. An event word that the core has sent and the register file has not taken
when either reset asserts is lost.

A core reset alone leaves SYMBOL_DONE and IRQ_ENABLE as they are, and a read in any cycle during it
or in the first cycle after it ends returns them unchanged. The register file takes no event
word from the core while the core is in reset or has not yet been seen to leave it, and the symbols
that the reset cuts are not counted, so SYMBOL_DONE is set again only by a symbol that the core
completes after the reset.

Registers
---------

The register file answers word accesses with zero wait states, except in the two cases described
under Access rules.

=======  ============  ======  ===========================================================  ============
Offset   Name          Access  Fields                                                       Reset
=======  ============  ======  ===========================================================  ============
0x000    ID            RO      identification, [7:0] metal revision                         0x1C1C0101
0x004    CONFIG        RW      [1:0] CONSTELLATION, [5:4] ITERATIONS                        0x00000033
0x008    CARRIERS      RW      [12:0] FIRST, [28:16] LAST                                   0x1D5002B0
0x00C    PERIOD        RW      [13:0] symbol period T in samples, guard included            0x00002040
0x010    COMMAND       WO      [0] APPLY, [1] FLUSH; reads 0                                0
0x014    STATUS        RO      [0] CORE_RESET, [1] PENDING, [2] BUSY                        see below
0x018    EVENTS        RW1C    [0] OVERRUN, [1] FRAMING, [2] OVERFLOW, [3] FRAME_CUT,       0
                               [4] SYMBOL_DONE
0x01C    IRQ_ENABLE    RW      [4:0] one enable per event                                   0
0x020    SYMBOLS       RO      [15:0] symbols whose last carrier has left, wrapping         0
=======  ============  ======  ===========================================================  ============

CONSTELLATION is 0 for QPSK, 1 for 16-QAM, 2 for 64-QAM and 3 for 256-QAM. ITERATIONS runs from 0
to 3. FIRST and LAST are carrier indices, with DC at 4096. With FIRST above LAST a symbol is
processed but no carrier leaves. Such a symbol is not counted in SYMBOLS and does not set
SYMBOL_DONE. Unused register bits read 0. PERIOD below 8192 counts as 8192, and PERIOD reads back as
written. Other offsets read 0 and ignore writes. ``irq`` is high while any event is set whose enable
is set, and it follows EVENTS and IRQ_ENABLE one ``ck_fab`` cycle later.

SYMBOL_DONE is set in the ``ck_fab`` cycle in which SYMBOLS advances, that is, when the register
file takes an event word from the core that carries a symbol count other than zero. A word that
counts several symbols sets it once, and SYMBOLS still advances by the whole count. Use it to learn
that a symbol's carriers have left without polling SYMBOLS. Like every event, it is cleared by
writing 1 to its bit, and an event that arrives in the cycle of the clearing write stays set.

SYMBOL_DONE and IRQ_ENABLE[4] exist from release 1.3, the block's first metal revision. In release
1.2 and earlier, ID reads 0x1C1C0100, and bit 4 of EVENTS and IRQ_ENABLE reads 0 and ignores writes.
The low byte of ID gives the metal revision: 0x00 for release 1.2 and earlier, and 0x01 from release
1.3 on. Release 1.4, the second metal revision, keeps 0x01, so ID does not tell 1.4 from 1.3.

STATUS.CORE_RESET is 1 while the core is in reset and until the register file has seen it leave reset (a few ``ck_fab`` cycles later), PENDING is 1 from an apply until the core has
taken that set as active, and while any request is open. BUSY is 1 while a request is open (sent
and not yet acknowledged).

Configuration
-------------

CONFIG, CARRIERS and PERIOD form one set, which the core takes as a whole. Writing APPLY to
COMMAND copies the set into a hold register and opens a request to the core. The core copies the
set into its pending register within a few cycles of ``ck_core`` and acknowledges, which closes the
request. The pending set becomes active at the start of the next symbol's processing, so a symbol
is always processed with one set. FLUSH travels with the same request, and Streams gives the
symbol that it follows. APPLY and FLUSH may be written together. FLUSH without APPLY leaves the pending set as it
is, and a COMMAND write of 0 does nothing. A FLUSH written while the core is in reset is dropped,
because the core reset already ends the stream. FRAME_CUT is set a few ``ck_fab`` cycles after the core
logic enters reset (assertion edge 4), if the register file is out of reset by then, so also when
``rst_fab_n`` is released between the fall of ``rst_core_n`` and that edge. EVENTS reads 0 after
power-on whichever reset is released first.

After either reset ends, and once both sides are out of reset, the register file sends its whole
set again and PENDING reads 1 until the core has taken it. This is the set of the last APPLY since
the last fabric reset, or the reset values if there was none. Registers written without APPLY are
not sent. BUSY can read 0 for a few ``ck_fab``
cycles before that request opens, so poll PENDING, not BUSY, after a reset.

Access rules
------------

Where requests meet on one resource, the outcome is as follows:

====================================================  ===========================================================
Case                                                  Outcome
====================================================  ===========================================================
COMMAND write while a request is open                 waits (``ahb_hreadyout`` low) until the acknowledge, then
                                                      opens the next request; both sets reach the core in order
COMMAND write while the core is in reset              completes at once, updates the hold register and PENDING;
                                                      the latest set is sent after the reset
core reset asserts while a request is open            the request is closed; the set is sent again after the reset
read whose address phase overlaps a write's data      one wait state; the read returns the value after the write
phase                                                 and its effects (for example PENDING after APPLY)
write to EVENTS while the core sets an event          an event that arrives in the same cycle stays set
two applies between two symbol starts                 the later set is active at the next symbol start
transfer with ``ahb_hsize`` other than word           two-cycle ERROR response, no write
====================================================  ===========================================================

A register access always finishes, whatever the state of the core reset.
