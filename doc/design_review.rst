Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete
cases through it. A second reading of the plan and the requirements added the cases DR-18 to DR-23.
The clock gate of each SRAM macro, added in release 1.1 to cut the macros' clock power, was reviewed
the same way before its RTL was written, by a reviewer who got only the change's plan and the
specification. That review added DR-24 to DR-28. It also worked through the gates' enable timing,
read data while a clock is stopped, the first access after reset, scan shift and the four-state
reset check, and found no fault there. The spare cells and decap of release 1.2 were reviewed the
same way, from the change's plan and the specification, by a reviewer who worked a register file fix,
a fix in a unit at 1.4 GHz, the tree, the repairs, the checks, density, power and drop through it.
That review added DR-29 to DR-38. The first metal fix of release 1.3 was reviewed the same way from its
change plan (``runs/metal_fix.rst``) and the interface specification. The reviewer evaluated the
new next-state logic of the fix's netlist against the patched RTL on 300,000 random states and
worked the bench's cases, QN polarity, the scan chain, the equivalence proof, the read path at
every address, the ``irq`` register, hold and the masks through it. That review added DR-39 to
DR-45. The second metal fix of release 1.4 was reviewed the same way from its RTL change, its
constraint change and the interface text, by a reviewer who worked flushes in every cycle around a
first sample's transfer and start, one-sample symbols, framing drops, core resets, two flushes in a
row and the crossing bound through it, with a short simulation of the two inputs. That review added
DR-46 to DR-54.

Each row gives the failing case, its severity, the fix, and the test or run that covers it. Runs
named in the last column are runs of the testbench (``+test=NAME``) unless they name a script.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``pth_valid`` always high, list k+2 arrives while the memory of list k-1 still waits for
       the fit of symbol k, and overwrites it or meets the fitter on the single-port macro.
     - serious
     - A list is written only into a free list memory, and ``pth_ready`` is low otherwise. The
       memory of list k-1 is freed when the fit of symbol k is done. After reset one empty memory
       stands as list -1.
     - workload
   * - DR-2
     - A 200-entry list reuses the memory of a 256-entry list, so entries 200 to 255 keep an old
       flag and track 220 is fitted against a gain two symbols old. After power-up the flags are
       unknown.
     - serious
     - Each list memory has a valid bit and a length in registers that the core reset clears. Entry
       i is present only below the length of a valid list. The memory word has no flag.
     - lists
   * - DR-3
     - The tap time was taken at the window sample. For delay 1000, group 200 and lane 0, t came out
       as 3296 instead of -3896, so the interference of that path was added instead of removed.
     - serious
     - t is the offset of the output sample n0 + lane, a constant of the lane for the whole group.
     - regenerator unit test (delays 0 to 8191), workload
   * - DR-4
     - Two configuration writes in one symbol are lost or split, and after a core reset alone the core
       runs on reset values while the registers read back the programmed set.
     - serious
     - A set is sent by an apply, copied into a pending register within a few cycles and taken at
       the next symbol start. After either reset the whole set is sent again, with PENDING in STATUS.
     - config, core_reset, fab_reset
   * - DR-5
     - A stream that ends leaves its last symbol waiting for a list that never comes, and an empty
       list cannot be sent.
     - serious
     - A flush command ends the stream, so the last symbol is fitted backwards and leaves. A symbol
       with no tracked path is sent as one entry of zero gain.
     - flush
   * - DR-6
     - After a core reset in mid-symbol the sources keep their place and every later symbol can be
       paired with the wrong list. A late ``smp_last`` wraps the slot address and overwrites sample 0.
     - serious
     - A list is accepted only after the first sample of its symbol, and a symbol only once the
       previous list is complete. Samples are dropped up to the first ``smp_last`` after the reset.
       An early or missing ``smp_last`` drops the symbol and resynchronizes.
     - core_reset, framing
   * - DR-7
     - An AHB write in the first cycle after ``rst_fab_n`` is lost with an OKAY response while the
       register file is still held by a two-stage release.
     - serious
     - ``rst_fab_n`` is the fabric's HRESETn, released on a ``ck_fab`` edge. The register file
       times it as an input, and only its copy into the core is synchronized.
     - fab_reset
   * - DR-8
     - With either per-mode constraints file the layout flow cannot time the scan hops, so shift-mode
       hold misses appear only at sign-off.
     - serious
     - The flow reads one file with both clocks and ``scan_en`` free. The per-mode files serve
       sign-off.
     - sign-off hold in ``shift`` at FF, scan shift simulation
   * - DR-9
     - With the north tier in R0, the clock pins of the east macros are 750 to 775 um from the
       entry, and insertion reaches 357 to 433 ps at the slow corner before the leaf.
     - serious
     - The north tier is mirrored so that clock pins face the band, which cuts the path to about
       600 um. Macros are clocked from ungated taps, and the trunk uses SLVT buffers.
     - insertion delay script after the clock tree
   * - DR-10
     - Macro clock pins hung on band leaf nets after the tree get 23 to 89 ps of unbalanced stub.
     - serious
     - A clock buffer at the band end of each macro channel is placed before the tree and balanced as
       a sink. The tree builder balances through the gates with every gated net listed.
     - skew script at the clock tree step and after routing
   * - DR-11
     - The drop was to be judged at typical, but the targets stand at SS, where the same grid reads
       about 23% higher and the macros alone take 1.9% of the 2.5%.
     - serious
     - The drop is judged at SS with the logic's SS power. Each feed column has two 0.544 um M7
       straps per net, and the M6 straps are 0.544 um.
     - sign-off ``ir`` at SS
   * - DR-12
     - At 12 lanes the last group reaches samples 8192 to 8195 and rewrites word 0 of A.
     - minor
     - ceil(8192 / LANES) groups, the last one cut at sample 8191, and no word above 2047 written.
     - regenerator unit test at 12 lanes
   * - DR-13
     - With zero iterations the slot of symbol k is never released and the input stalls at symbol
       k+3.
     - minor
     - The slot is released after its last read in the schedule.
     - flush (zero iterations over four symbols)
   * - DR-14
     - The plan put the three-iteration limit at 8 lanes. It is 6, against 1,254,250 cycles.
     - minor
     - Three iterations need 6 lanes or more, two need 4, one needs 2.
     - ``bench_symbol_cycles`` goal
   * - DR-15
     - With in-place passes B holds the carriers digit-reversed, so walking in carrier order cannot
       pack decisions into whole words.
     - minor
     - The forward transform leaves digit-reversed order and the inverse natural order. Iteration
       passes walk word by word, and the output pass walks in carrier order.
     - every run, against the model
   * - DR-16
     - ``smp_ready``, ``pth_ready`` and ``car_valid`` stay high for one edge after ``rst_core_n``
       asserts, so one transfer is counted on one side only.
     - minor
     - The outputs are cleared one cycle before the logic resets (see DR-22). A core reset ends an
       output frame without ``car_last`` and sets FRAME_CUT.
     - core_reset
   * - DR-17
     - A pair of 256x128 macros brings 534 pins into an 8 um channel, which has about 370 usable
       vertical tracks.
     - minor
     - The south channels are 12 um wide, or the routing over the macros on M5 to M7 is budgeted in
       the floorplan.
     - global route congestion map at the first placement
   * - DR-18
     - A track that is new in symbol k holds zero gain in list k-1. Counted as a measurement, it gives
       c1 = G / 2T and c2 = -G / 2T^2, a tap of -G/3 near the symbol start on a path that does not
       change, so the canceller adds interference. The model had the same formula, so bit-exact tests
       passed.
     - serious
     - A zero-gain entry counts as absent, and an absent current entry gives zero coefficients. A
       track stays at zero gain for one list before it is reused.
     - lists, model test of the presence rule
   * - DR-19
     - After a core reset in mid-symbol with both sources running, the rest of the current list is
       stored as the next list, or a waiting list is dropped, and every later list pairs with the
       wrong symbol with no error shown.
     - serious
     - Both inputs carry a two-bit symbol number. After the reset the path input takes only entries
       of the first kept symbol's number, discards older ones and holds newer ones.
     - core_reset (one reset with a list half sent, one with the next list waiting)
   * - DR-20
     - A second apply during a long core reset waits for an acknowledge that cannot come, so
       ``ahb_hreadyout`` stays low and a master that must release the reset hangs the SoC.
     - serious
     - When the core reset asserts, an open request is closed. During the core reset an apply
       completes at once and only sets PENDING. The set is sent after the reset.
     - registers
   * - DR-21
     - After a flush the absent list either takes a list position, so the new stream's lists are one
       symbol late, or is discarded, so the new stream's first symbol takes the old channel's list as
       its previous one.
     - serious
     - A flush is a stream boundary that takes no list position. It stands as the absent next list of
       the last symbol and the absent previous list of the next stream's first symbol.
     - flush
   * - DR-22
     - The asynchronously gated ready and valid outputs can change a few picoseconds before a
       neighbour's capture edge, so one of its flops sees the transfer and another does not.
     - serious
     - The reset is synchronized for assertion as well as release. The output registers are cleared
       synchronously one cycle before the logic resets, so they change only on ``ck_core`` edges.
     - core_reset, crossing check
   * - DR-23
     - A status read in the data phase of an apply write returns the state before the write, so
       software sees PENDING at 0 and starts the stream with the old set.
     - serious
     - A read whose address phase overlaps a write's data phase gets one wait state and sees the write
       and its effects.
     - registers
   * - DR-24
     - The kit's ICGx1 gate cannot drive a macro clock pin. Into 26 fF (25 fF of pin and the channel
       wire) it gives 184.6 ps of delay and a 370.7 ps edge at SS, longer than the 357 ps high phase,
       and 558 ps into the 39.3 fF of the path macro farthest up its channel. The plan relied on
       the tree builder to buffer such a net, which OpenROAD's does not do for a net with one sink.
     - serious
     - A clock buffer stands behind each macro gate. The tree builder of the layout flow adds one on
       each one-sink gated net (BUFx12f, and BUFx24 for the farthest path macro), and the clock tree
       step fails unless every macro gate drives exactly one buffer that drives its macro.
     - clock tree step; sign-off electrical and slack (the farthest path macro's clock edge was
       86.2 ps at SS on the first gated layout, ``runs/sram_clock_gates.rst``)
   * - DR-25
     - Without that buffer every macro clock pin arrives at 431 to 490 ps, so insertion delay (380 ps)
       and skew (60 ps) fail, read paths from B lose about 130 ps of setup, and 1,008 macro input pins
       lose their hold.
     - serious
     - The buffer of DR-24. The tree then balances each gate as a sink, and the padding step pads a
       gate whose macro arrives early.
     - clock tree check at SS; sign-off slack in both modes at SS and FF
   * - DR-26
     - The clock tree script stops on an empty list of channel buffers once the macro clock pins leave
       ``ck_core``, and its copy loop for the units' gates takes the macro gates too and moves each
       onto its macro's clock pin, 88 um up the path channel for the farthest path macro.
     - minor
     - The channel buffers are gone. The macro gates are found by what they drive, kept out of the
       copy loop, and placed at the band end of their channels, the path macros' gates a row pair
       apart west of their channel.
     - clock tree step's list of the 37 gates; sign-off placement and ir
   * - DR-27
     - The plan argued that a consumer taking read data after an idle edge would read X and fail the
       bench, but the bench is a two-state build in which an X assignment gives a fixed value.
     - minor
     - Every consumer was traced: each takes read data at the first edge after the read and masks an
       unread macro with a registered copy of its enable. The bench's runs are also made with every
       explicit X random, on the ungated and the gated RTL.
     - ``tests/xrandom/run``; the SRAM wrapper unit test
   * - DR-28
     - The plan gave 1.345 pJ per rising edge for 3.77 mW at 1.4 GHz, which gives 1.88 mW. The macros'
       Liberty books 1.345 pJ on each edge of the clock.
     - minor
     - The figure is 2.69 pJ per clock cycle. The totals of 139.5 mW and 11.7 mW stand.
     - sign-off power
   * - DR-29
     - A spare register runs on the free clock and has only a QN output, while a unit's registers sit
       behind the unit's clock gate. A fix of two registers and ten gates in a unit needs an inverter, a
       hold multiplexer on the unit's enable and a reset gate for each register, six of its gates, and
       a cluster held one AO22 only, so the second register had to come from a cluster up to 65 um away.
     - serious
     - Each cluster holds two AO22 gates, one for each register. The specification gives the recipe:
       invert QN with a spare inverter, and either move the clock pin onto the gated leaf net of the
       unit's gate copy in that column or hold the value through the AO22.
     - ``make check-spares`` (the mix); the specification's spare section
   * - DR-30
     - A spare AND2 spliced into a ``ck_core`` path with 35 um of wire to its cluster adds 74 ps at SS
       in LVT, 120 ps at 65 um. Metal cannot change a threshold, and in SLVT the same path is 34 ps
       faster.
     - serious
     - The spare gates are SLVT and each cluster adds an INVx4 and a BUFx4. The specification states
       the cost of a trip to a cluster and that a fix at 1.4 GHz takes only paths with 80 ps of slack.
       No denser clusters were added over the regenerator, since the band grid already keeps every
       register within 40 um.
     - ``make check-spares``; the specification's spare section
   * - DR-31
     - A metal-only fix has no delay cell for hold: a spare register's QN through an inverter to a
       register 35 um away has 38 ps of hold at FF before skew and derates, and a whole cluster's
       buffers add only 29 ps.
     - serious
     - Two HB4xp67 hold cells in each cluster, about 39 ps each at FF. The platform's exclusion of
       these cells holds only for the repairs, which never take spares.
     - ``make check-spares`` (the mix)
   * - DR-32
     - The plan's mix added up to 25 cells and not 24, and the registers to 75 and not 72, so a chain
       walk counting 72 spare registers would fail.
     - minor
     - The figures are 1,008 spares with 75 registers and 72 tie cells. The chain walk counts every
       flop of the netlist.
     - ``make check-spares``; the floorplan check's scan flop count (10,533)
   * - DR-33
     - Spare registers left free can be resized or moved to another threshold by timing repair or
       power recovery, which adds 33 ps to every later fix path through them.
     - minor
     - The clock tree step keeps the spare registers from the repairs right after the tree is built.
     - ``make check-spares`` (75 SDFHx1 in LVT)
   * - DR-34
     - Decap placed by drop fills the rows of the largest drop, where a repair needs room, and sign-off
       judges only static drop, which decap does not lower.
     - minor
     - Decap takes 30% of the band's free rows only, and the routed repair legalizes its buffers in
       the rest. The fill list holds plain fillers only, so all the decap is the inserted one. Its
       effect on dynamic drop is not judged by any check.
     - the routing step's decap line; the routed repair's placement and route
   * - DR-35
     - Spares cannot build a synchronizer for a new crossing, since every spare register is a scan
       flop in a chain and the specification keeps synchronizers out of the chains.
     - minor
     - None. A fix that adds a crossing between the clocks needs new base layers, and the integration
       notes say so.
     - the integration notes
   * - DR-36
     - The plan said that the four-state reset check sees the spare registers at 0, but that check
       runs on the RTL, which has no spares.
     - minor
     - The plan's claim is withdrawn. The bench on the final netlist, from random and all-ones starts,
       covers the spares.
     - sign-off gatesim
   * - DR-37
     - The plan named a cell limit without its source, and the checks that read the GDS run on every
       instance, fill included.
     - minor
     - The limit is the specification's 164,000 cells, counted with spares and decap and without fill
       and taps. The release run shows that every deck fits the machine.
     - ``make check-spares``; the release run of 1.2
   * - DR-38
     - The middle row of clusters stood on the band's centre line, 2.5 um from two clock taps.
     - minor
     - The middle row stands 4.32 um above the centre line.
     - ``make check-spares`` (distances); the clock tree check
   * - DR-39
     - The fix took write data bit 4 after the port's hold buffer, ahead of the input buffer, so the
       new paths from ``ahb_hwdata[4]`` were shorter than the old ones: 16.1 ps of hold at FF, and the
       port's hold need in the timing views rose from 11.7 to 22.5 ps.
     - medium
     - The input buffer's net has an M5 wire, so the fix keeps its tap and delays it by a spare
       HB4xp67 of the same cluster. The worst hold of the new paths is 40.1 ps at FF.
     - ``make fix-paths``; the Liberty check on the views of 1.3
   * - DR-40
     - The interface said that after a reset SYMBOL_DONE is set only by a symbol that the core
       completes after it. After a fabric reset, a symbol counted while a lost event word was in
       flight sets it with no symbol completed after the reset (SYMBOLS 1, EVENTS 0x10).
     - medium
     - The Resets section now says what each reset alone does: the word in flight is lost, and the
       core's count of symbols since its last word, those of the fabric reset included, arrives in the
       first word after the reset and sets SYMBOL_DONE once.
     - ``+test=fab_reset`` (a word of two symbols); the register file unit bench
   * - DR-41
     - The benches of 1.2, run on the patched copy, expect ID 0x1C1C0100 and four events, so nothing
       simulated the new bits until the bench patches existed.
     - medium
     - ``eco/tb.patch`` and ``eco/units.patch`` land with the fix, and ``make test`` runs both on the
       patched copy.
     - ``make test-fix``; sign-off's bench and gatesim on the fix
   * - DR-42
     - The plan said that pin B of ``gap_0_gate22`` stays tied, but it takes the old next state of
       ``ahb_hrdata[0]``, and tying it would break bit 0.
     - minor
     - The sentence is withdrawn. No pin of a used spare stays tied.
     - sign-off's equiv on the fix
   * - DR-43
     - The plan said that only the nets that lose a pin are routed again, while the script's log then
       said that the nets that gain one keep their wires.
     - minor
     - Every net that gains or loses a pin is routed again on M2 to M4, and the log says so. None of
       them had a wire above M4 in 1.2.
     - ``make fix-masks``; sign-off's frozen check
   * - DR-44
     - The plan named ``phase_address`` to SYMBOL_DONE as the longest new path, but the event word to
       SYMBOL_DONE (488.7 ps against the 714 ps bound) and ``ahb_haddr`` to ``ahb_hrdata[0]`` are
       longer, and new paths also start at ports.
     - minor
     - The run record gives the slack of every new path from ``make fix-paths``.
     - ``make fix-paths``
   * - DR-45
     - The plan's list of the set bits of ID left out bit 8.
     - minor
     - The list is mended. The ID term that bit 0 takes is the one of bits 18, 19, 20, 26, 27 and
       28, which bit 8 does not share.
     - ``+test=registers``
   * - DR-46
     - A one-sample symbol waits at the head for an open list, a FLUSH arrives, and the first sample
       of the next symbol is transferred after it. With one hold flag the flush waits while any first
       sample is queued, so it lands on the later symbol, which becomes a stream of its own.
     - minor
     - The sample input counts its queued first samples (0 to 2), and the path input loads that count
       when a flush arrives and applies the flush at the begin that brings it to zero.
     - the flush unit bench in ``eco/fix2/units.patch``, case two
   * - DR-47
     - After a core reset the cut symbol's tail is one sample, and a FLUSH is taken on the edge that
       transfers the next first sample. With one hold flag the flush lands on that next symbol.
     - minor
     - As DR-46: only the samples queued when the flush arrives are counted.
     - the flush unit bench, case three
   * - DR-48
     - A one-sample symbol and the first sample of the next symbol are both queued when a FLUSH
       arrives. A flush that waits for one begin only misses the boundary after the second.
     - minor
     - The count goes to 2 in this case, so the flush waits for both begins.
     - the flush unit bench, case four
   * - DR-49
     - The interface placed the stream boundary at the ``ck_core`` edge at which the core takes the
       command, which nothing at the ports shows.
     - minor
     - Streams now says that a first sample transferred before the COMMAND write counts, one after
       BUSY reads 0 does not, and one in between can fall on either side.
     - ``+test=flush``
   * - DR-50
     - Configuration said that FLUSH acts when the core takes it, while a flush behind a queued first
       sample acts later.
     - minor
     - Configuration refers to Streams.
     - review of the text
   * - DR-51
     - Samples said that a symbol starts once the previous list is complete and a slot is free, and
       left out a dropped previous symbol and the first symbol after a core reset, which need no list.
     - minor
     - The three cases are listed.
     - ``+test=framing``, ``+test=core_reset``
   * - DR-52
     - Path lists took an entry for the latest symbol whose list had not started, while entries are
       taken until ``pth_last``.
     - minor
     - It reads "has not completed".
     - ``+test=lists``
   * - DR-53
     - ID still reads 0x1C1C0101, so software cannot tell release 1.4 from 1.3 by its metal revision.
     - minor
     - None in this release, which changes the flush and its constraints alone. The release notes
       state that ID does not tell 1.4 from 1.3.
     - none
   * - DR-54
     - The core link's down flags are used without the extra cycle that the toggles wait:
       ``core_down_seen`` falls on the ``ck_fab`` edge on which ``fab_down`` rises, so a fabric reset in
       the few ``ck_fab`` cycles after a core reset ends can open the link for one core cycle, in which
       an event word can be loaded and then lost. No request can start in that cycle.
     - minor
     - None in this release, which mends the two faults that it was asked for. It is listed in the
       release notes as not covered.
     - none
