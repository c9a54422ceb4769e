Skrymir-ICIC specification
==========================

Skrymir-ICIC removes the inter-carrier interference that a time-varying channel adds to 8K DVB-T2
symbols. For each symbol it fits a quadratic gain trajectory to every tracked path, equalizes the
carriers with the mean channel response, slices them to hard decisions, rebuilds in the time domain
the interference that the time variation of each path adds, subtracts it from the received samples
and transforms the residual back. Up to three such iterations run per symbol. The cleaned carriers
leave with their channel state.

The block is one flat level named ``icic``, clocked by ``ck_core`` at 1.4 GHz, with an AHB-Lite
register port on ``ck_fab`` at 350 MHz. It holds 37 single-port SRAM macros and is laid out on ASAP7
with the metal stack cut to M1 to M7. Ports, registers and the rules that a user sees are in the
interface document. This document gives the arithmetic, the schedule, the floorplan, the clocks,
the power grid and the test structure. The bit-accurate reference model (``model/icic_model.py``)
implements every formula below, and the testbench compares the RTL with it.

Signal flow
-----------

One symbol passes through these steps, in this order:

1. The basis fitter turns the path lists of the previous, current and next symbol into one
   coefficient word per path.
2. The impulse builder writes the mean impulse response into work buffer A, and the transform
   engine turns it into the mean channel response in buffer B.
3. The weight unit turns the channel response into one equalizer weight and one channel state per
   carrier, kept in the ``resp`` memories.
4. The sample copy moves the stored symbol into A, the transform engine takes it to the frequency
   domain in B, and the equalizer and slicer write hard decisions back into A.
5. For each iteration, the inverse transform takes the decisions to the time domain in B, the
   regenerator subtracts the interference of every path from the stored samples and writes the
   residual into A, and the forward transform and the equalizer follow as in step 4.
6. The last equalizer pass walks the carriers in frequency order and sends them to the ``car_``
   port instead of writing decisions.

Number formats
--------------

All values are two's complement. In the formulas, ``x >> s`` is an arithmetic shift (floor),
``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` for s above zero, ``sat(x, w)`` clamps to w signed bits, and
``wrap(x, w)`` keeps the low w bits as a signed value. A complex value is written (I, Q), and in
every packed word the I part sits in the lower bits.

============================  ======  =====================================================
Quantity                      Bits    Scale
============================  ======  =====================================================
Received sample               2x12    ADC units
Work buffer sample            2x16    eight times the ADC units in the time domain
Path gain                     2x16    Q1.14 (16384 is a gain of 1.0)
Path delay                    13      samples
Mean gain m                   2x16    Q1.14
Linear coefficient a          2x20    gain change over half a symbol, Q4.16
Quadratic coefficient b       2x20    gain change over the normalized square term, Q4.16
Equalized carrier Z           2x16    Q4.12 (4096 is the unit-power constellation scale)
Channel state                 16      unsigned, the channel power with 2048 for a unit channel
============================  ======  =====================================================

Carrier index k runs from 0 to 8191 in frequency order, with DC at 4096, so the transform bin of
carrier k is ``k XOR 4096``. The active carriers run from FIRST to LAST in the registers
(688 to 7504 by default, the 6817 carriers of 8K mode).

Work buffers
~~~~~~~~~~~~

Each of the buffers A and B holds 8192 complex samples in eight banks of 256 words of 128 bits.
Word w holds positions 4w to 4w+3, sample j of the word in bits 32j+31 to 32j with I in the lower
half, and it lies in bank ``w mod 8`` at address ``w >> 3``. Four consecutive words therefore always
lie in four different banks.

The forward transform leaves bin b at position ``pos(b)``, the mixed-radix digit reversal of its
passes::

    pos(b) = (b & 1) << 12 | ((b >> 1) & 3) << 10 | ((b >> 3) & 3) << 8 | ((b >> 5) & 3) << 6
           | ((b >> 7) & 3) << 4 | ((b >> 9) & 3) << 2 | ((b >> 11) & 3)

The four carriers of one word differ only in bits 12 and 11 of their bin, so they share
``k mod 4`` and therefore one ``resp`` macro.

Basis fitter
------------

The fitter reads entry i of the previous, current and next list together and writes one
coefficient word every two cycles, the I and Q parts sharing one set of multipliers. An entry is present when its list is valid, i is below the list's
length and its gain is not zero. A zero-gain entry therefore holds a track position without a
measurement, and a track that appears or ends is fitted only from the symbols in which it is
measured. A track number must stay at zero gain for at least one list before it is reused for
another path.

The symbol period T (PERIOD register, at least 8192) enters through two reciprocals, computed by a
serial divider when the fit starts::

    R1 = floor(2^31 / T)        R2 = (R1 * R1) >> 19

With gp, gc and gn the gains of the previous, current and next entry, per component:

========================  ================================  ===========================
Present                   a                                 b
========================  ================================  ===========================
previous and next         ((gn - gp) * R1) >> 18            ((gn - 2 gc + gp) * R2) >> 18
next only                 (2 (gn - gc) * R1) >> 18          0
previous only             (2 (gc - gp) * R1) >> 18          0
neither                   0                                 0
========================  ================================  ===========================

Both are then saturated to 20 bits. The mean gain over the symbol is
``m = sat(gc + ((b * 21845) >> 18), 16)``. When the current entry is absent the whole word is zero,
so the path adds nothing to the mean response and nothing to the interference.

These values follow from the trajectory g(t) = c0 + c1 t + c2 t^2 around the symbol centre, with
c1 = (g(k+1) - g(k-1)) / 2T and c2 = (g(k+1) - 2 g(k) + g(k-1)) / 2T^2. The regenerator uses
t / 4096 and (t^2 - K) / 2^24 as its two basis functions, so a = 4096 c1 and b = 2^24 c2, both
kept with 16 fraction bits. K = 5592405 is the mean of t^2 over the symbol, and 21845 / 2^18
is K / 2^26.

The coefficient word holds the delay in bits 12 to 0, m in bits 44 to 13, a in bits 84 to 45 and b
in bits 124 to 85, each with I below Q.

Impulse builder
---------------

The builder clears A at eight words a cycle and then adds the mean gain of each coefficient entry
at its delay, in list order, saturating to 16 bits after each addition. Each entry takes two cycles (read, then write), so
entries that share a word or a delay add correctly.

Transform engine
----------------

The engine computes 8192-point transforms in seven passes over the work buffers, one radix-2 pass
and six radix-4 passes. Each pass reads one buffer and writes the other, and the first pass always
reads A, so every transform ends in B. It moves four samples a cycle, so a transform takes about
14,400 cycles. Twiddle factors come from a logic table of one octant::

    W(e) = (floor(16384 cos(2 pi e / 8192) + 0.5), floor(-16384 sin(2 pi e / 8192) + 0.5))

The table is generated by ``scripts/gen_twiddle_rom.py``.

The forward transform decimates in frequency. Pass 0 is radix 2 at a stride of 4096 and passes 1 to
6 are radix 4 at strides 1024, 256, 64, 16, 4 and 1. For a sub-transform of length L = R s, the
inputs of a butterfly are ``x_m = X[base + q + m s]``. A radix-4 butterfly forms y0 = a0 + a2,
y2 = a0 - a2, y1 = a1 - j a3 and y3 = a1 + j a3 from a0 = x0 + x2, a1 = x0 - x2, a2 = x1 + x3 and
a3 = x1 - x3. Output m is ``sat(rnd(y_m W(m q 8192 / L), 14 + sh), 16)``.

The inverse transform decimates in time with the passes in reverse order and conjugate twiddles
applied before the butterfly, which uses +j in place of -j. Output m is
``sat(rnd(y_m, 14 + sh), 16)``. It takes positions in ``pos()`` order and leaves natural order.

The shift sh of each pass is fixed per kind of transform:

=====================  ======================  =====
Transform              Shift per pass          Total
=====================  ======================  =====
Forward, signal        1, 1, 1, 1, 1, 1, 1     7
Forward, impulse       1, 0, 0, 0, 0, 0, 0     1
Inverse                2, 1, 1, 1, 1, 1, 1     8
=====================  ======================  =====

The shifts are listed in the order in which the passes run, so the inverse's first pass, radix 4
at a stride of 1, shifts by 2 and its radix-2 pass, the last, by 1. With these shifts a channel of
unit gain gives a response of 8192 on every bin, and the equalizer restores the constellation scale (see Scaling below).

Weight unit
-----------

For each bin, with H the channel response and E = H.I^2 + H.Q^2, the weight unit forms a
normalized reciprocal::

    L   = floor(log2 E)                         (0 when E = 0)
    idx = ((E << (31 - L)) >> 23) & 255         (eight bits below the leading one)
    Rt  = floor(2^24 / (512 + 2 idx + 1) + 0.5)
    g   = ((L + 2) >> 1) + 4
    Wm  = sat((conj(H) * Rt) >> g, 12)

Rt comes from a 256-entry table generated by ``scripts/gen_numeric_tables.py``. The ``resp`` word
of carrier k holds Wm in bits 23 to 0, L in bits 28 to 24 and idx in bits 36 to 29. The relative
error of the weight is below 2^-9, which leaves 256-QAM decisions unaffected.

Equalizer and slicer
--------------------

With Y the received carrier and P = Y Wm, the equalized carrier is
``Z = sat(rnd(P, L - g), 16)`` when L - g is positive and ``sat(P << (g - L), 16)`` otherwise.
The channel state is ``min(((256 + idx) << L) >> 23, 65535)``.

The slicer decides each axis on its own. For M levels per axis (2, 4, 8 and 16 for QPSK, 16-QAM,
64-QAM and 256-QAM) and the constellation's mean power norm (2, 10, 42, 170), the levels are
``lev[i] = floor(4096 (2i - (M - 1)) / sqrt(norm) + 0.5)``. The decision index is the number of
midpoints ``(lev[i] + lev[i+1]) >> 1`` that the value exceeds, and the decision is its level.
Carriers outside FIRST to LAST decide to zero.

In an iteration pass the equalizer walks B word by word and writes the four decisions of each
word to the same address of A. In the output pass it walks the active carriers in frequency
order, reading B at ``pos(k XOR 4096)``, and sends ``{state, Z.Q, Z.I}`` to the carrier output.

Regenerator
-----------

For output sample n the lane constants are t = n - 4096 and v = (t^2 - 5592405) >> 9. For every
path, with its coefficient word and the decision signal x = B[(n - d) mod 8192]::

    dev = sat(((a * t) >> 14) + ((b * v) >> 17), 16)
    p.I = (dev.I x.I - dev.Q x.Q) >> 14
    p.Q = (dev.I x.Q + dev.Q x.I) >> 14
    acc = wrap(sum of p over the paths, 24)
    A[n] = sat(8 r[n] - acc, 16)

where r is the stored sample. The regenerator has LANES lanes (6 in this design) and runs over
ceil(8192 / LANES) groups of consecutive output samples, the last group cut at sample 8191. In
each cycle it reads the coefficient word of one path, forms the window start (n0 - d) mod 8192,
reads the up to four consecutive words of B that hold the window from four different banks, and a
rotation network hands each lane its sample. The products of a and b with the group's base time
and base square are formed once a cycle and shared by all lanes, and each lane adds a small product
for its own offset from the base. This gives exactly the values of the formula with far fewer
multipliers than four full products a lane. The tap and the tap-sample product take two pipeline
stages each, and the accumulator of each lane restarts on the first path of a group, so groups
follow each other without a bubble. With fewer than two paths a group ends before its residuals
can be written, and the regenerator then stalls.

Scaling
-------

The formats above fix the scale of every quantity against the transmitted signal. With X the
unit-power constellation points on the active carriers, the transmitted time signal in work buffer
units is ``x[n] = 16 sum_b X[b] exp(j 2 pi b n / 8192)``. A received sample is one eighth of the sum
over the paths of the path gain at that sample times the delayed signal, plus noise. A path list
entry carries the gain at sample 4096 of its symbol. Under these rules the equalizer gives Z = 4096 X
on a clean channel, and the inverse transform of the decisions gives back x, so the regenerator's
product is in the units of the stored samples.

Schedule
--------

Symbol k is processed when its samples are complete in a slot, list k is complete, and list k+1 is
complete or a stream boundary follows list k. The sequencer then takes a pending configuration as
active and runs the steps one after the other. The table gives the cycles at 6 lanes with 256 paths,
as the unit testbenches measure them.

============================================================  =========
Step                                                          Cycles
============================================================  =========
Reciprocals and fit                                           560
Impulse build, transform, weights                             23,413
Copy, transform, equalize                                     24,689
Per iteration: inverse, regeneration, transform, equalize     386,786
Three iterations, the last equalize being the output pass     1,158,981
Total                                                         1,207,643
============================================================  =========

The sustained workload of the testbench measures 1,207,660 cycles between the last carriers of two
symbols, 17 cycles more than the sum of the steps.

Symbol k may start when the first sample of symbol k+2 arrives and must finish before its last
sample, which leaves 8191 sample periods of 153.125 cycles, or 1,254,250 cycles. The limit on the
figure ``bench_symbol_cycles`` is 1,254,000. The regeneration takes ceil(8192 / LANES) x 256 cycles,
so three iterations need six lanes or more, two need four, and one needs two. Six lanes are used:
eight lanes synthesize to 93,071 cells against the planned 82,000, and six to 87,954, the nearest to
the plan that keeps three iterations.

The sample slot of symbol k is released after its last read, which is the copy when the iteration
count is zero and the last regeneration otherwise. The path macro of list k-1 is released when the
fit of symbol k is done.

Clocks and resets
-----------------

``ck_core`` runs at 714 ps and ``ck_fab`` at 2857 ps, asynchronous to each other. Every crossing
between them is a two-stage synchronizer on a toggle or a reset, or data held stable while a
synchronized toggle says so. In the constraints every path into a first stage of the core link
from the fabric side has a maximum delay of 357 ps, half a core period, and every other crossing
714 ps. The register file moves its request and event toggles in the cycle in which it raises its
down flag, and the core link takes the toggles one core cycle after the down flag. That cycle covers
a difference in arrival of up to a core period less the setup time, the metastability window and the
clock skews, and half a period leaves room for all three.

``rst_core_n`` passes through three plain flops on ``ck_core`` for assertion and release alike.
The second stage clears the registered ``smp_ready``, ``pth_ready`` and ``car_valid``, and the third
resets the core's control registers one cycle later. The ready and valid outputs therefore change
only on clock edges, fall before the logic behind them resets, and rise only after it has left
reset. ``rst_fab_n`` is the fabric's HRESETn, released on a ``ck_fab`` edge, and resets the register
file synchronously. Control registers reset synchronously, since no ASAP7 scan flop has an
asynchronous reset, and datapath registers have none.

Each unit's registers sit behind one clock gate (the kit's ICG cell behind a wrapper), enabled while
the unit is started, busy or in reset. Each SRAM macro has a clock gate of its own inside its
wrapper, enabled by the macro's access (its ``ce``, a read or a write in that cycle), so a macro
sees a clock edge only in a cycle in which it is read or written. Its ``ce_in`` pin still gets the
same enable, so the macro does on each edge what it did without the gate. Between accesses the read
data holds the last word read, where the ungated macro's model turned it unknown, and every
consumer takes read data in the cycle after the read as before. The gates' test enable is
``scan_en``, so every macro is clocked in the shift mode. Release 1.1 added these gates because the
macros' clock pins drew about half of the block's power on the workload while most macros are idle
for most of a symbol.

Test structure
--------------

Every flop except those of the synchronizers is a scan flop, in 16 chains stitched by placement,
one of them for ``ck_fab``. No chain ends on a synchronizer's first stage. The test enable of every
clock gate is ``scan_en``. The scan ports stand in the RTL with their outputs tied low. The stitching step ends each chain
on an AND gate with ``scan_en``, so that ``scan_out`` stays low outside the shift mode as in the
RTL, also where a chain ends on a datapath register that has no reset.

In the ``func`` mode both clocks run at their periods and ``scan_en`` is held low. In the ``shift``
mode both clocks run at 5000 ps and ``scan_en`` is high. Each mode has its own constraints file for
sign-off. The layout flow reads one file with both clocks and ``scan_en`` left free, so that shift
paths are timed and repaired together with the functional ones.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as high, at 62% starting utilization of macros and
cells. The RTL is frozen at commit 130044e, and the outline was fixed then from that RTL's
synthesized area. Since the freeze the outline is an input of the floorplan script, which takes
the die below and reports the utilization that the netlist starts at, so a later change of the RTL
or the netlist cannot move it. The floorplan check fails on any other die.

=============================  ===================================================
Quantity                       Value
=============================  ===================================================
Die                            444.42 x 342.36 um, 152,152 um2
Core                           442.26 x 340.20 um, 150,457 um2 (1.08 um margin each side)
=============================  ===================================================

The outline was derived at the freeze as below. The other figures follow from the outline and the
macros:

=============================  ===================================================
Quantity                       Value
=============================  ===================================================
Macro area                     81,579 um2 (16 of 20.33 x 166.6, 18 of 16.72 x 84, 3 of 16.72 x 42)
Cells synthesized at freeze    11,670 um2
Core area                      (81,579 + 11,670) / 0.62 = 150,400 um2
Core                           442.26 x 340.20 um (rows of 0.27 um, sites of 0.054 um)
North channels                 11.12 um (the remaining width shared by nine channels)
South channels                 12.04 um
Register file gap              32.56 um at the west end of the south row
Logic band                     89.3 um high, between the south row and the north tier
=============================  ===================================================

Two 166.6 um macros cannot stand above each other in 340 um, so the tall macros form one tier
along the north edge: the 12 ``smp`` and 4 ``resp`` macros, with the three ``path`` macros stacked
at its west end. The south row holds the two ``coef`` macros, then B and A, eight banks each. Every
macro has its pins on one long edge, so neighbouring macros stand in facing pairs around a pin
channel, back to back with the next pair. The north tier is mirrored (MX, and R180 for the second
of a pair), so its clock and address pins face the band and its read data, which is slow, leaves at
the channel mouth. The south row keeps R0 (and MY), so its clock pins face the band, and the
1024-bit window bus of B runs up its channels. A pair of 256x128 macros brings 534 pins into its
channel, so the south channels are 12 um wide. Halos keep cells out of the channels, and the logic
band holds nearly all standard cells, with the inputs at the west, the regenerator above B and the
equalizer and carrier output at the east end. The register file sits in the gap of the south row
beside the clock entry.

Pins are placed by side from the committed pin order (``constraints/icic.pins``): samples and path
estimates on the west edge, carriers on the east edge, the register port, resets, interrupt and
scan ports on the south edge, and the clocks at the southwest corner.

Clock tree
----------

``ck_core`` enters at the southwest corner and runs on a buffered trunk on M6 and M7, at twice the
minimum width and spacing and built from SLVT buffers, up into the band and east along its centre
line. Its taps feed local trees. Each macro's clock gate is placed at the band end of its pin
channel, beside the macro's clock pin, before the tree is built, and is balanced as a sink like the
units' gates. The tree builder balances through the clock gates, with every gated net listed. The targets are an
insertion delay of at most 380 ps and a skew of at most 60 ps at the slow corner, over every
register and macro clock pin, so that the block matches both neighbours. The farthest clock pin is
about 600 um of wire from the entry. ``ck_fab`` has its own small tree.

Power grid
----------

The grid has M1 and M2 rails, M5 straps of 0.12 um on a 5.4 um pitch, M6 straps of 0.544 um on a
4.86 um pitch, and two 0.544 um M7 straps per net at each feed column on a 40 um pitch. The SoC
feeds the block at M7 points on that pitch. The first column stands over the path macro stack and
ends at its east edge, so that the stack's current reaches M7 within a few microns. Macros connect
from their M4 pins to the M5 straps. The path macros have M5 straps of their own, 0.312 um wide on
a 2.16 um pitch, which give their current more cuts to M5 and M6. The other macros keep the core's
straps, because denser ones over them block the signals that cross them. The
M6 to M7 vias use a cut pitch of 0.34 um by 0.08 um to keep the deck's via spacing. The static drop
must stay within 2.5% of 0.63 V on each rail at the slow corner, with 3 mW on each 2048x39 and
256x128 macro and 2 mW on each 256x64 macro. The 37 macros take 108 mW together. Signals use M2 to M7, and nothing lies above M7. The set-up script writes a variant of
the kit's technology LEF, RC settings and layer map without M8, M9 and their vias.

Spare cells and decoupling capacitance
--------------------------------------

Release 1.2 adds spare cells and decap to the base layers, so that a later functional fix can be
made in the metal layers alone and the logic band has charge of its own at 1.4 GHz. The function,
the RTL, the pins, the macros and the grid are those of release 1.1.

Spare cells stand in 36 clusters. Blocks of this size usually carry about 1% of their logic cells
as spares, which at the 86,388 placed cells of release 1.1 is about 860. Each cluster holds 28
cells in the mix of the cell types that the netlist uses most (inverters and buffers 32%, scan
flops 10%, AND-OR gates 15%, XOR and XNOR 8%, AND and OR 7%, NAND and NOR 4%), so the 36 clusters
hold 1,008 spares (1.2%):

=============================  ============================================================
Cells of a band cluster        Use
=============================  ============================================================
2 SDFHx1 (LVT)                 registers on ``ck_core``, in the scan chains
3 INVx2, 1 INVx4               inversion, also of a register's QN
1 BUFx2, 1 BUFx4               buffering
3 NAND2x1, 3 NOR2x1            any function
2 AND2x2, 1 OR2x2              enables and resets
2 AO21x1, 2 AO22x1, 1 AO32x1   multiplexers and hold paths, one AO22 for each register
1 AOI21x1, 1 OAI21x1           inverting AND-OR
1 XOR2x1, 1 XNOR2x1            compares and parity
2 HB4xp67                      hold delay, about 39 ps each at FF
2 TIELOx1                      ties, not counted as spares
=============================  ============================================================

The gates are SLVT and the registers LVT, because a metal fix cannot change a threshold and a fix
at 1.4 GHz needs the fast gates. The 33 band clusters stand on a grid of 11 by 3, at a pitch of
40.21 um across and 29.78 um up the band, with the middle row 4.32 um above the band's centre line
so that it keeps clear of the clock taps. A point of the band is therefore within 20.1 + 14.9 um of
a grid point, and every register of the band lies within 40 um (Manhattan) of a band cluster's
centre. The three clusters of the register file gap stand up its middle, about 28 um apart. Each
trades one inverter for a third register, and holds two registers on ``ck_fab`` and one on
``ck_core``. Every register of the block lies within 60 um of a cluster.

Every data input of a spare, and the D input of each spare register, is tied low by one of its
cluster's two tie cells, which stand in the middle of the cluster. Outputs are open. The spare
registers take ``scan_en`` and sit in the chains of their clock like every other flop, stitched by
location, so that a register used in a fix stays testable. Their D loads 0 in the functional mode.
The spare gates, the tie cells and the tie nets are kept from the timing repairs. The spare
registers stay free until the clock tree is built, because the tree builder takes them as sinks,
and are kept from the repairs after it.

A fix with a spare register inverts its QN with a spare inverter. In a gated unit the register
takes the unit's gated clock by moving its clock pin onto the leaf net of the unit's clock gate copy
in its column, or keeps the free-running clock and holds its value through an AO22 on the unit's
enable. A trip of 35 um to a cluster and back costs about 25 ps at SS, so a fix in a unit at 1.4 GHz
should touch only paths with at least 80 ps of setup slack.

Decap takes 30% of the free row area of the band, measured after the repair on global routes. The
other 70% stays for the buffers of the routed timing repair and for fill, and the band's rows are
then a little over half full. The cells are DECAPx10, x6 and x4 in RVT, for their low leakage, and
are placed where the layout tool's analysis of the VDD grid finds the largest drop, before detailed
routing. They are then fixed, so that the router, the routed repair and the fill treat them as
fixed cells. The capacitance of each decap cell comes from a circuit simulation of the kit's
transistor netlists with the kit's models (``make decap-capacitance``):

=============  =====================  ==========================  ==================
Cell (RVT)     Area                   Capacitance at SS, TT, FF   Leakage at SS
=============  =====================  ==========================  ==================
DECAPx10       0.321 um2              4.65, 5.36, 6.38 fF         31 pA
DECAPx6        0.204 um2              2.82, 3.25, 3.86 fF         19 pA
DECAPx4        0.146 um2              1.91, 2.19, 2.60 fF         12 pA
=============  =====================  ==========================  ==================

=============================================  ==============================================
Quantity                                       Value
=============================================  ==============================================
Free band rows after the global route repair   23,792 um2
Decap share                                    30%, 7,138 um2
Decap                                          26,980 cells, 103.4 pF at SS (about 119 pF at TT)
Cells with spares and decap                    132,070, fill and taps left out
=============================================  ==============================================

The cell count stays below the limit of 164,000 cells. Decap leakage is below 1 uW. The spare
registers add about 0.14 mW of clock power. The decap does not change the static drop that sign-off
judges.

First metal fix
---------------

Release 1.3 adds the SYMBOL_DONE event and its enable to the register file, as the interface
specification gives them, in M1 to M4 alone. The base layers, the outline, the pins and the upper
masks (M5 to M7 and V4 to V6) are those of release 1.2. The frozen RTL of 1.2 stays in ``rtl/``,
and the change is a patch in ``eco/`` that ``make`` applies to a copy, with the patched bench and
unit bench beside it. ``flow/fix.tcl`` makes the change on the routed database of 1.2, as ``make``
rebuilds it. It finds every net it needs by query from the register file's registers, its ports
and the pins of the cells that those drive, takes 20 gates and two registers of the two lowest gap
clusters, and routes each net that gains or loses a pin again on M2 to M4.

SYMBOL_DONE and its enable are two ``ck_fab`` spare registers on the free clock. The enable holds its
value through its next-state logic, which equals the RTL's register behind the settings clock gate,
because that gate is open whenever the reset or a write is. Both registers stay in their scan chain
as placed. The read data of bit 4 gains the two new registers at their addresses, bit 0 gains the ID
term that bits 18 to 20 and 26 to 28 take, and ``irq`` gains the new pair. A spare hold
cell delays the fix's tap on ``ahb_hwdata[4]``, so that the port's hold need stays that of 1.2. The
fix's final netlist is proved equal to a synthesis of the patched RTL. The change plan, its review
(DR-39 to DR-45) and the runs are in ``runs/metal_fix.rst``.

Sign-off
--------

Release 1.4, commit ed41179, is signed off for its own level. Its release run gave SIGNOFF PASS for
the second fix's layout, with the ``frozen`` check against the final layout of 1.3, and the
project's own checks passed on it. Release 1.3, commit 770416e, is signed off. Its release run gave SIGNOFF PASS for the fix's layout,
with the ``frozen`` check against the final layout of 1.2, and again for 1.2's layout, and the
project's own checks passed on both. Release 1.2 is signed off at commit 0c35406. The release run
of the sign-off command on that commit's final layout, rebuilt from a clean checkout with the
default build folder, passed every check with nothing open, with the spare cells and decap in the
layout, and the project's own checks passed on the same layout, the spare and decap figures of this
specification among them. The runs and their figures are in the run records
(``runs/metal_fix2.rst`` for release 1.4, ``runs/metal_fix.rst`` for release 1.3, ``runs/spare_cells.rst`` for release 1.2,
``runs/sram_clock_gates.rst`` for release 1.1 and ``runs/signoff_head.rst`` for release 1.0.1).
