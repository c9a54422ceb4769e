Whole sign-off runs with the reworked grid
==========================================

Two whole runs of ``make signoff`` were made from clean checkouts of the repository, each with a
fresh build folder and ``SIGNOFF_FLAGS=--record``. The RTL is the frozen RTL of 130044e in both.
Both were started with an absolute build folder outside the clone, ``make signoff
BUILD=/var/cache/icic/rel`` for c7693d5 and ``BUILD=/var/cache/icic/rel2`` for c7f7357, so the GDS
stream read the technology LEF and kept its vias. The README's own command, with the default
relative ``build/``, was not run on these commits.

First run, c7693d5
------------------

The first run had the reworked power grid (``ir_drop.rst``) and the routed ECO's setup margin of
5 ps::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.000125 ns (at least 0), pth_data[24] to u_path_in.head_data[24]$_DFFE_PP_/D;
          1 of 24197 endpoints miss, by 0.000125 ns in all
  FAIL  ir           2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row icic:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row icic:ir:drop/VSS: remove the row
  SIGNOFF FAIL icic (not signed off): 26 passed; failed: ir, slack

The drop itself passed (2.31% and 2.37%), and only the stale pending rows failed. The flow had
timed the port path at +6.0 ps. Sign-off's own extraction put the reference arrival of the
``ck_core`` ports 7.4 ps later (342.7 ps against 335.3 ps), and four hold buffers on ``pth_data[24]``
left no room. The command's failure also stopped ``make signoff`` before the project's own checks.

Three changes followed: the routed ECO keeps 12 ps of setup in hand (f6a5e4f), the stale rows left
``signoff/pending``, and ``make signoff`` runs the project's checks whatever the command's verdict
(c7f7357).

Second run, c7f7357
-------------------

::

  PASS  lock, size, design, structure, bench, crossings, equiv, placement, coverage, grid, lvs, rtl
  PASS  power        4 of 4 items passed       power_mw=287.3
  PASS  macros       15 of 15 items passed
  PASS  ir           2 of 2 items passed       ir_drop_pct=2.372
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed     setup_slack_ns=0.008598  hold_slack_ns=0.003811
  PASS  corners, parasitics, gatesim, clocks, constrained, exceptions, sdc, routing
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed       315 of 1575 windows; 157,851 markers in 15 stock rules
  PASS  goals        3 of 3 items passed
  N/A   frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS icic: 28 passed

The record check wrote ``runs/signoff.csv`` and compared nothing, as it does under ``--record``.

The project's own checks then ran on the final layout. Two of them could not compile the final
netlist, because the fill places filler cells that have no simulation model. The final and
scan-test netlists are now written without taps and fillers (the commit after c7f7357). The final
DEF and database written again with that change are identical to those of the run, byte for byte,
and the checks were run again on that build:

======================  ======================================================  ========
Check                   Result                                                  Verdict
======================  ======================================================  ========
SLVT share              24.24% of cells, limit 35%                              pass
Floorplan and scan      utilization, keep-outs, pin sides, macros, chains       pass
Clock tree at SS        insertion 338.9 ps (380), skew 28.2 ps (60)             pass
GDS layers              no shape above M7                                       pass
Scan chains             16 chains hold all 10,458 scan flops                    pass
Scan shift              16 chains shifted 718 bits each                         pass
Four-state reset        9 of 16 ``scan_out`` bits unknown in 400 core cycles    fail
Equivalence             placed netlist = RTL, final netlist = placed netlist    pass
======================  ======================================================  ========

The four-state check of the netlist fails on ``scan_out``. Nine chains end on datapath registers,
which have no reset, so their outputs carry unknown values in functional mode. Every other control
output is known from the first cycle after reset, and the check passes on the RTL, where
``scan_out`` is tied low. It stays in ``signoff/pending`` as ``reset_x_netlist``. Ending each chain
on a reset register, or gating ``scan_out`` with ``scan_en``, would clear it.

The GDS streamed again differs in bytes from the one that the command judged. Its DEF is the same,
and the difference was not examined further.

=================================  ============  ==============  ==============
Figure                             Limit         c7693d5         c7f7357
=================================  ============  ==============  ==============
Setup slack, every mode, SS        0             -0.125 ps       +8.6 ps
Hold slack, every mode, FF         0             +3.8 ps         +3.8 ps
Static drop, VDD and VSS           2.5%          2.31%, 2.37%    2.31%, 2.37%
Power at SS, measured symbol       none          287.2 mW        287.3 mW
Cell area                          none          14,203 um2      14,207 um2
Router markers, DRC, LVS           clean         0, pass, pass   0, pass, pass
Verdict                            PASS          FAIL            PASS
=================================  ============  ==============  ==============
