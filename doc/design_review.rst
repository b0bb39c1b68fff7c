Design review
=============

The plan (see :doc:`plan`) was reviewed against the requirements before any design work, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own hazards. Every fault below
comes with the case that shows it. The plan was fixed as the table states, and no requirement was
eased. A second review of the fixed plan gave rows 14 to 18. Rows 35 to 38 are faults found in
release 1.0's layout and reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - An eviction into bank 2 while ``flush_ready`` is low, then no traffic to bank 2. The root
       gate stops the bank, the buffer's read pointer never moves and the same atomic leaves
       repeatedly. A fence on an idle cache is never written into the stopped queues, and a reset
       never reaches a gated bank.
     - serious
     - The root enable also holds for a non-empty flush buffer, a pending fence marker, a sweep or
       initialisation and core reset, all from registers.
     - Bench runs ``backpressure`` (an eviction into a bank that then idles while the host stalls,
       exactly one flush), ``fence`` (fences on an idle cache) and ``reset_core``
   * - 2
     - A request merges +3 into line X (5 becomes 8, written at edge 15). The sweep of X's class
       reads the set at edge 14, takes the forwarded tag word but the stale data 5, flushes add 5
       and invalidates the line. The +3 is lost and ``fence_done`` still pulses. A miss whose
       victim is the way just merged fails the same way.
     - serious
     - When the sets match, L registers the way that the access ahead wrote, and M uses its result
       register in place of that way's SRAM word for every use (merge operand, flushed old result,
       victim, sweep push).
     - Pipeline model (:doc:`models`), bench run ``fence`` (a merge racing the sweep at 24 offsets,
       same-set traffic during sweeps)
   * - 3
     - Depth 6, five entries held, host stalled. Request A issues and sees one free entry. B
       issues two cycles later and still sees one, because A's push lands at that edge. B pushes
       into a full buffer and an atomic is lost. Depth 4 fails the same way with the host always
       ready.
     - serious
     - Room counts the free entries less the pushes of accesses issued and not yet past M (one per
       request, two per sweep set).
     - Pipeline model, bench run ``backpressure`` (stalls that fill any buffer of 4 to 8 entries),
       also run at depths 4 and 8 outside the sign-off bench
   * - 4
     - The tag SRAMs are never initialised. The first request after reset reads a power-up word,
       merges into or evicts a way that looks valid, and a random atomic reaches host memory.
     - serious
     - After each core reset every bank writes all 256 tag words invalid with good parity while
       ``req_ready`` and ``fence_ready`` stay low. Lines cached before the reset are dropped, and
       the reset's minimum length is specified.
     - Bench runs ``reset_core`` and ``reset_all`` (random start states, a request in the first ready
       cycle). R14: sign-off's gatesim runs every bench run, these two among them, on the synthesised
       and the final netlist from four starts each (three random, all ones), and all pass; the
       four-state check after reset on the final netlist passes.
   * - 5
     - The stock fakeram simulation models OR each write into the old word and drive X while
       ``ce_in`` is low. Allocation ORs tags, invalidation leaves lines valid, initialisation
       cannot clear X and March C- fails at its first read.
     - serious
     - RTL and netlist simulation use the project's own models (whole-word write, read data after
       the read edge, held while ``ce_in`` is low). The integration notes say why.
     - Every bench run, and ``bist`` with a stuck cell injected through the model, which it must find
   * - 6
     - ``scan_en`` falls 3 ns into a frame. Groups 2 and 3 switch from a low phase to a high
       phase 0 and see a stray edge, then miss their own shift edges and capture twice.
     - serious
     - Each group clock is a register output on ``test_clk``. The sequencer synchronises
       ``scan_en`` and changes the pattern only at a frame boundary, completed by row 14.
     - Bench run ``test_clocks`` and the sequencer's own test. The scan shift simulation through
       every chain ran on a trial stitch first; R14: the scan shift simulation through all 16 chains
       of the final netlist, with capture and back, passes.
   * - 7
     - BIST starts while lines hold unflushed sums. March C- overwrites them, and requests in the
       pipeline share the macros.
     - serious
     - BIST holds both ports not ready while it runs and ends with the tag initialisation. It
       drains the cache first, as row 17 settles.
     - Bench run ``bist`` (a start with traffic, waiting requests and a fence in progress)
   * - 8
     - One tag bit of a line holding 500 merged adds flips. The sweep drops the line and
       ``fence_done`` still pulses.
     - serious
     - No correction, because the requirements fix parity. The line is dropped (its address
       cannot be trusted), counted and flagged by a sticky status bit, and the specification
       states that ``fence_done`` covers every line except those.
     - Bench run ``parity`` (a tag bit flipped through the SRAM model in a set with two valid lines)
   * - 9
     - A core of 235 x 147 um with 11,236 um\ :sup:`2` of macros leaves 7,073 um\ :sup:`2` for cells
       at 53%. Scan, the clock tree and repair add 15 to 30%, which gives 56 to 59% at routing.
     - serious
     - The outline is sized from the measured cell area plus an allowance for the clock tree and
       hold buffers. The first placement held 6,710 um\ :sup:`2` of cells and taps, which with 8%
       added gives a core of 236 x 147 um at 53%. The routed area of the first full pass fixes it at
       RTL freeze.
     - Floorplan check on the placed layout (52.1% in run R02); R14 routed at 53.3% in the
       layout check.
   * - 10
     - The macro band draws 1.6 to 1.8 W/mm\ :sup:`2` (estimate), and each rail has one bump per
       5,000 um\ :sup:`2`. With each bump taken as one source point and a plain mesh, the drop
       over the band comes near or above 2.4%.
     - serious
     - Wide M8 and M9 straps through every bump site in both directions, denser M7 over the macro
       band, each bump as several source points on its pad, and a grid estimate before placement.
     - Grid estimates in runs R01 and R02 (1.00% on VDD). R14: sign-off ``ir`` 0.73% on VDD and
       0.59% on VSS; shift drop 0.16% per rail.
   * - 11
     - An SRAM clock lead of 60 ps at SS shrinks to about 32 ps at FF. With 39 ps clock-to-output,
       50 ps hold, 8 ps uncertainty and OCV the margin is about 5 ps, and negative with an LVT
       driver.
     - minor
     - A lead of at least 45 ps at FF (about 80 ps at SS), RVT flops on SRAM inputs and room for
       hold buffers in each channel.
     - R14: sign-off hold at FF met in every mode (+1.9 ps functional, +4.9 ps shift and capture);
       SRAM leads 53.9 to 78.2 ps at FF; hold buffers 6.30% of cell area
   * - 12
     - The ring has no back-pressure. A four-phase handshake takes about five ring cycles, so
       frames to this node closer than that are lost.
     - minor
     - The ring protocol states the least spacing of frames after one addressed to this node,
       widened by row 18.
     - Bench run ``ring`` (every register at exactly 16-cycle spacing)
   * - 13
     - With chip enable low in test mode the SRAM outputs are unknown in capture, so the tag
       compare and the logic driving SRAM inputs are neither controlled nor observed.
     - minor
     - In test mode each SRAM wrapper returns the XOR of its write data and address as read data.
     - R14: scan shift and capture simulation through every chain of the final netlist, and
       sign-off's equiv and rtl checks (functional mode) pass
   * - 14
     - Groups 2 and 3 are still high at the frame boundary when capture drives every group high,
       so they get no capture edge. The return to shift adds an edge in group 3. A ``scan_en``
       change passing the synchroniser lets group 3's last shift edge load functional data.
     - serious
     - At each change the sequencer lets the pulses already started end, holds all four clocks
       low for one frame, switches the scan enable of flops and clock gates inside that frame, and
       starts each new pulse only at its own rise.
     - Bench run ``test_clocks`` and the sequencer's own test (edges per group per frame through
       shift, capture and back). R14: the same count on the final netlist passes (every group one
       edge a frame), and ``test_clocks`` passes in gatesim.
   * - 15
     - A fence waits under back-pressure while missing requests take every freed flush entry. The
       sweep never sees two free entries and the fence never ends.
     - serious
     - While both wait, turns alternate between the sweep and the requests. On the sweep's turn
       the bank holds its requests until two entries are free and the sweep set has issued.
     - Pipeline model, bench run ``fence`` (a fence of each class under full-rate misses with the
       host accepting every second cycle)
   * - 16
     - The test controller sees only ``test_clk`` and cannot tell which cycle of a frame starts
       each group's shift clock, so the scan port timing cannot be met from outside.
     - serious
     - A south-edge output ``test_frame`` from the sequencer, high in the first ``test_clk`` cycle
       of each frame and constrained against ``test_clk``. The timing of ``scan_in``,
       ``scan_out`` and ``scan_en`` is specified from it.
     - The constraints time ``test_frame`` against ``test_clk`` in every mode (sign-off early check).
       R14: the scan shift simulation on the final netlist passes, and the sdc and slack checks
       pass in every mode.
   * - 17
     - The BIST condition (every class fenced, queues empty) still holds after a fence of each
       class and one more request, which now sits in a line, so March C- overwrites its result.
     - serious
     - A BIST start closes both ports, drains the request stage, queues and pipelines, sweeps all
       four classes, and starts the memory test only when those sweeps have ended and the flush
       buffers are empty.
     - Bench run ``bist`` (every accepted request flushed before the memory test)
   * - 18
     - A read to this node is followed within the spacing by a frame to another node. The
       forwarded frame and the reply meet on ``ring_out`` and one of them is lost.
     - serious
     - The spacing applies to any frame that follows a frame addressed to this node, whatever its
       destination, and the gap covers the handshake and the whole reply.
     - Bench run ``ring`` (forwarded requests and replies interleaved at the least spacing)

Review of the first full pass
-----------------------------

The routed layout of run R06 was read against the plan and the requirements in the same way.
Rows 19 to 28 are its findings, and rows 29 to 32 those of the first routed run at depth 4 (R10).
Where the covering run is not yet a routed sign-off run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The depth rule picks the flush buffer depth nearest 48,000 placed instances. Depth 6 placed
       50,743 (R02) and routed at 58,302 instances, far above the forecast growth.
     - minor
     - ``FLUSH_DEPTH`` is 4, a reasoned change after the RTL freeze. The bench's workload, credit
       and sweep-turn runs take the design's own depth.
     - R09: 42,891 cells synthesised, 48,411 instances at detailed placement; bench at depth 4
   * - 20
     - The final layout was at 54.6% against 53%, and the layout check accepted two points.
     - minor
     - The core is sized from the routed area per synthesised area of R06 at the new depth, and the
       layout check accepts one point.
     - R09 floorplan (235.87 x 146.88 um core); R14 routed at 53.3% (layout check, one point)
   * - 21
     - Register insertion of 693 to 802 ps at SS. The tree builder's delay chains set the worst
       setup path (``u_bank1.flush_valid_reg`` behind five delay buffers), the port skew miss at
       ``u_bank1.clock_enable_reg`` and many hold buffers; ten clock pins reached 65.8 ps of slew
       at TT against 60; bank 1's data0 clock led by 44.5 ps at FF against 45.
     - serious
     - The delay chain trim of R07 runs in the tree stage, the SRAM lead is aimed at 60 ps with a
       6 ps tolerance, and leaf clusters are capped at 40 um (the worst leaf net spanned 25 x 93
       um). Then (R10): the bank root gates are ICGx4, leaf clusters hold 16 sinks within 32 um,
       early leaf gate subtrees are padded up to the register mean after the trim, and registers
       more than 25 um from their leaf buffer get a buffer of their own. At global route the
       register arrivals at SS have a standard deviation of 16.2 ps (29.8 in R09), the port
       registers lie within 12 ps of their mean, the SRAM leads are 53.9 to 78.2 ps at FF and
       the estimated worst clock pin slew at TT is 35.1 ps. Insertion came down only to 693 ps
       at SS, since the path from the clock pin to a bank's root gate takes about 410 ps.
     - R09 and R10 at global route (estimates); the routed figures are in the R10 sign-off run.
       R14 sign-off: clock slew 43.6 ps at TT, port skew 24.8 ps at SS, SRAM leads 53.9 to
       78.2 ps at FF, ``clocks`` and ``macros`` pass
   * - 22
     - In functional mode the scan ports were timed at 0 ns, which the sdc check rejects, and
       ``scan_in[4]`` missed hold by 53 ps at SS because the flow never saw that budget.
     - serious
     - The scan ports get 40% of the period with a minimum of 0 in functional mode, and the flow SDC
       carries that budget, so hold repair covers it.
     - R09 hold repair; R14 sign-off: functional hold met at every corner, the scan ports included
       (``scan_in[15]`` +1.9 ps at FF), and the sdc check passes
   * - 23
     - In shift, ``req_valid`` reaches ``u_bank1.clock_enable_reg/D`` (the bank's root gate enable,
       a scan flop on its chain) one phase after its own group's edge and misses setup by 1.95 ns.
       The kit's Liberty checks D with no condition, although the flop takes SI in shift.
     - serious
     - In shift the paths from a tester input to other groups' registers are false, with the reason
       in the SDC. Paths into the port's own group and every path in capture keep their checks.
     - Constraint read on the R06 layout (no path left); R14 sign-off: shift and capture setup
       met (+986.6 ps at SS), sdc and exceptions pass
   * - 24
     - The flow repaired hold against its own SDC only, so ``flush_ready`` to ``flush_taken_reg``
       in shift and capture stayed 8 to 15 ps short.
     - serious
     - The flow SDC adds every mode's port budgets (scan ports in func, tester ports in shift and
       capture), so the one-corner repair sessions see all three modes.
     - R09 hold repair; R14 sign-off: hold met in all three modes at every corner
   * - 25
     - R06 ran the routed ECO stages as reports only and left -13.1 ps of setup at SS.
     - serious
     - Setup is repaired again on the global routes (R10: -40.5 ps there before repair, +5.8 ps
       after it, -4.2 ps routed at one endpoint). The routed repair itself could not be used:
       the router's incremental detailed route rerouted the whole block over its wires and
       crashed (row 30), so ``ECO_REPAIR`` defaults to 0 and the margins before detailed routing
       were widened (R11).
     - R10 routed; R11 for the wider margins
   * - 26
     - The bench run ``test_clocks`` fails on the final netlist from every start ("group 3 edge and
       no group 2 port change") and passes on the synthesised netlist.
     - serious
     - Not the design: on the scan-inserted netlist the shift before a capture frame loads the
       ring reset synchroniser (chain 8, group 2), so the ring node can sit in reset through the
       capture edge and ``ring_out`` does not move although group 2's clock pulses (waveform of
       the R06 final netlist). A capture frame now needs only its changes at phase 0, and the bench
       still requires at least ten capture frames with a group 2 change.
     - ``test_clocks`` on the R06 final and synthesised netlists from all four starts; case
       ``bench_ring_on_group3`` (the ring node on group 3's clock must fail). The sign-off gatesim
       check on the R14 final netlist passes ``test_clocks`` from all four starts
   * - 27
     - The router left four M4 spacing markers where each bank's data0 abuts data1.
     - minor
     - data1 stands one row step (2.16 um, also a whole number of M4 tracks) below data0, and the
       floorplan check holds the gap.
     - Floorplan check and its failing case ``floorplan_abutted_data``; R14: router 0
       violations, sign-off drc passes
   * - 28
     - Idle power was 14.3% of full load against 15%, which leaves little margin.
     - minor
     - Measured again on each final layout and reported with its run.
     - R10: 13.1% (1.470 of 11.200 mW, SS, extracted), the project's idle power check; R14:
       13.1% (1.480 of 11.300 mW)
   * - 29
     - Routed hold at FF missed by up to 10.7 ps on scan inputs of registers that the long-leaf
       split had moved later, and at SS by 23.0 ps from ``scan_in[8]`` and the ring inputs to the
       ring node's registers in capture, where the routed clock through the ring's test padding
       was slower than its estimate (R10).
     - serious
     - The split runs ahead of the FF hold repair, and the hold margins are 15 ps at FF and SS,
       with an SS hold repair on the global routes.
     - R11: functional hold met at every corner (+2.7 ps at FF at worst); the ring ports in shift
       and capture still miss by 15.1 ps at SS (closed by rows 33 and 34; R14 meets every mode)
   * - 30
     - The routed ECO's incremental detailed route took every net of the block as its work again,
       on top of the existing wires (606,200 violations 30% into its first pass), and ended in a
       segmentation fault (R10).
     - serious
     - The buffering ECO is not usable with this router, so ``ECO_REPAIR`` defaults to 0. The
       routed repair is then a threshold swap: the kit's R, L and SL variants of a cell share
       outline and pins, so a swap changes no wire, and the swaps are applied to the database
       saved before extraction. The repair margins before detailed routing carry the rest.
     - R10 (the failing stage and a second session on a copy of its input); the swap ECO on R11's
       routed database (32 swaps at SS, hold -34.2 to -20.9 ps under the flow SDC) and in R12
   * - 31
     - ``make signoff`` on a fresh build stopped at the power reports, which read the workload
       dumps of the idle power check before the checks had run (R10).
     - minor
     - The reports run the idle power check for their dumps.
     - R10 (the rerun of ``make signoff`` went through the reports)
   * - 32
     - In functional mode ``scan_in[8]`` was budgeted against ``core_clk`` but feeds chain 8's
       first register, ``reg_address[1]_reg`` on ``ring_clk``, so the core-to-ring bound, which
       ignores clock latency, met a budget that already held the mean clock arrival: -154.8 ps
       of setup at SS (R10).
     - serious
     - The functional SDC counts ``scan_in[8]`` from ``ring_clk``, with the same 427 ps budget.
     - Sign-off's slack check on the R11 layout with this SDC: functional setup +8.2 ps at SS
   * - 33
     - In shift and capture the ring inputs missed hold at the ring node's registers by 15.1 ps at
       SS, 10.1 at TT and 3.4 at FF (R11). Their budget counts from group 2's register nearest
       the mean, on a bank tree; the ring registers take the same test clock through the ring
       mux's padded test input. The branches part at the group buffer, and on the routed
       parasitics the ring register's clock came 112 ps after the reference where the global
       route estimate had 91 ps, more than the 15 ps repair margin. The flow's merged SDC read
       the routed paths as sign-off did (-16.4 ps at SS).
     - serious
     - The flow SDC bounds these inputs' hold in the test modes 30 ps tighter than sign-off, for
       repair only; their setup budgets are unchanged. The routed threshold swap ECO (row 30)
       repairs what is left.
     - R12, a full run from a clean checkout: the ring inputs meet in shift and capture at every
       corner (+5.1 ps at FF in shift at worst)
   * - 34
     - In R12 ``scan_in[8]`` to ``reg_address[1]_reg/SI`` missed hold by 5.6 ps at SS in capture
       and 2.6 ps at FF in shift, the one failing endpoint of the run. Chain 8 starts at the ring
       node, on the same late test branch as the ring inputs, but the tighter bound of row 33
       named the ring inputs only; the flow SDC also read the path about 10 ps better than
       sign-off, whose budget reference register is chosen with three corners loaded.
     - serious
     - ``scan_in[8]`` takes the same 30 ps tighter bound in the flow SDC. Its data path cells are
       RVT already, so the swap ECO can't slow it.
     - R13 to global route: one more hold buffer on the path, +62.4 ps as sign-off bounds it
       (R12: +32.6 ps there, -5.6 ps routed). R14, from a clean checkout: sign-off meets hold in
       shift and capture at every corner (+15.7 ps at SS, +4.9 at FF, neither at ``scan_in[8]``,
       which the reports give +9.1 ps in shift at FF), SIGNOFF PASS
   * - 35
     - Of the 6,109 hold buffers after the FF hold repair of release 1.0 (R14), 3,998 drive a scan
       flop's SI pin and 1,591 drive another hold buffer, so about nine in ten sit on the Q to SI
       hops of the chains, where they also toggle in the functional mode. The chains are cut on
       the placement before the tree exists, and the serpentine passes between the interleaved
       subtrees of different clock gates: 1,946 of 7,785 hops launch and capture on one leaf
       net. The repair also gave every path 15 ps, although the hops' hold slack moved by 6.3 ps
       at the 99th percentile from the placement estimate to extraction (other endpoints 13.8 ps).
     - moderate
     - After the tree, each chain segment visits its flops leaf net by leaf net, the leaves in a
       greedy tour that charges a hop into a later leaf, and the chain file is written again.
       The FF hold repair gives register to SI hops 7 ps and every other path 15 ps.
     - R15, from a clean checkout: 6,550 of 7,785 hops share a leaf net, hold buffers 1.73% of cell
       area (R14: 6.30%), 4,268 fewer instances at global route; the routed functional hold at
       FF misses in bank 3 (row 36's late subtree), so R15 is not signed off
   * - 36
     - About 410 ps at SS lay between the ``core_clk`` pin and a bank's root gate (R10), and the
       registers saw 418 to 685 ps at SS. The worst functional setup path of release 1.0 (+5.9 ps
       at SS, ``u_req_stage.address1[11]_reg`` to ``u_bank2.marker_count[1]_reg``) launched
       behind group mux 0 and eight BUFx12 delay buffers and captured behind mux 2 and six more,
       and on-chip variation took 100.0 ps from it, against 11.6 ps of reconvergence credit. The
       tree builder padded each gated level towards the latency of the deepest one, so the
       padding sat in the trunk and every register paid for it. The port's BUFx2 driver also
       drove a long wire to the root buffer (38 ps at the port, 78 ps of slew into the buffer).
     - moderate
     - The builder's insertion delay balancing is off. The root buffer is moved to the pin, and
       the early branches get chains of BUFx2 where they part from the late ones, including
       early registers that share a net with later loads. The SRAM taps drive their wires
       through a buffer of their own and are checked at FF before hold repair. Registers still
       early before the SS repair are delayed by half the difference between the setup slack
       of the paths they launch and capture.
     - R15: trunk to the group muxes 138 to 147 ps and to the root gates 221 to 229 ps at SS
       (R14: 194 to 279 and 274 to 360), ``core_clk`` insertion 347 to 595 ps (R14: 418 to 685),
       64.9 ps of variation on the worst setup path (R14: 100.0). Open: the padding leaves late
       branches late, and bank 3's latest subtree fails hold at FF by 10.5 ps routed
   * - 37
     - The tree used one buffer, BUFx12, for root, trunk, branches, leaves and delay padding
       (1,349 of them for 7,817 flops, 73 gates and 12 macros), and the clock group took 2.91 mW
       of 11.2 mW of standard-cell power at SS in the functional full-rate report.
     - moderate
     - Each buffer that drives registers gets the smallest of BUFx4, BUFx6f, BUFx8, BUFx10 and
       BUFx12 that keeps 35 ps of slew at SS on the placement estimate. The levels above keep
       BUFx12, because a smaller buffer there adds its delay to every register below (sizing
       every level from BUFx2 up raised the mean arrival from 534 to 686 ps in the tree
       trials). The padding uses BUFx2.
     - R15: clock group 2.25 mW at SS in the full-rate report (R14: 2.91 mW, target 1.75), 283
       BUFx12 left of 1,349, clock cell counts in the R15 record. Open: the pads that
       drive early register groups stayed BUFx2 and gave clock pins up to 90.7 ps at TT; commit
       0dba498 sizes them (tree trial only)
   * - 38
     - The recovery of rows 35 to 37 could be paid for in margin: release 1.0 ends with +5.9 ps of
       setup at SS and +1.9 ps of hold at FF.
     - moderate
     - The project's job target check reads the least setup margin at SS and hold margin at FF
       of every mode from the reports and fails below +6.0 and +1.9 ps.
     - R15: setup +2.6 ps at SS and hold -10.5 ps at FF in the functional mode, both below their
       floors; open
   * - 39
     - In R15 the functional hold at FF failed by 10.5 ps inside bank 3 once routed
       (``u_bank3.access_operand[39]_reg`` to ``u_bank3.merge_operand[39]_reg/D``), and by up to
       5.7 ps at 22 more endpoints there. The capture clock runs through the deepest gated subtree
       of the bank (leaf gate ``_74090_``, an ICGx1 behind a branch buffer with 31 to 35 fF of
       wire, and three buffer levels below it), the launch through a shallower one, so the two
       part at the bank's first buffer and on-chip variation acts on about 170 ps of capture
       clock against 107 ps of launch clock at FF (final layout, extracted). The only FF hold
       repair ran on the placement estimate; on R15's global routes at FF the path read +1.3 ps,
       and the data inputs' hold slack fell by 10.7 ps at the 99th percentile and by up to
       14.3 ps from there to the final layout (scan inputs 3.4 ps at the 99th percentile).
     - serious
     - Two stages between global and detailed routing, each an incremental global route on the
       stored routes: hold at FF on the global routes' parasitics with 15 ps for data inputs and
       7 ps for scan inputs (``flow/grt_hold.tcl``), then setup at SS with 20 ps and SS hold
       again (``flow/grt_setup.tcl``), since the FF hold buffers lengthen paths at SS. The deep
       subtree itself stays; the margin covers it.
     - On R15's global routes the FF stage added 178 hold buffers (hold share 1.71 to 1.92%).
       R16, from a clean checkout: the FF stage added 241 instances (hold share 1.73 to 2.03%),
       routed hold at FF +2.0 ps (flow) and +1.96 ps in sign-off, every mode and corner met
   * - 40
     - In R15 sign-off's port skew check failed in the functional mode on ``core_clk``: 87.1 ps
       at SS against 53.3 ps (5% of the period). The request stage's early register group
       (11 registers, 10 on port paths) was padded by the slack rule of row 36 for only half
       the difference between its launched and captured slack, and stayed 87 ps before the port
       registers' mean.
     - serious
     - A group with a register on a port path (an input port in its data input's fan-in or an
       output port in its output's fan-out) is padded to within 25 ps of the mean whatever the
       slack rule gives; the SS repair that follows takes back the setup of the paths it
       launches.
     - R16, from a clean checkout: the request stage group got four pads and is within the bound.
       Open: ``reg_read_data[8]_reg``, the last flop of chain 7, now arrives 70.4 ps after the
       ``core_clk`` mean at SS behind the ten BUFx2 pads of group mux 1's branch and a clock gate.
       ``flow/post_cts.tcl`` now also speeds the own clock path of a port register more than 30 ps
       after the mean (SLVT variants of its cells that clock at most 64 registers). Routed trial
       on R16's tree (R16 record): port skew 35.7 ps at most, sign-off's bound met
   * - 41
     - In R15 42 data pins exceeded the library's 320 ps slew limit at SS once routed (worst
       ``_40945_/A``, 380 ps, in every mode and corner): a net of 101 loads in bank 2 behind
       ``place8829`` (BUFx10) read 321 ps at its far pins on the global routes after the setup
       repair of that stage, which runs after the electrical repair and resizes and removes
       buffers.
     - moderate
     - Electrical repair (20% slew and capacitance margin) runs again as the last repair before
       detailed routing (``flow/grt_setup.tcl``), and the stage writes its remaining electrical
       violations to a report.
     - On R15's global routes: two nets buffered again, no violation left. R16, from a clean checkout: sign-off's
       electrical check meets every slew and capacitance limit in every mode and corner
   * - 42
     - In R16 21 register clock pins reached 93.5 ps of slew at TT (limit 60) behind two BUFx2
       leaf buffers and three BUFx2 pads that drive 8.5 to 15.9 fF of wire; the placement
       estimate already read 107 to 149 ps at SS there. The leaf sizing judged each buffer's
       output pin alone, and a master swap leaves the buffer's nets without wire parasitics
       until they are estimated again, so the sizes were chosen on the pins' load; the sizing
       after the early register padding also offered BUFx2.
     - serious
     - The sizing judges the worst slew on the buffer's net (output and every pin driven),
       counts a buffer that drives clock pins as a clock buffer whatever its net's type, no
       longer offers BUFx2 after the padding, and after the choice estimates the wires again
       and raises every buffer still over the target by one size, in up to eight rounds.
     - Repair stage on R16's ``5_3_hold.odb`` (estimates): 54 buffers raised in four rounds,
       worst 41.7 ps at SS (target 35, six buffers over, all BUFx12); the two worst R16 nets now
       BUFx12 at 37.9 and 41.3 ps. Routed trial from R16's FF hold repair on (R16 record): worst
       clock pin slew 40.2 ps at TT, sign-off's bound met; the tree stage's own sizing not rerun
   * - 43
    - R16 met setup at SS with +2.9 ps (release 1.0: +5.9 ps, the job's floor +6.0 ps) and hold at
      FF with +1.96 ps (floor +1.9 ps). The routed threshold-swap repair (``flow/eco.tcl``)
      stopped at zero slack: its SS stage read -2.0 ps after routing and swapped 11 cells to reach
      +2.9 ps, the sign-off's figure to the tenth, and its FF stage had nothing below zero to
      repair at +2.0 ps.
    - moderate
    - The swaps aim past zero: setup at SS to +8.0 ps and hold at FF to +3.0 ps, with the same
      guards (hold at SS and setup at FF clear of each swapped cell, SLVT share under 20%). The
      2 ps and 1.1 ps above the floors allow for the difference between the stage's
      extraction and the sign-off's.
    - Trial on the routed trial database of row 42 (stage scripts of the head, R16's ECO input
      state): setup at SS +1.4 to +17.0 ps with 16 cells swapped, SLVT share 7.75% unchanged
      to two places; hold at FF +2.0 to +3.6 ps with one swap. The sign-off command's slack
      and parasitics checks on that trial's final layout (a partial run) read setup +17.0 ps
      and hold +3.6 ps. R17, from a clean checkout: routed setup at SS +18.1 ps without a swap
      (sign-off +18.1 ps); at FF six hold swaps, and the worst hold path, a scan input's, has no
      slower cell left (row 45)
   * - 44
    - The clock group's power (R16: 2.23 mW at SS, target 1.75) includes the tree builder's
      dummy loads: 612 inverters (``clkload*``, INVx1 to CKINVDCx16) that it hangs on leaf nets
      to even out their loads. On R16's final layout they carry 1,125 fF of the clock nets'
      9,452 fF (pin and wire capacitance at SS, upper values, extracted), 12%, and they switch
      with the clock.
    - moderate
    - The tree builder runs without dummy loads (``-dont_use_dummy_load``). Each SRAM tap
      keeps the best of its three choices, and, as before, the FF hold stage moves a tap whose
      lead is under 52 ps to the bank net that gives at least 60 ps (run R20: bank 3's tag macro
      from 40.9 to 70.3 ps at FF, bank 1's data0 from 50.7 to 72.5 ps).
    - Tree stage, placement estimates at SS, the same script for both (``report_power`` with
      the tool's default activity, and ``scripts/clock_tree_figures.tcl``): clock group 1.12 to
      1.01 mW (-10%), cell area 6,534.9 to 6,465.5 um2, 50,660 to 50,039 instances, register
      arrivals mean 537.0 to 533.0 ps and latest 611.1 to 613.7 ps, worst clock pin slew 61.5 to
      61.1 ps; bank 1's least SRAM clock lead at FF fell from 50.5 to 43.0 ps on the estimate
      (floor 45 ps). On R20's placement, the same figures with and without dummy loads (the
      trial from R20's stitched placement with the builder's dummy loads, and R20's own tree):
      clock group 1.17 to 1.07 mW, register arrivals mean 561.6 to 559.6 ps and latest 645.3
      to 639.2 ps. Routed (R20): clock group 2.21 mW at SS on the workload (R19: 2.39)
   * - 45
    - In R17 the flow's routed hold at FF ended at -20.9 ps on four paths from scan inputs to
      their chains' first registers (``scan_in[2]`` to ``u_bank0.access_tag[27]_reg/SI``
      worst), all through BUFx2 cells of the slowest threshold, so the routed swaps could not
      repair them. The FF hold stage on the global routes had repaired them to its 7 ps margin,
      its legalisation left -4.3 ps, and routing took 16.6 ps more, as the budget's reference
      register (behind the request stage group's seven BUFx2 pads) is clocked 18 ps earlier
      once routed. Sign-off's functional mode, whose reference register lies 22 ps later at FF,
      read the worst at +1.0 ps: a pass, under the job's floor of +1.9 ps.
    - moderate
    - The flow SDC bounds the hold of every scan input 30 ps tighter than sign-off, on the
      functional budgets (``core_clk``, and ``ring_clk`` for ``scan_in[8]``) and on each group's
      shift and capture clocks, as it has bounded the ring inputs since row 34. The setup
      budgets are unchanged.
    - On R17's global route database (placement estimates at FF) the flow's worst hold falls
      from +2.1 to -27.9 ps with the bound, on the scan input paths alone. In R18 the FF repair
      after the tree placed 106.3 um2 of hold buffers (R17: 103.8). R18, from a clean checkout:
      in the flow's view, 30 ps tighter than sign-off's, the scan input paths read -4.6 to
      +4.3 ps at FF once routed, and they are no longer the least hold margin of the project's
      functional report, which is now a register-to-scan-input hop (row 46)
   * - 46
    - In R18 the least hold margin at FF is +1.0 ps in the functional and capture modes (job
      floor +1.9 ps), on the scan hop from ``u_bank3.u_flush_buffer.entry[0][90]_reg`` to
      ``u_bank3.merge_first_value[7]_reg/SI``: launch under leaf gate ``_74072_``, capture
      under bank 3's late gate ``_74090_`` (42 ps from clock to gated clock at FF), 26.5 ps of
      reconvergence credit. The FF hold stage on the global routes read it at +9.9 ps, over its
      7 ps margin for scan inputs; once routed it lost 8.9 ps, more than the 6.9 ps worst drop
      measured on R15 that set the margin. Its two hold buffers are BUFx2 of the slowest
      threshold, so the routed swaps cannot slow it.
    - moderate
    - Open. The next step is the scan input margin of the FF hold stage on the global routes
      (``flow/grt_hold.tcl``) raised from 7 to about 12 ps, from R18's measured 8.9 ps drop, and
      the share of hold buffers that it costs measured at global route before routing.
    - No run yet
   * - 47
    - A read of this node, header at ring edge 0, then a frame for another node at edges 4 and 5
      (header 0x3023), which breaks the spacing rule. The node forwarded the header after edge
      4, the reply header started after edge 5 and held the data word back, so the next node
      took the reply header as the frame's data word and the reply's data word as a header.
    - serious
    - The node counts an acknowledge one edge after its synchroniser, so it knows the reply
      header a cycle ahead and holds back a header whose data word would meet the reply. The
      synchroniser's first stage feeds nothing else. Normal replies leave a cycle later, the
      latest reply (at the time-out) is unchanged, and an acknowledge counts within 8
      ``ring_clk`` cycles of the data word (9 before).
    - Bench run ``ring``: a read of ``ID`` and a frame for another node at every offset of the
      16-cycle window
   * - 48
    - Both resets low from power-up at their minimum lengths, the ring node in a state about to
      raise a write of 1 to ``CONTROL``. The core domain left reset and armed on the low
      request at about 14 ns, the node raised the request at 19 ns, before its own reset acted
      at its third ``ring_clk`` edge, and a BIST started. ``req_ready`` rose at cycle 3,643
      instead of 269.
    - serious
    - The registers take ``ring_rst_n`` through an ``amc_reset_sync`` of their own and serve no
      access from the fourth ``core_clk`` edge after its fall (the fifth at the latest) until
      they have seen it high again. The node leaves reset with a cancelled request, which the
      registers answer without an access.
    - Bench run ``reset_all`` (both resets at their minimum lengths while a write waits in the
      node), the stand-alone power-up bench with the node's state set, and the gate-level runs
      from random starts
   * - 49
    - A write of 0x0002 to ``CONTROL`` whose request is in the registers' synchroniser when
      ``core_clk`` stops. The node timed out, withdrew the request and sent the error reply, and
      on resuming the registers acted on the sample taken before the stop and cleared the
      counters. With a second frame arriving before the clock returned, they took its address
      with the first frame's data.
    - serious
    - A timed-out request is no longer withdrawn. The node raises a cancel line and keeps the
      request and the held access up until the registers answer, which they do without an
      access when the cancel line is high at the answering edge. The held access is loaded only
      at the edge that raises a request, the next request waits for the answer to a cancelled
      one, and a ring reset leaves the held access alone. A write acts a cycle after the answer,
      from one registered sample of the cancel line. A read answered in the cycle where the cancel line
      rises may still load part of the read data and of a counter's holding register, after the
      node has decided on an error reply.
    - Bench run ``ring``: ``core_clk`` stopped one and two of its cycles after the request
      rises, resumed after the error reply, alone and with a following frame during which it
      resumes

   * - 50
    - Run R19's layout of the repaired netlist took 51.5% of the core against the 53% target
      (within one point), because the core was sized from run R06's routed area and the
      repaired RTL synthesises 4% smaller; its clock group (2.390 mW), ``core_clk`` insertion
      (596.1 ps) and full load (10.700 mW) were worse than release 1.1's (2.27 mW, 590.0 ps,
      10.600 mW).
    - moderate
    - The floorplan sizes the core from the netlist that it reads (the synthesised cell area
      times the routed growth measured in R19, 1.216) for 53% at 1.6:1, and the tree builder
      runs without its dummy loads (row 44). On that layout the insertion rose to 608.7 ps (run
      R20; bank 3's merge stage below one ICGx1 leaf gate with 349 sinks), so the routed ECO
      gives the three buffers between the ``core_clk`` port and the group clock muxes, which
      carry ``core_clk`` alone, their SLVT variant: every ``core_clk`` register moves earlier by
      the same time, and skew, setup and hold inside ``core_clk`` stay as they were.
    - Run R20: utilisation 52.95%, clock group 2.21 mW, full load 10.500 mW (three digits),
      insertion 608.7 ps, SIGNOFF PASS. Run R21 (R20 with the root buffers swapped): SIGNOFF
      PASS; insertion 575.8 ps, clock group 2.222 mW and full load 10.539 mW at six
      digits (10.600 mW at three, as release 1.1's figure was read), mean ``core_clk`` arrival
      at SS 504.9 ps (R20: 538.1), setup and hold as R20's. All three figures are no worse than
      release 1.1's and all three still miss their limits

The cases that held include back-to-back requests to one address, the same set with another tag,
a hit right after an allocation, an opcode change followed by a hit with the same opcode, reads two
cycles apart against writes three cycles after their read, the lockup latch from phase k to k+1,
the period budgets of L and M, the clock gate enable path, the port budgets, the macro pin edges and
orientation, the five-cycle hit path and the chain lengths.
