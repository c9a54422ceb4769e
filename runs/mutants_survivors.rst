Mutant survivors
================

Second mutant run
-----------------

The second mutant run (RTL at f530d7b) caught 25 of the 30 mutants drawn over all modules, one short
of the 85% bar, and 15 of 20 in control logic. Two survivors pointed at weak checks of the bench:

* The reset value of the core's flush register, inverted, sends a spurious flush once the register
  link comes back after a reset. The fabric reset of the fab_reset run came when the latest symbol
  was already the stream's last, so a spurious stream boundary changed nothing.
* The pending set taken while the sequencer waits, instead of at the next symbol start, shows only
  as PENDING falling early, which no run checked.

The fabric reset now comes during the input of symbol 1, after list 1 is complete, and every run
requires PENDING to stay 1 after an apply until a symbol can start. The bench also checks ``irq``
against EVENTS and IRQ_ENABLE in every fabric cycle and reads every register during each core
reset. The expected carriers did not change.

==============  ==========  ==========
Draw            f530d7b     9378742
==============  ==========  ==========
all modules     25 of 30    27 of 30
control logic   15 of 20    16 of 20
==============  ==========  ==========

Survivors at the RTL freeze
---------------------------

With the RTL frozen at 130044e and the bench of eeaa2f5, the sign-off mutant check (default seed)
left these seven survivors::

    survivor 20 (all): rtl/icic_regen_writer.sv:189: 'index == 5'(k + 3)' stuck at 0 as the condition of 'picked[i] = hold[k];'
    survivor 23 (all): rtl/icic_fft_butterfly.sv:153: bit 1 of a constant inverted in 'value < -19'sd32768'
    survivor 29 (all): rtl/icic_reset.sv:25: u_reset.released stuck at 0 in '~released', in the logic of u_car_out.port_clear
    survivor 94 (control): rtl/icic_path_in.sv:136: u_path_in.waking stuck at 1
    survivor 105 (control): rtl/icic_fitter.sv:197: u_fitter.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_fitter.select
    survivor 106 (control): rtl/icic_core_link.sv:195: u_core_link.take_apply inverted as the condition of 'end else if (take_apply) begin', in the logic of u_core_link.pend_first
    survivor 107 (control): rtl/icic_sample_in.sv:239: u_regen.g_lane[0].u_lane.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_sample_in.ev_framing

Three of them now fail a run. Each check was seen to fail on a copy of the RTL outside the
repository in which that mutation alone was switched on, and the runs pass on the clean RTL.

**23, saturation bound of the transform.** The bound moves from -32768 to -32766 in the real part
of one butterfly output (output 1, the ``a1 - j a3`` term), so a value of exactly -32767 there leaves
as -32768. No case came near the bound. The second stream of the ``flush`` case now runs on a static
channel of four paths at delays 0 to 3 with gains (I, Q) of (-16384, 0), (0, -16384), (16384, 0)
and (0, 16382). The last pass of the impulse transform then forms -8192 - 8192 - 8192 - 8191 in
the real part of output 1, and the channel state of the carriers near 6144 changes from 32704 to
32768. A first channel that reached -32767 in output 0 at DC failed on a copy with every bound
moved, but passed the drawn mutant, which sits in output 1 alone. Found on the sign-off mutant
build and on the copy::

    BENCH FAIL flush: symbol 4 carrier k=6144: expected car_data 7fc004f7052d (csi 32704, Q 1271, I 1325) car_last 0, seen 800004f40529 (csi 32768, Q 1268, I 1321) car_last 0

**106, FIRST of the pending set.** With the apply inverted for ``pend_first`` only, the field is
loaded when the link's gate opens for an event and not at the apply. Every case ran the reset value
688, so the field never changed. The ``config`` case now runs carriers 1000 to 7000, and the first
carrier of symbol 0 comes out at 688::

    BENCH FAIL config: symbol 0 carrier k=1000: expected car_data 05c4fa0410d8 (csi 1476, Q -1532, I 4312) car_last 0, seen 07e40e850f33 (csi 2020, Q 3717, I 3891) car_last 0

**107, FRAMING at a core reset.** Without its reset the FRAMING event register takes the framing
error that is found in the last cycle before the core logic enters reset. A core reset of several
edges clears the event collector for one more cycle, so only a reset of one ck_core edge lets the
event through. The register run now sends an early ``smp_last`` so that it is taken two edges after
a one-edge low pulse on ``rst_core_n``, and requires EVENTS to show FRAME_CUT alone. The bench also
requires the ready and valid outputs to be low after the third and fourth edge of such a pulse::

    BENCH FAIL registers: EVENTS after the one-edge core reset in the cycle of an early smp_last: read 0x018 gave 0000000a, expected 00000008 under mask ffffffff

The other four cannot change any port at this size.

**20, residual writer tail.** With six lanes every group starts at an even sample (6g), so the
words after the first word of a group always start at lane 2. ``hold[1]`` is picked only for a word
that starts at lane 1, which needs a group start of 3 mod 4, and only odd lane counts give one. An
extra bench at 5 or 7 lanes cannot help. The mutants are inserted into the design as it is
elaborated at its default of six lanes, and that netlist has no LANES parameter to set, so such a
bench would not build in the mutant check. The specification also fixes six lanes, so no extra
bench was added.

**29 and 94, clock gate enables held on.** Mutant 29 holds ``port_clear`` high in the enable terms
of the sample and path input gates, and mutant 94 holds ``waking`` high in the path input's. Both
keep the gate open. Every register behind these gates either changes only under a term that is
itself in the enable (a head entry, a symbol event, a flush, a fit load or release, a read), or is
loaded freely and read only under a valid flag that is in the enable. The ready outputs are set
again to the value they already hold, because ``port_clear`` is followed by the reset and by
``waking``, which keep the gate open until the ready value is final. The extra clock edges only
cost power.

**105, coefficient macro select.** ``select`` is loaded in every cycle in which the fitter's gate is
open, instead of at ``start`` alone. Its source, the sequencer's ``coef_select``, changes only when
a symbol is launched from IDLE, and the sequencer waits in FIT until the fitter is done, so every
extra load writes the value that ``select`` already holds.

==============  ============================  ============================
Draw            bench eeaa2f5, RTL 130044e    bench aa9e1f3, RTL 130044e
==============  ============================  ============================
all modules     27 of 30                      28 of 30
control logic   16 of 20                      18 of 20
==============  ============================  ============================

Both columns come from ``signoff run signoff/icic.toml --only bench,coverage,mutants`` with the
default seed. The checks of 23, 106 and 107 were first seen to fail on a mutated copy with the
bench's own runs (flush, config and registers). The extended idle-port check for a one-edge reset
was seen to pass on the clean RTL only, because every mutation that breaks it also breaks the same
check at the power-on reset, which comes first.

The four survivors settled
--------------------------

The mutant check at 4ea0c17 (RTL 130044e, default seed) still caught 28 of 30 and 18 of 20 and left
survivors 20, 29, 94 and 105. None of them changes a port of the block, and the sign-off bench may
not reach inside the design, so it cannot fail on them and the sign-off figures still count them.
Each is now settled either by a unit testbench that sees the changed state or by a proof with the
equivalence tool that no output changes.

=========  ============================================  ==============================================
Survivor   Settled by                                    Seen on the mutated copy
=========  ============================================  ==============================================
20         proof, ``make equiv-mutants``                 equivalent (exit 0) after 1 s
29         idle clock gate check, top unit bench         gates of sample and path input open 100 times
94         idle clock gate check, top unit bench         gate of the path input open 100 times
105        fitter unit bench                             both fits write the other coefficient macro
=========  ============================================  ==============================================

**20.** ``tools/equiv/mutant.sh`` copies the RTL into the build folder, applies the mutation to the
copy and proves it against the frozen files. For 20 it takes the residual writer alone, elaborated
at the six lanes of the design, with every output of the unit compared, from eight cycles of reset.
The group start of the writer only moves in steps of six from zero, so the pick that the mutation
removes is never made. The equivalence tool found the two equal (exit 0) after 1 s. The same script
fails on a copy that drops the pick of ``hold[3]`` for residual 1 instead of 2 (``20-check``), which
every later word of a group needs. The tool answered not equal (exit 1) after 1 s, and the top unit
bench fails on that copy::

    ERROR cycle 106769: carrier 0 is 000f80898f5be, expected 000f809bcf62c

``make equiv-mutants-broken`` repeats that check. The tool's own lines are kept in
``tools/equiv/mutant_proofs.rst``.

**29 and 94.** The specification opens a unit's clock gate only while the unit is started, busy or
in reset. The top unit bench (``tests/units/top``) now counts the edges of the twelve gated clocks
of the core domain for 100 cycles after the last carrier of each run, when every unit is idle, and
fails on any edge. Its three runs pass on the frozen RTL. The smoke run fails on a copy with 29::

    ERROR: the clock gate of u_sample_in opened 100 times in 100 idle cycles
    ERROR: the clock gate of u_path_in opened 100 times in 100 idle cycles

and on a copy with 94 with the second line alone. The check reaches inside the design, so it stays
in the unit bench, which runs on the RTL only and never on a netlist. Proofs were tried too, with
the reset and the input units kept, every other unit a black box and the RAM pins held at zero
while a RAM is idle. The equivalence tool ended without an answer for both (exit 2 after 257 s for
29 and 261 s for 94, of a 300 s budget), having found no relation between the registers that holds
from reset. With a budget of 1200 s the job for 94 gave up the same way after 735 s. On check copies with mutants 100 and 104 of the same draw, which the sign-off bench
catches, the same jobs answered not equal after 4 s and 3 s.

**105.** The fitter's unit bench changes ``cf_sel`` in the cycle after ``start``, which the
sequencer never does, and requires the coefficients in the macro chosen at start. On a copy with
105 it fails both fits::

    coef[0]: 428 of 256 entries differ, 559 cycles

(the count includes the words written into the other macro). A proof with the sequencer and the
fitter kept ended without an answer (exit 2 after 255 s of 300 s), and two more jobs ended the same
way. After a core reset the mutant's ``select`` holds the sequencer's reset value while the frozen
one keeps its last value, and the two agree again at the next start, so the relation that a proof
needs holds only under a condition. The check copy with mutant 8 answered not equal after 95 s.

Saturation of the transform
---------------------------

The record of 23 left the transform's saturation bound reached in one butterfly output only.
``model/saturation.py`` runs every case through the model and takes each pass's butterfly outputs
before they saturate. For each mode, pass, output, part and sign it reports whether a value goes
beyond the bound (X) or stands one step inside it (e, 32766 or -32767). It fails unless every
output of a radix-4 pass goes beyond both bounds in both parts, since those 16 comparisons are the
butterfly's saturation logic. ``make test-model`` runs it. It fails on the cases before this change
and on the qpsk and flush cases alone.

Two symbols were changed and no run gained a symbol. Symbol 2 of fab_reset runs on a static channel
of 32 strong paths, 16 of them found by a search over the points that the script reports and 16 in
pairs 4096 samples apart with opposite full-scale gains. It carries one carrier value and has two
full-scale tones added to its samples. Symbol 1 of qam16 carries only 16-QAM corners, with the signs
of two tones across the carriers, on the case's channel at half amplitude. The details are in the
cases' README. The runs pass on the RTL, so its saturation agrees with the model's at every point
reached.

=======================================  ===========  ==========
Figure                                   Before       After
=======================================  ===========  ==========
points beyond the bound, of 312          1            176
comparisons beyond the bound, of 16      1            16
comparisons one step inside, of 16       2            10
=======================================  ===========  ==========

The script's table for the cases of this record (outputs re+ re- im+ im-)::

    signal   pass 0  radix 2  ....  ....
    signal   pass 1  radix 4  XXXX  ....  ....  ....
    signal   pass 2  radix 4  ....  XXXX  ....  XXXX
    signal   pass 3  radix 4  XXXX  XXXX  XXXX  ....
    signal   pass 4  radix 4  XXXX  XXXX  XXXX  ....
    signal   pass 5  radix 4  XXXX  XXXX  XXXX  XXXX
    signal   pass 6  radix 4  ...X  .XX.  XXXX  XXXX
    impulse  pass 0  radix 2  ....  XXXX
    impulse  pass 1  radix 4  XXX.  XXXe  XXXX  XXXX
    impulse  pass 2  radix 4  XXXX  XXXX  XXXX  XXXX
    impulse  pass 3  radix 4  XXXX  XXXX  XXXX  XXXX
    impulse  pass 4  radix 4  XXXX  XXXX  XXXX  XXXX
    impulse  pass 5  radix 4  XXXX  XXXX  XXXX  XXXX
    impulse  pass 6  radix 4  XXXX  XXXX  XXXX  XXXX
    inverse  pass 0  radix 4  ....  ....  ....  ....
    inverse  pass 1  radix 4  ....  ....  ....  ....
    inverse  pass 2  radix 4  ....  ....  ....  ....
    inverse  pass 3  radix 4  ....  ....  ....  ....
    inverse  pass 4  radix 4  XXXX  ....  XXXX  ....
    inverse  pass 5  radix 4  ....  .XXX  ....  .X.X
    inverse  pass 6  radix 2  .X..  .X..
    points beyond the bound: 176 of 312; comparisons reached: 16 of 16, at one step inside: 10 of 16

These points are not reached by any case:

* Output 0 of the first forward pass (radix 2) in the signal and impulse transforms is half the sum
  of two 16-bit values and cannot pass either bound.
* Output 1 of the first signal pass needs two inputs near full scale with opposite signs. Eight
  times a 12-bit sample stays within 16,384, so only a residual can give them, and no residual of
  the cases comes near full scale.
* Inverse passes 0 to 2 cannot pass the bound for any input. A decision is at most 4712 in each
  part (the outer 256-QAM level), which bounds these passes at 4712, 13,328 and 26,656.
* Inverse pass 3 is bounded at 32,763 with QPSK decisions, so it needs the decisions of 64 carriers
  in phase in a larger constellation. The corner symbol of qam16 reaches passes 4 to 6 only, because
  its peaks are clipped.
* The other 60 points (2 of impulse pass 1, 33 of signal passes 1 to 6, 19 of inverse passes 4 and
  5 and 6 of the last inverse pass) need other phases of a saturating symbol. A further symbol would
  add about 110,000 cycles to a run, and every comparison is reached already.

A mutation of a low bit of a bound, as 23 was, is caught only where a value stands one step inside
that bound, which 10 of the 16 comparisons now see.

Run time of the bench
---------------------

Nearly all of the time goes into the design itself. A profile of the workload run put about 5% into
the testbench and its scheduling and the rest into the RTL, led by the regenerator's lane products,
so the runs were shortened by simulating fewer cycles, not by a cheaper harness. Three runs held
most of the cycles:

* The workload processed symbol 0 with three iterations only to reach symbol 1, whose last carrier
  gives the measured time. Symbol 0 now runs without iterations, and the three-iteration set is
  applied while symbol 0 is processed. Symbol 1 is still processed right after symbol 0 with 256
  paths and three iterations, and the figure is unchanged at 1,207,660 cycles.
* The lists case used lists of 256, 16, 64 and 200 entries, and the regenerator time grows with the
  list length. It now uses 96, 16, 64 and 80 entries, with the same tracks appearing, ending and
  falling beyond a shorter list, and list 3 still reuses the memory of a longer list 0. Lists of
  256 entries stay in the workload.
* The stalls case used 64 paths and now uses 32, with the same random back-pressure on every port.

The times below are the CPU seconds that each run reports in the sign-off bench check, before
(bench eeaa2f5) and after (bench f4a5aa7, first column; bench aa9e1f3, second column). The machine
was shared with other jobs, and runs whose cycles did not change moved by up to 90% between the
checks.

==========  ==============  ==============  =========  =========  =========
Run         Cycles before   Cycles after    Before s   After s    After s
==========  ==============  ==============  =========  =========  =========
workload    2,426,165       1,265,795       31.6       14.2       19.9
lists       1,078,365       694,763         10.5       6.7        11.0
stalls      556,779         427,229         4.4        3.1        5.4
fab_reset   326,450         326,450         2.0        2.6        2.9
flush       288,365         288,349         1.2        1.4        1.2
core_reset  239,760         239,760         1.0        1.4        1.0
qpsk        221,161         221,161         1.6        1.9        2.4
qam16       221,161         221,161         1.2        1.3        1.5
qam64       221,161         221,161         1.2        1.1        2.2
config      221,161         219,529         1.6        1.1        1.7
framing     154,538         154,538         0.6        1.1        0.6
registers   3,577           3,825           0.0        0.0        0.0
total       5,958,643       4,283,721       57.1       36.0       49.9
==========  ==============  ==============  =========  =========  =========

The bench check's own notes were::

    note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow     (eeaa2f5)
    (no note, 36 s)                                                                 (f4a5aa7)
    note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow     (aa9e1f3)

The 40 s bar is met on a lightly loaded machine only. The workload alone takes 14 to 20 s, and it
cannot be shortened further without measuring less than a full symbol of 256 paths and three
iterations.

Shorter lists and stalls runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more runs were shortened without dropping what they test. The lists case runs lists of 48, 16,
32 and 40 entries instead of 96, 16, 64 and 80, with the tracks that appear and end moved into the
shorter lists (20 to 27 appear in list 3, 28 to 31 end after list 2). The lengths still fall and
rise, tracks of list 0 still fall beyond list 1, and list 3 still reuses the memory of the longer
list 0. The stalls case runs 16 paths instead of 32 under the same random back-pressure. Lists of
256 entries stay in the workload, and the lists case keeps all three long delays. The saturation
symbol of fab_reset adds 21,920 cycles to that run.

The times below are the least CPU seconds of three runs of each bench, before (bench and cases of
4ea0c17) and after (3798a92), taken in turn on one machine. Other jobs shared it (load 4 to 9), and
runs whose cycles did not change still moved by up to 0.2 s between the two sides.

==========  ==============  ==============  =========  =========
Run         Cycles before   Cycles after    Before s   After s
==========  ==============  ==============  =========  =========
workload    1,265,795       1,265,795       11.63      11.39
lists       694,763         530,365         4.90       3.19
stalls      427,229         357,705         2.56       1.72
fab_reset   326,450         348,370         1.62       1.83
flush       288,349         288,349         1.03       1.06
core_reset  239,760         239,760         0.86       0.83
qpsk        221,161         221,161         1.11       1.06
qam16       221,161         221,161         1.15       1.08
qam64       221,161         221,161         1.09       1.06
config      219,529         219,529         1.06       1.04
framing     154,538         154,538         0.55       0.55
registers   3,825           3,825           0.01       0.01
total       4,283,721       4,071,719       27.6       24.8
==========  ==============  ==============  =========  =========

The sign-off bench check gave no note on its 40 s in either run, and its coverage and mutant figures
did not fall.

==================  ===========================  ===========================
Figure              4ea0c17                      4bf6a32
==================  ===========================  ===========================
lines               99.61% (3330 of 3343)        99.61% (3330 of 3343)
branches            99.36% (2003 of 2016)        99.40% (2004 of 2016)
all modules         28 of 30                     28 of 30
control logic       18 of 20                     18 of 20
==================  ===========================  ===========================

The branch gained is the channel state's clamp at the largest exponent of the equalizer, which the
saturation symbol reaches. ``make test`` passed at 1dd1f71 with the same figures, and its sign-off
bench check measured 31 s for the twelve runs.
