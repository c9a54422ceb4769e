Clock crossing window
=====================

The first synthesis of the real RTL (d2f423f, with a stand-in for the impulse builder, which
was not written yet) missed the core clock by 163 ps and the fabric clock by 293 ps. Its latest
path ran from ``u_regfile.req_set[43]`` to ``u_core_link.pend_period[13]``.

The held configuration set crosses from ck_fab to ck_core, and the event word back. The
constraints bounded only the synchronizer first stages, so these paths were timed as
synchronous ones. Since 2857 ps is 4 x 714 ps plus 1 ps, the tightest pair of edges left them
about 1 ps.

Both registers are now named in the constraints, with a 714 ps ``set_max_delay
-ignore_clock_latency`` and no hold check, because each is loaded a cycle before its toggle and
read only after the toggle's synchronized copy. A report of all paths between the two clocks then
showed nothing but these and the synchronizers.

.. table::

   =======================  =======  ======
   Figure                   Before   After
   =======================  =======  ======
   Synthesis, core clock    -163 ps  -99 ps
   Synthesis, fabric clock  -293 ps  met
   =======================  =======  ======

The remaining 99 ps lay inside the regenerator lane and belonged to the RTL.
