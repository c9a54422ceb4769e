First mutant run
================

The first sign-off run of the mutant check (``signoff run signoff/icic.toml --only coverage,mutants``,
RTL with six lanes) stopped before drawing a mutant. With no mutant on, every data run of the bench
failed on the RTL as the synthesis front end reads it, at the first carrier of the first symbol::

   error run: with no mutant on, run test=workload of icic_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL workload: symbol 0 carrier k=688: expected car_data 017dfb4efa66 ...

The same front end was run on each unit alone, and each unit's written-back netlist was put into
the otherwise unchanged RTL. Only the impulse builder failed there. Its lane update was a variable
part-select write (``sum[32 * add_lane +: 16] = ...``), which the front end turns into a shift whose
written form selects bits outside the vector. A simulator that randomizes unknown values reads those
bits as noise, so the impulse response, and every carrier after it, was wrong. The unit's own bench
had passed because it runs with unknown values at zero.

The lane update was rewritten as a loop over the four lanes with constant part-selects. The same
logic results, the written-back RTL then passes the qpsk, lists and flush runs, and the next run
gave:

========  ==================================  ==================================
Check     Before                              After
========  ==================================  ==================================
coverage  passed                              passed (3 of 3)
mutants   could not run                       all 25 of 30 caught, control 15 of 20
========  ==================================  ==================================

The five survivors of the draw over all modules are listed in ``signoff/pending`` until the bench
answers them.
