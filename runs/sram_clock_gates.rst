SRAM clock gates (release 1.1)
==============================

The sign-off power check of the 1.0 layout gave 285.8 mW on the workload at SS. Its per-instance
table (``power/instances.tsv`` of the release run of 60ddb7f, split by ``scripts/power_table.py``)
showed that every macro drew the same 3.77 mW of internal power, its clock pin's 1.345 pJ on each
edge at 1.4 GHz, whether it was accessed or not. The macro clocks ran ungated in every cycle, while
the RTL workload run (``make duty``) found the 37 macros clocked on 3.135 macros' worth of cycles
on average. Each SRAM wrapper now clocks its macro through the project's clock gate wrapper, enabled
by the macro's own ``ce``, with ``scan_en`` as the test enable.

Change review
-------------

The change was written as a short plan and given, with the specification, to a reviewer who had no
part in it. The review found that the kit's ICGx1 cannot drive a macro clock pin (184.6 ps and a
370.7 ps edge into 26 fF at SS) and that the plan's tree would then miss insertion, skew, read setup
and macro hold, that the clock tree script could not run as it stood, that the plan's argument for
held read data rested on X in a two-state build, and that its energy per edge was misstated. Those
are DR-24 to DR-28 in the design review, each with its fix and its test. The enable timing, held
read data, the first access after reset, scan shift and the four-state check found no fault.

The tree builder of the layout flow puts a clock buffer on each one-sink gated net, unlike
OpenROAD's, so each gate drives one BUFx12f (a BUFx24 for the path macro farthest up its channel).
The clock tree step now fails unless every macro gate drives exactly one buffer that drives its
macro.

Layout runs
-----------

Two layouts were judged with sign-off's slack check before the record run.

==========================================  ===========  ===========  =========
Figure                                      1.0.1        first        second
==========================================  ===========  ===========  =========
Router setup WNS after the ECO              +18.8 ps     -2.4 ps      -2.7 ps
Router hold WNS at FF after the ECO         +8.1 ps      +9.6 ps      +14.1 ps
Sign-off setup, worst mode at SS            +29.1 ps     +9.4 ps      +9.2 ps
Sign-off hold, worst mode at FF             +1.9 ps      +3.2 ps      +8.85 ps
Insertion delay, skew at SS                 336.2, 28.8  343.9, 32.5  344.0, 32.5
Power on the workload                       285.8 mW     155.5 mW     155.7 mW
==========================================  ===========  ===========  =========

The first layout's worst setup path runs between registers of the impulse builder, from a clock
gate copy in column 3 to one in column 6, and touches no macro. The worst ENA path of a macro gate
had +95.8 ps (u_wkb_bank6), where the review had estimated about +6 ps for u_coef1 on the 1.0
layout (it read +111.7 ps). The clock edge at the path macro farthest up its channel was 86.2 ps at
SS, behind the BUFx24 that the tree builder put there, against 96 ps behind the channel buffer of 1.0. The worst hold at FF stayed on the register port's input paths
(``ahb_haddr`` to ``u_regfile.phase_address``), which sign-off read 6.6 ps below the router's
extraction (+3.2 ps against +9.8 ps). The routed ECO's hold margin was raised from 5 ps to 13 ps
for the second layout, which rerouted 5,637 nets instead of 2,109 and gave +8.85 ps at sign-off,
above the 5 ps that the SoC's flat timing may need.

The die, the pin order, the macro places and the grid are unchanged: the final DEF's DIEAREA, PINS
section and 37 macro placements, and the power grid DEF's SPECIALNETS, equal those of the release
run of 60ddb7f. ``make views`` wrote an abstract LEF equal to the committed one of 1.0.1 byte for
byte, so its PIN sections (256 pins, 2,090 lines) and its outline (444.42 by 342.36 um) are
unchanged::

    awk '/^  PIN /,/^  END /' views/icic.lef (1.0.1) against the new build/views/icic.lef
    2090 lines each, diff empty; cmp of the whole files: equal

Clock duty on the workload
--------------------------

``make duty`` runs the workload (``+test=workload``) on the RTL with a counter bound to every SRAM
wrapper, over the window that sign-off's power check counts (40,035 to 902,304 ns, 1,207,660 cycles
of ``ck_core``). A macro's duty is its cycles with ``ce`` high over the cycles run, which with the
gate is the share of clock edges that reach it.

=====================================  ===================  ==============
Macros                                 Cycles clocked       Duty
=====================================  ===================  ==============
``smp`` slot 1, each of 4              8,192                0.68%
``smp`` slots 0 and 2, each of 8       0                    0.00%
``path`` 0, 1, 2                       512, 768, 512        0.04 to 0.06%
``wka`` banks, each of 8               16,442 to 16,454     1.36%
``wkb`` banks, each of 8               316,281 to 316,496   26.19 to 26.21%
``coef`` 0                             0                    0.00%
``coef`` 1                             1,049,600            86.91%
``resp``, each of 4                    9,896 to 9,897       0.82%
All 37, summed                                              3.135
=====================================  ===================  ==============

The workload is the sign-off bench's sustained run of one measured symbol, so the sample slots and
the coefficient macros that this symbol does not use show no access at all. The sum, 3.135 macros,
at 3.77 mW each gives 11.8 mW, which is what the power check found for the macros' internal power.


Power before and after
----------------------

The table splits the power check of each release run by ``scripts/power_table.py``: the limits'
assumed macro power, the macros' own Liberty power from ``power/instances.tsv``, and the check's
combinational, sequential and clock figures. The macros' figures rest on their typical-only views
and on the limits' assumed 3 mW per 2048x39 or 256x128 macro and 2 mW per 256x64, so they are
estimates.

==============================================  ==============  ==============
Part, sign-off workload at SS                   1.0.1           1.1
==============================================  ==============  ==============
Assumed macro power of the limits (37 macros)   108.0 mW        108.0 mW
Macros' internal power from their Liberty       139.4 mW        11.8 mW
Macros' switching and leakage                   5.4 mW          5.2 mW
Combinational cells                             18.4 mW         16.2 mW
Registers                                       9.2 mW          8.9 mW
Clock tree buffers and gates                    5.4 mW          5.6 mW
Total                                           285.8 mW        155.7 mW
Leakage of all standard cells, in the rows      2.8 mW (2.3     2.6 mW (2.2
                                                SLVT)           SLVT)
==============================================  ==============  ==============

By group, the macros' internal power fell from 45.2 to 0.10 mW (``smp``), 15.1 to 0.12 mW
(``resp``), 30.1 to 0.41 mW (``wka``), 30.2 to 7.91 mW (``wkb``), 7.5 to 3.27 mW (``coef``) and
11.3 to 0.01 mW (``path``). The 37 macro gates draw 0.02 mW and the 37 buffers behind them 0.09 mW.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran on the second layout, after ``make views``
and ``make views-update`` had committed its Liberty models. The command gave SIGNOFF PASS, 29 passed
with the record check not applicable, and wrote ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed     setup_slack_ns=0.009156  hold_slack_ns=0.00885
  PASS  power        4 of 4 items passed       power_mw=155.69
  PASS  ir           2 of 2 items passed       VDD 1.90%, VSS 1.88% (12.0 mV)
  PASS  lvs, drc, routing, electrical, gatesim, mutants (28 of 30, 18 of 20), and the rest
  SIGNOFF PASS icic: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst drop moved from ``u_wka_bank7`` (14.9 mV) to a clock buffer of the tree (12.0 mV). Of the
project's own checks, all passed but the equivalence of the final netlist with the placed one. The
first step, the placed netlist against the RTL, passed in 157 s. The second ended INCONCLUSIVE
(unmatched-registers): with the gates read as cells, the equivalence tool took none of the tree
builder's 36 copies of the units' clock gates as a partner, where on the 1.0 layout it had taken all
37. The job now reads each library clock gate as the enable of what it clocks, and with that it
proved the final netlist equal to the placed one register by register in 3 s (the first step took
144 s in that run). Its check on a broken
copy, one AND gate made an OR gate, now requires the verdict NOT-EQUIVALENT: on an earlier layout
that copy had ended INCONCLUSIVE, which the old check took as the expected failure.


CI's layout gate
----------------

A CI dry run of b824203, the commit with the figures of the record run, failed at the layout gate:
the router's own extraction after the routed ECO reads -2.7 ps of setup in func mode at SS, on the
impulse builder path ``u_impulse.result_word[6]`` to ``u_impulse.result[91]``, between the builder's
gate copies in columns 3 and 6. Sign-off's extraction and timer read +9.2 ps on the same layout, and
the router's extraction holds about 12% more wire capacitance than sign-off's (``runs/views.rst``).
The ECO, with its 12 ps setup margin, did not close the path in the router's view. The gate fails on
any negative slack that ``signoff/pending`` does not list, so the row ``flow_func_slow_setup`` stands
there with its figure. The sign-off command does not read rows under the project's own keys. The
release run that had started on b824203 was stopped in its DRC step, 25 minutes in, and started
again on 4484056, which adds only that row.

Release run of 4484056 (release 1.1)
------------------------------------

The run repeated the README's command exactly: a clean clone of 4484056 with the locked files beside
it, ``build/`` created by the run as a plain folder inside the clone, no ``BUILD`` given, ``make
signoff SIGNOFF_FLAGS=--release`` with the Makefile's default of 4 sign-off jobs, then ``make
views``. The sign-off and the own checks took 1 h 30 min, on a machine shared with CI's dry run for
part of it. The command's lines::

  PASS  lock, rebuilt (3 of 3), size, design, structure, bench, coverage, equiv, lvs, placement
  PASS  crossings, electrical, parasitics, corners, rtl, grid, constrained, clocks, exceptions, sdc
  PASS  slack        36 of 36 items passed     setup_slack_ns=0.009156  hold_slack_ns=0.00885
  PASS  gatesim, macros
  PASS  power        4 of 4 items passed       power_mw=155.69
  PASS  routing
  PASS  ir           2 of 2 items passed       VDD 1.90%, VSS 1.88% (12.0 mV)
  PASS  mutants      2 of 2 items passed       28 of 30, 18 of 20
  PASS  drc          3 of 3 items passed       gds/wires: 0 missing, gds/cells: 0 differ
  PASS  goals, record (20 of 20)
  N/A   frozen, antenna, levels, faults
  SIGNOFF PASS icic: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the record run's, and the final GDS equals the record run's byte for byte.
Every one of the project's own checks passed, and so did the three checks of the views:

======================  ======================================================  ========
Check                   Result                                                  Verdict
======================  ======================================================  ========
SLVT share              22.76%, limit 35%                                       pass
Floorplan and scan      die as frozen, 62.07% at the start, macros, pins,       pass
                        keep-outs, layers, 16 chains
Clock tree at SS        insertion 344.0 ps (380), skew 32.5 ps (60), over       pass
                        10,296 registers and 37 macro clock pins
GDS layers              no shape above M7                                       pass
Scan chains             16 chains hold all 10,458 scan flops, each gated        pass
Scan shift              16 chains shifted 718 bits each                         pass
Four-state reset        every control output known after reset                  pass
Equivalence             placed netlist = RTL (134 s), final netlist = placed    pass
                        netlist (3 s)
Flat constraints        ``func`` and ``shift``                                  pass
LEF against final DEF   outline, 256 pins, layers and shapes                    pass
Liberty against block   20 interface slacks 0.44 to 3.30 ps below sign-off's    pass
======================  ======================================================  ========

``make views`` built every view, and its LEF equals the committed one. CI's script passed on
4484056 from a clean clone with an empty HOME, 13 steps in 25.4 minutes, the stream, its broken DEF
and the sign-off LVS in ``build/`` among them.
