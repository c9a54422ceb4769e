Supply pins of added cells
==========================

The grid check of the sign-off, run on the placed design of 2c4492d, failed::

  FAIL  grid  6 of 7 items passed
        fail pins: 21954 supply pins are on no net of their kind (global_connect ties cells
        that were added late): u_car_out.car_data[0]$_DFFE_PP_/VDD, ...

The power grid step ties every supply pin, but the scan flops and the buffers of placement and
repair come later. Both steps now end with ``global_connect``, whose rules the database keeps.
The next run, at dfb583a, passed the grid and macro checks on its placed DEF, with every macro's
supply pins on the grid.

.. table::

   ==========================  =========  =========
   Figure                      2c4492d    dfb583a
   ==========================  =========  =========
   Supply pins on no net       21,954     0
   Grid check                  6 of 7     7 of 7
   Macro check                 n/a        15 of 15
   Synthesized cells           93,002     97,406
   Setup WNS, placement, func  -26.9 ps   -20.6 ps
   Setup TNS, placement, func  -849 ps    -251 ps
   Hold WNS, placement, func   +21.9 ps   +15.1 ps
   ==========================  =========  =========

The cell count rose by 4,400, although the only change of the RTL registers the sequencer's
start condition. The difference lies in adders that synthesis now built from XOR and majority
cells in place of full adders (924 fewer full adders, 2,091 more inverters). The
static drop was not judged, because the grid has no feed points yet and the design is not
routed.

The placement picture, ``placement.png``, shows this placement as it was repeated at ca71b2c,
with the same figures.
