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
