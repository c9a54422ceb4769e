Placement at 2c4492d
====================

The only change of the RTL since the first placement captures the stored samples in a register
before the residual. The RTL at 2c4492d synthesized to 93,002 cells (10,997 registers,
93,255 um2 with the macros) and placed within the target of -36 ps:

.. code-block:: text

   place func: setup WNS -26.9 ps, TNS -848.6 ps, hold WNS 21.9 ps
   unit     failing  worst ps  start -> end
   u_fft         15     -14.0  u_fft.u_butterfly.u_forward.out_im[12] -> ...g_multiplier[3].u_cmul.left_re_q[19]
   u_fitter       3     -20.2  u_fitter.product_linear_high[1] -> u_fitter.coef_linear[19]
   u_regen      103     -19.7  u_regen.g_lane[2].u_lane.dev_q[2] -> ...u_lane.u_product_q.kept[0][13]
   u_weight       8     -26.9  u_weight.table_reciprocal[1] -> u_weight.product_low[0][16]

.. table::

   ==================  ==========  ==========
   Figure              d2f423f     2c4492d
   ==================  ==========  ==========
   Synthesized cells   92,770      93,002
   Placed cell area    14,411 um2  14,589 um2
   Setup WNS, func     -146.9 ps   -26.9 ps
   Setup TNS, func     -58,022 ps  -849 ps
   Hold WNS, func      +22.9 ps    +21.9 ps
   SLVT share, placed  11.9%       18.1%
   ==================  ==========  ==========

The equalizer, fitter and weight unit, which had missed by 90 to 119 ps, now miss by 27 ps at
most although their RTL did not change. Repair had spent its effort on the sample path before,
so their earlier figures were left over from it and did not measure their depth.

The floorplan check passed every target (62.01% at the start, aspect 1.300, 16 chains of 172
to 721 flops, 20 plain synchronizer flops), and the early sign-off passed its constraint, tap
and exception checks. This run comes from a clean checkout through the CI script. The cell
count is 13% over the planned 82,000 at the default of 8 lanes. The clock tree, routing and the
full sign-off were not run.
