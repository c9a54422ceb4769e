Equivalence of the routed netlist in two steps
===============================================

The proof of the routed ECO's netlist against the RTL in one step ended without an answer three
times (exit 2 after 906 s to 2400 s, with several modes), while the placed netlist proved equal in
about 150 s. Between placement and the final layout the flow moves no register. It adds clock tree
and hold buffers, resizes cells and copies clock gates for the tree. A register-for-register
comparison of the two layouts is therefore enough, and the RTL proof stays on the placed netlist.

``make equiv`` now runs both steps on the flow's last database:

* the placed netlist against the RTL, registers free, scan enable held at 0 and the scan output
  taken off both sides, as before;
* the last netlist against the placed one, with registers paired one to one and the tree's copies
  of clock gates allowed. Scan enable is free here, so the scan paths are compared too.

``make equiv-broken`` copies the last netlist with its first ``AND2x2`` gate made an ``OR2x2``,
and requires the second step to fail.

Run on the frozen RTL (130044e) with the flow at 41c063a, 4 threads:

==================================  ==========================  ========
Step                                Verdict                     Time
==================================  ==========================  ========
Placed netlist against the RTL      equivalent (exit 0)         151 s
Final netlist against the placed    equivalent (exit 0)         2 s
Broken copy against the placed      not proved (exit 2), fails  102 s
==================================  ==========================  ========

The broken copy ends with exit 2, not 1, because the clock gate copies stay unpaired once a
difference is found. Any exit other than 0 fails the step. The ``equiv_routed`` row is removed
from ``signoff/pending``.

Release 1.1 put a clock gate on each SRAM macro, and on that layout the second step ended without an
answer (exit 2, unmatched-registers): the equivalence tool no longer took the tree builder's 36
copies of the units' gates as partners while it read the gates as cells. The second step's job now
reads each library clock gate as the enable of what it clocks (``clock_gates: as_enables``), and the
broken copy must end with the verdict not equivalent, no longer with any failure:

==================================  ==========================  ========
Step, layout of release 1.1         Verdict                     Time
==================================  ==========================  ========
Placed netlist against the RTL      equivalent (exit 0)         144 s
Final netlist against the placed    equivalent (exit 0)         3 s
Broken copy against the placed      not equivalent (exit 1)     5 s
==================================  ==========================  ========
