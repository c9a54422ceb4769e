Core clock trunk and taps
=========================

The core clock enters at the southwest corner. An SLVT trunk on M6 and M7 rises through the register
file gap to the band's middle line and runs east along it, with a node at the band's west end and one
at its middle. The nodes feed eight taps, one in the middle of each 55 um column of the band. Each
macro channel has a buffer at its band end, and each of the three path macros one of its own, because
a single wire up their channel gave the top one 250 ps of slew. The figures below come from
``make check-clock-tree`` at SS without derates, on the clock tree step's placement and on the routed
SPEF.

Trees built on the taps and the gated nets in one call balanced each net alone, and the first
attempt, with an H-shaped trunk, reached 688 ps at the equalizer. Building the gated trees first and
the tap trees after lets the tap trees balance through the gates. The units' registers, however,
spread over the band with their memories (the equalizer from 22 to 405 um, the regenerator from 53 to
324 um), so one gate per unit roots a tree across the whole band. Each unit's gate is therefore
copied into every column that holds its registers, at the centre of those registers, and every
gated net is listed for the tree.

The tap trees are balanced only within their tap, and the trunk delivers the east taps about 90 ps
after the west ones. The step therefore pads early taps with buffers ahead of them, then the gates,
channel buffers and leaves of ungated registers whose sinks still come early. Padded on estimates
from the placement, the routed tree came out 72 ps wide, since those estimates put the trunk and the
path channels 20 to 40 ps off the routed wires. Padding on global routes gave 48 ps.

The trunk was first given twice the width and spacing. The M6 and M7 width tables allow 32 nm and
then 160 nm, so the router wrote the trunk at the least width without the rule (DRT-9973). A 160 nm
trunk, legal but five times as wide, came out 407 ps late with 120 ps of skew, since its load slows
the trunk buffers more than its lower resistance helps. The trunk now keeps the least width at twice
the spacing.

.. table::

   =======================================  ==============  =========  ================  ===========
   Run                                      Step insertion  Step skew  Routed insertion  Routed skew
   =======================================  ==============  =========  ================  ===========
   Column gates, no padding                 369 ps          181 ps     not routed        not routed
   Taps padded on placement estimates       352 ps          60 ps      334 ps            72 ps
   Taps, gates and leaves padded on routes  376 ps          58 ps      342 ps            48 ps
   Trunk 160 nm wide                        433 ps          77 ps      407 ps            120 ps
   Trunk at least width, twice the spacing  388 ps          56 ps      336 ps            30 ps
   Path channel buffers off their row ends  374 ps          54 ps      335 ps            34 ps
   =======================================  ==============  =========  ================  ===========

The last row is the flow's, on the layout after the routed ECO. At the clock tree step the check
estimates clock wires with the platform's 51 ohm/um and takes no account of the layers that the tree
is routed on, so it reads about 40 ps later there than on the routed wires. Both readings meet the
targets of 380 ps and 60 ps. Sign-off's clock check gave 313 ps of mean latency, 34 ps of skew and
29 ps of clock slew. The trees of both clocks have 777 buffers, 93 of them
pads, and 37 copies of unit gates.
