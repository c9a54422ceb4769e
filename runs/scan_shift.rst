Scan chains and shift at placement
==================================

The placed design of f530d7b holds 10,458 scan flops in 16 chains and 20 plain synchronizer
flops. Synthesis gave 85,287 cells, and placement 99,059 cells besides the taps. You list and
check the chains of a placed or routed database, and write its netlist, with::

  make scan-chains SCAN_DB=$BUILD/place/icic.odb

and shift a pattern through that netlist with ``make scan-shift`` (the same ``SCAN_DB``, or
``SCAN_CHAINS`` and ``SCAN_NETLIST`` for files of your own). The outputs go to
``$BUILD/scan_test/place``, named after the stage folder of the database. The chain list
gives for every flop its chain, position from scan_in, instance, the pin it takes (SI), the
output it passes on (QN), its clock, and whether that output is inverted against scan_in.

Chains
------

Every scan flop lies on exactly one chain, the fabric chain holds only ck_fab flops, and the
others only ck_core flops. No synchronizer flop is a scan flop, so no chain ends on a first
stage. Because every SDFH passes on QN, a chain of odd length shows the pattern inverted.

.. table::

   =====  ===========  ============  =====  =======  ========  ===================
   Chain  Scan input   Scan output   Flops  Clock    Inverted  Buffers on the path
   =====  ===========  ============  =====  =======  ========  ===================
   0      scan_in[0]   scan_out[0]   685    ck_core  yes       287
   1      scan_in[1]   scan_out[1]   686    ck_core  no        261
   2      scan_in[2]   scan_out[2]   686    ck_core  no        355
   3      scan_in[3]   scan_out[3]   685    ck_core  yes       457
   4      scan_in[4]   scan_out[4]   686    ck_core  no        192
   5      scan_in[5]   scan_out[5]   686    ck_core  no        194
   6      scan_in[6]   scan_out[6]   686    ck_core  no        113
   7      scan_in[7]   scan_out[7]   685    ck_core  yes       198
   8      scan_in[8]   scan_out[8]   686    ck_core  no        119
   9      scan_in[9]   scan_out[9]   686    ck_core  no        219
   10     scan_in[10]  scan_out[10]  686    ck_core  no        114
   11     scan_in[11]  scan_out[11]  685    ck_core  yes       147
   12     scan_in[12]  scan_out[12]  686    ck_core  no        168
   13     scan_in[13]  scan_out[13]  686    ck_core  no        121
   14     scan_in[14]  scan_out[14]  686    ck_core  no        81
   15     scan_in[15]  scan_out[15]  172    ck_fab   no        15
   =====  ===========  ============  =====  =======  ========  ===================

The buffers are those that repair put on the flops' output nets, with the scan input among
their loads. Some of them are inverters, which the polarity column includes.

Scan enable
-----------

scan_en reaches the SE pin of every scan flop and of all 13 clock gates at its own polarity,
through 791 buffers and inverters on 792 nets. No net has more than 44 loads, against the
script's limit of 64. The tree is deep rather than wide, because repair grew it for slew::

  scan_chains: scan_en tree of 791 buffers and inverters on 792 nets, 1 to 32 cells deep, widest net net15685 with 44 loads
  scan_chains: SE pins by depth: 1:1 2:19 3:9 4:13 5:101 6:178 7:201 8:143 9:289 10:184 11:253 12:384 13:507 14:556 15:581 16:542 17:885 18:479 19:362 20:348 21:312 22:728 23:746 24:602 25:771 26:477 27:318 28:299 29:72 30:63 31:16 32:32

Static timing at the slow corner, with wires estimated from the placement, puts the deepest SE
pin (u_regen.g_lane[0].u_lane.digits_i[16]) 2,945 ps behind the port. That does no harm to the
shift, but scan_en must settle between the last shift edge and a capture edge, and no mode of
the constraints times it.

Shift
-----

The testbench runs the netlist from four-state X, with the kit's cell models and no specify
blocks, both clocks in phase at 5000 ps and scan_en high. Each chain gets 718 bits (the
longest chain plus 32): a walking one, runs of one to eight, and pseudo-random bits. The bench
checks every scan_out in each of the 1,404 cycles, and it must stay unknown until exactly the
chain's length. Each flop's output is checked in every cycle by its instance name from the
chain list, so a wrong order shows even where the lengths agree. The whole run took 2 s, and
4 s with the chain list and netlist::

  scan_shift: chain 15 passed: 172 flops, 718 bits out true after 172 cycles
  scan_shift: chain 0 passed: 685 flops, 718 bits out inverted after 685 cycles
  scan_shift: chain 1 passed: 686 flops, 718 bits out true after 686 cycles
  PASS scan_shift: 16 chains shifted 718 bits each

``make scan-shift-broken`` runs the bench on two broken inputs, and both fail. The chain check
also failed on a DEF copy with the same scan input moved, which it read as two findings (a
flop that drives two scan inputs, and a flop on no chain).

.. table::

   ==============================================  ======  ========================================
   Input                                           Result  Report
   ==============================================  ======  ========================================
   Placed netlist and its chain list               PASS    all 16 chains after exactly their length
   Chain 5, positions 98 and 440 swapped in list   FAIL    chain 5: 0 port, 1,060 flop mismatches
   Chain 8, SI of position 228 on its              FAIL    chain 8: first known bit after 685
   predecessor's scan input net                            cycles, 373 port mismatches
   ==============================================  ======  ========================================

A database after clock tree synthesis with the same chains passed as well (1,404 cycles, 5 s),
so the zero-delay clock tree does not race the shift.

Not checked
-----------

The routed database is not built yet. The simulation has no delays, so hold on the scan hops is
left to sign-off's shift mode, and neither capture nor the scan_en settling time is simulated.
