Static drop at the path macros
==============================

The whole sign-off run of the routed block missed the drop limit on both rails::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0771 % (at most 2.5), 19.4 mV at u_path_in.u_path0.u_macro
          fail drop/VSS: 2.5168 % (at most 2.5), 15.9 mV at u_path_in.u_path0.u_macro

The three path macros stand stacked at the west edge, from 1.08 um to 17.80 um, and the first feed
column began at 20.8 um. Each path macro draws 5.9 mW in the check (its Liberty power at the
workload and the specification's 2 mW). The segment currents of that run show where the voltage
went: the cuts from the macro's M4 pins to the three M5 straps of each net over it (up to 0.18 mA
a cut, about 2 mV), the cuts from M5 to M6 (up to 0.55 mA a cut, about 6.5 mV), and the M6 straps
that carry up to 1.5 mA sideways for 13 um to the column. The other macros, which stand between
columns, read 5 to 11 mV, and the logic 13 mV at most.

Four grids were laid out and routed with the same netlist, and the drop was taken by ``signoff run
--only ir`` on each (VDD and VSS worst, old workload over the whole run):

=====  ==============================================  ===========  ===========  ==================
Run    Grid                                            Routed       VDD, VSS     Worst point
=====  ==============================================  ===========  ===========  ==================
ir0    first column at 20.8 um                         yes, +5.0    3.08, 2.52   path macro 0
irA    first column over the stack, ending at 17.5 um  yes, +2.0    2.31, 2.37   southeast buffer
irB    irA, and 0.312 um M5 on 2.16 um over the        yes, +3.5    2.31, 2.37   southeast buffer
       path macros
irC    irB, with the same M5 over every 256-word       no           not run      overflow 6,834
       macro
irD    irB, with the column centred on the stack's     no           not run      overflow 2,622
       east edge
=====  ==============================================  ===========  ===========  ==================

The routed column gives the setup slack in ps after the routed ECO at SS.

With the column over the stack, the path macros fell from 19.4 mV to 12.6 mV, and the denser M5
over them took them to 9.9 mV. The worst point moved to the work buffer macro in the southeast
corner (14.6 mV on VDD), since the eleven columns on a 40 um pitch now leave 25.8 um at the east
edge instead of 16 um. The same M5 over all 256-word macros blocked the signals that cross the
south row, and global routing overflowed and missed timing by 36 ps, so the flow stopped before
detailed routing. Centring the column on the stack's edge, to share the gap between west and east,
put the column over the mouth of the channel east of the stack, and global routing overflowed
again and missed timing by 34 ps. irB is the grid of the flow.
