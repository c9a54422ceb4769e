Mutant survivors
================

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

Three survivors remain in the draw over all modules. One is a clock gate enable term held on, which
changes power only. One moves a saturation bound of the transform from -32768 to -32766, which shows
only when a value rounds to exactly -32767, and no case saturates the transform. One is a tail path
of the residual writer that only odd lane counts reach, so no test at six lanes can reach it. Four
control survivors show no difference at any port in any cycle of the runs, compared cycle by cycle
between the clean and the mutated build.
