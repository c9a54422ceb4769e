First placement of the real RTL
===============================

The RTL at d2f423f synthesized to 92,770 cells (10,886 registers) and an outline of
444.7 x 342.1 um at 61.97%. Placement at SS with 5% derates missed the core clock in
functional mode:

.. code-block:: text

   place func: setup WNS -146.9 ps, TNS -58022.4 ps, hold WNS 22.9 ps
   unit         failing  worst ps  start -> end
   u_equalizer       66    -118.6  u_equalizer.resp[19] -> u_equalizer.partial_high[0][21]
   u_fft            178     -63.3  u_fft.u_twiddles.g_unit[2].u_twiddle.cosine_part[0] -> ...read_cosine[14]
   u_fitter         107    -102.0  u_fitter.diff_linear[16] -> u_fitter.product_linear_low[26]
   u_regen         1226    -146.9  u_sample_in.u_smp_slot0_mem1.u_macro/rd_out[1] -> u_regen.u_writer.write_data[33]
   u_weight          55     -89.8  u_weight.table_reciprocal[1] -> u_weight.product_low[0][22]

The worst path starts at a sample macro. Its read data takes 240 ps at the slow corner with
the macro derate, about 100 ps to leave the north tier, where it comes out at the far end of
the flipped macro, and then passes 14 gates of the residual before a register. No setting of
the flow can recover that, so the path went back to the RTL: the stored samples are to be
captured in a register before the residual.

A second run let synthesis take more SLVT cells, for twice the SLVT share of the netlist. It gave
-135.2 ps and moved the worst units around, so the threshold mix was left as it was.

.. table::

   ===================  ==========  ==========
   Figure               Fewer SLVT  More SLVT
   ===================  ==========  ==========
   SLVT share, netlist  7.4%        14.8%
   SLVT share, placed   11.9%       13.6%
   Setup WNS, func      -146.9 ps   -135.2 ps
   Setup TNS, func      -58,022 ps  -51,138 ps
   ===================  ==========  ==========

The clock tree, routing and the full sign-off were not run.
