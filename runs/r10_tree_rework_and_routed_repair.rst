R10 Tree rework, setup repair on the global routes, and the first routed run at depth 4
=====================================================================================

A clean clone of commit e11ff7c with ``make grt NUM_CORES=8``, then, after a look at its global
route, commit a235384 pulled into the same clone and ``make grt`` and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` run there. The build folder was seeded with R09's synthesis, floorplan,
placement and stitch results, whose inputs are the same content at this commit (the make's
content stamps agreed for every stage up to detailed placement); scan stitching ran again,
because a constraint file that its stamp reads had changed since R09 (the shift exception of
commit e24e064). Every later stage ran in this run.

What changed since R09
----------------------

Each change answers a figure of R09's global route database:

* The bank root gates are ICGx4 (``flow/cts.tcl``, swapped before the tree). As ICGx1 the root
  gate of bank 3 drove its two tree buffers with a 122 ps slew at SS, and the first buffer below
  it took 65 ps.
* Leaf clusters are capped at 16 sinks within 32 um.
* After the delay chain trim, each leaf gate whose registers' mean SS arrival lies below the mean
  of all ``core_clk`` registers gets one BUFx12 ahead of its clock input for each 31 ps of the gap
  (``pad_early_gates`` in ``flow/trim_delay_chains.tcl``). R09's leaf gate subtrees had means
  from 671 to 788 ps at SS, and the worst path at global route ran from a padded ungated branch
  (784 ps) into a leaf gate's subtree at 674 ps.
* Registers more than 25 um from their leaf buffer get a buffer of their own at their centre
  before the last repair (``split_long_leaves`` in ``flow/post_cts.tcl``). The few registers that
  a bank's root gate clocks directly get a shallow tree of their own whose leaves ignore the
  cluster limits: ``u_bank3.data0_write_enable_reg`` sat 70 um from its buffer, at 76.5 ps of
  clock slew at SS (66.1 ps at TT in R09, against sign-off's 60).
* Setup is repaired again on the global routes (``flow/global_route.tcl``), since the placement
  estimates read the wires light: R09 was at +11 ps after the tree and at -49.7 ps at global route.

Tree
----

::

    FIGURE cts trim before register_mean_ss_ps 678.4
    FIGURE cts trim removed 18 register_mean_ss_ps 670.3
    FIGURE cts pad added 25 register_mean_ss_ps 680.5
    FIGURE cts bank 0 corner ff flop_mean_ps 355.7 sram_lead_min_ps 70.0 sram_lead_max_ps 78.2
    FIGURE cts bank 1 corner ff flop_mean_ps 362.2 sram_lead_min_ps 62.5 sram_lead_max_ps 69.7
    FIGURE cts bank 2 corner ff flop_mean_ps 355.1 sram_lead_min_ps 59.8 sram_lead_max_ps 65.2
    FIGURE cts bank 3 corner ff flop_mean_ps 353.7 sram_lead_min_ps 53.9 sram_lead_max_ps 63.3
    FIGURE repair leaf_split nets 22 buffers 23

The bank means at SS now lie within 19 ps of each other (687.4 to 706.5 ps), against 53 ps in
R09 (712.2 to 765.0). Figures of the tree at global route from ``scripts/clock_tree_figures.tcl``
(placement parasitics, so the slews are estimates), each corner in its own session, against R06
and R09 read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R09
     - R10
   * - Register arrival at SS, mean and standard deviation (ps)
     - 723.6, 27.1
     - 735.2, 29.8
     - 693.1, 16.2
   * - Register arrival at SS, earliest to latest (ps)
     - 658.5 to 792.0
     - 668.5 to 792.3
     - 653.8 to 767.8
   * - Register arrival at TT and FF, standard deviation (ps)
     -
     - 19.4 (TT)
     - 10.8 (TT), 8.1 (FF)
   * - Port registers at SS, standard deviation and latest above the mean (ps)
     - 9.3, 57.6
     - 4.3, 13.2
     - 8.6, 11.4
   * - Largest clock pin slew at TT (ps, estimate)
     - 59.0 (u_bank1.tag_write_enable_reg)
     - 66.1 (u_bank3.data0_write_enable_reg)
     - 35.1 (u_bank3.forward_tag_reg)
   * - Hold buffers, share of cell area
     - 4.69% (353.3 um2)
     - 3.95% (272.6 um2)
     - 4.17% (289.3 um2)

The spread of the register arrivals halved and the worst clock pin slew is well under the 60 ps
of sign-off. Insertion came down by 42 ps at SS, not to the roughly 300 ps that a tree of this
span could have: the path from the ``core_clk`` pin to a bank's root gate alone takes about
410 ps at SS (the pin's own 65 ps, two buffers, the group clock mux, two more buffers and the
gate). The hold buffers grew slightly, from 3.95% to 4.17% of the cell area, well under 8%.

Repair and global route
-----------------------

::

    FIGURE tree ss setup_wns_ps -108.6 setup_tns_ps -1552.4 hold_wns_ps -105.2 hold_tns_ps -20298.2
    FIGURE setup ss setup_wns_ps 11.6 setup_tns_ps 0.0 hold_wns_ps -103.0 hold_tns_ps -19829.0
    FIGURE hold ff setup_wns_ps 236.2 setup_tns_ps 0.0 hold_wns_ps 9.3 hold_tns_ps 0.0
    FIGURE repair ss setup_wns_ps 11.5 setup_tns_ps 0.0 hold_wns_ps 5.3 hold_tns_ps 0.0
    FIGURE route ss setup_wns_ps -40.5 setup_tns_ps -2941.5 hold_wns_ps 7.8 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 5.8 setup_tns_ps 0.0 hold_wns_ps 7.8 hold_tns_ps 0.0
    FIGURE grt instances 54463 utilisation_pct 52.9
    Total          3643674        721090           19.79%             0 /  0 /  0

Before the tree was reworked, the setup TNS straight after the tree was -6,600 ps (R09); now it
is -1,552 ps. On the global routes setup still reads -40.5 ps before repair, and the new repair
there brings it to +5.8 ps with no failing endpoint; global route has no overflow. The first
global route of this run, before the leaf split was pulled in, read -45.9 ps before repair, +5.4
ps after it, and -18.2 ps of hold at SS; with the split, hold at SS is +7.8 ps. With no overflow
and setup met on the global routes, detailed routing started.

The worst path at global route still launches from a register that the root gate clocks
directly, behind five delay buffers, and captures behind a leaf gate::

    Startpoint: u_bank0.forward_tag_reg
    Endpoint: u_bank0.merge_first_value[1]_reg
      407.8 ^ u_bank0.u_root_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)   slew 33.3
      450.2 ^ delaybuf_73_core_clk/Y ... 604.2 ^ delaybuf_77_core_clk/Y
      779.8 ^ u_bank0.forward_tag_reg/CLK
     1715.6 ^ u_bank0.merge_first_value[1]_reg/CLK (behind leaf gate _74114_ and one pad buffer)
        5.8   slack (MET)

The trim keeps those five buffers because the mean of the 81 registers below them is close to
the mean of all registers; ``forward_tag_reg`` sits on the deepest of that shallow tree's leaves,
87 ps above the mean.

Detailed route
--------------

::

    FIGURE drt violations 0
    FIGURE drt instances 54463 utilisation_pct 52.9

Detailed routing took 70 minutes at 8 threads and left no violation in the router's own count.

.. figure:: img/r10_routed.png

   The routed block of run R10, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Routed ECO
----------

The routed database read, extracted at each corner in its own session::

    FIGURE 5_6_eco_setup_routed ss setup_wns_ps -4.2 setup_tns_ps -4.2 hold_wns_ps -23.0 hold_tns_ps -45.0
    FIGURE 5_6_eco_routed ff setup_wns_ps 242.3 setup_tns_ps 0.0 hold_wns_ps -10.7 hold_tns_ps -46.9

The ECO at SS resized one cell (setup +0.2 ps) and moved twelve hold buffers into place (hold
+2.5 ps), then destroyed the wires of the 27 nets that changed and started the incremental
detailed route. That route failed: the router took every net of the block as its work again, on
top of the existing wires, and reported 606,200 violations 30% into its first pass with 25.7 GB in
use (a second session on a copy of the routed database, run to see the stage's end, which the
buffered log had cut short); the stage itself ended in a segmentation fault after 17 minutes. The
router in this version has no working incremental mode for a routed block, so ``ECO_REPAIR``
now defaults to 0 (the ECO stages report only), and the repair margins before detailed routing
stand in for the routed repair. This run then went on with ``ECO_REPAIR=0``.

The routed misses it left, from the stage reports:

* SS hold, -23.0 ps: ``scan_in[8]`` to ``reg_address[1]_reg/SI`` in capture (``capture_clk2``),
  the ring node's registers behind their test clock padding (13 BUFx2), which extraction made
  slower than the estimates; the ring inputs to the same registers follow at -13 to -19 ps.
* FF hold, -10.7 ps at most: scan inputs of registers that the long-leaf split moved later
  (``u_bank2.tag_write_data[82]_reg`` to ``u_bank2.tag_write_enable_reg/SI``, -7.7 ps, behind
  the split's buffer), since the split came after the FF hold repair; and SRAM write data
  registers at -2.5 to -6.2 ps.
* SS setup, -4.2 ps at one endpoint (``u_bank2.marker_count[1]_reg/D``).

Run R11 moves the split ahead of the FF hold repair and widens the margins.

A trap met on the way: ``make flow-image-final`` in the same clone, called without
``ECO_REPAIR=0``, found the ECO stages' stamps changed and started the repairing ECO again; it was
stopped, and the final database, written by the report-only run before it, was not touched. With
the new default the two agree.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6 ECO_REPAIR=0 SIGNOFF_FLAGS=--record`` on the report-only
ECO result. The first call stopped at the power reports, which read the idle power check's dumps
before the checks had made them; commit 307806c makes the reports run that check, and the second
call went through. The verdict::

    FAIL  slack        46 of 55 items passed
            fail setup/func/SS: -0.15483 ns (at least 0), scan_in[8] to reg_address[1]_reg/SI; 2 of 16832 endpoints miss
            fail hold/func/FF: -0.007715 ns (at least 0), u_bank2.tag_write_data[82]_reg/QN to u_bank2.tag_write_enable_reg/SI; 15 of 16827 endpoints miss
            fail hold/shift/SS: -0.033943 ns (at least 0), scan_in[8] to reg_address[1]_reg/SI; 17 of 16822 endpoints miss
            fail hold/capture/SS: -0.033944 ns (at least 0), scan_in[8] to reg_address[1]_reg/SI; 17 of 16822 endpoints miss
            (and TT and FF in shift and capture: -20.5 and -13.9 ps, the same path)
    FAIL  clocks       45 of 47 items passed
            fail pending/port_skew/func/*: nothing fails under the pending row ...: remove the row
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
    FAIL  sdc          31 of 33 items passed   (the two functional scan port rows: nothing fails under them)
    FAIL  routing      5 of 6 items passed     (the M4 spacing row: nothing fails under it)
    FAIL  gatesim      24 of 25 items passed   (the test_clocks row: nothing fails under it)
    PASS  lock, size, structure, design, equiv, placement, lvs, crossings, grid, coverage, macros,
          bench, parasitics, electrical, corners, power, ir, exceptions, drc, rtl, mutants, goals
    SIGNOFF FAIL delano_amc (not signed off): 23 passed; failed: gatesim, routing, slack, clocks, sdc

Seven pending rows of R06 are closed by this run: shift setup, port skew (23.6 ps), clock slew
(39.3 ps worst), the functional scan port budgets, the M4 spacing between the stacked data
macros, and ``test_clocks`` on the final netlist; ``signoff/pending`` drops them. Sign-off's
figures: setup at SS -154.8 ps in func (+94.1 at TT, +232.6 at FF), +986.4 ps in shift and
capture; hold +1.8 ps (SS), +3.2 (TT), -7.7 (FF) in func, and -33.9, -20.5, -13.9 ps in shift
and capture; clock latency 758 ps, clock skew 109 ps; utilisation 52.9%; 49,108 cells placed
besides the taps; wire length 413,912 um; IR drop 0.73%; power 35.5 mW.

The project's own checks, on the same layout, all passed::

    PASS utilisation: 52.9% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 3643 of 49108 cells SLVT, 7.4% (at most 28%)
    PASS hold_buffers: 3969 hold buffers (instances hold<n>), 289.3 of 6930.9 um2 of cell area, 4.17% (under 8%)
    PASS chain_length: 16 chains of 480 to 498 flops (at most 700)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS four_state: no control output unknown after reset (build/flow/6_final.v)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame
    PASS shift_ir: shift drop at most 0.16% of 0.63 V per rail (SS, extracted parasitics)
    PASS idle_power: idle 1.470 mW is 13.1% of full load 11.200 mW (SS, extracted parasitics)

What the misses are
~~~~~~~~~~~~~~~~~~~

* ``setup/func/SS``: chain 8 starts on ``reg_address[1]_reg``, a ring node register on
  ``ring_clk``. The functional scan budget counts ``scan_in[8]`` from the mean ``core_clk``
  arrival (691 ps) plus 427 ps, and the core-to-ring bound of 1,067 ps, which ignores clock
  latency, then sees 1,118 ps before the path starts. The path carries no data in functional
  operation, but the budget is wrong: it must count from the clock of the chain's first register.
  Commit 63552b5, after this run, counts ``scan_in[8]`` from ``ring_clk``; read on this run's
  stitched database, the path then meets the ring period with 9.48 ns to spare (ideal clocks).
  No layout stage has run with it yet, since every constraint file is an input of every stage.
* ``hold/shift/*`` and ``hold/capture/*``: the ring node's registers are clocked in the test modes
  through the ring's test padding (13 BUFx2 after the test clock mux input), later than group 2's
  mean arrival, from which their ports' minimum budget of 0 counts; with 5% OCV on the long
  uncommon branch the hold check fails. The flow's SDC, with the modes merged and ``test_mode``
  free, read the same paths about 40 ps better (+7.8 ps at SS on the global routes). The fix is a
  hold repair session on each test mode's own SDC, or a shorter ring test branch. (Corrected in
  the R12 record: that comparison set global route estimates against routed parasitics; on the
  same routed parasitics the flow's SDC and sign-off's modes agree within 1.3 ps.)
* ``hold/func/FF``: the long-leaf split came after the FF hold repair (see above); R11 changes
  the order.

Hand-off views and reports of this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS model_check: 310 setup and hold figures of build/handoff/delano_amc_ss.lib within 3.0 ps of the block (ss)
    PASS model_check: 310 setup and hold figures of build/handoff/delano_amc_tt.lib within 3.0 ps of the block (tt)
    PASS model_check: 310 setup and hold figures of build/handoff/delano_amc_ff.lib within 3.0 ps of the block (ff)
    FIGURE power func_full ss total_mw 43.000
    FIGURE power func_idle ss total_mw 3.010
    FIGURE power shift ss total_mw 5.960
    FIGURE power capture ss total_mw 6.430
    FIGURE ir func_full ss VDD drop_mv 5.250 drop_pct 0.830 drop_125_pct 1.037
    FIGURE ir func_full ss VSS drop_mv 4.250 drop_pct 0.670 drop_125_pct 0.838
    FIGURE ir shift ss VDD drop_mv 0.977 drop_pct 0.160 drop_125_pct 0.200
    FIGURE ir capture ss VDD drop_mv 1.010 drop_pct 0.160 drop_125_pct 0.200
    FIGURE timing func ss core_clk setup wns_ps -4.2 failing 1 tns_ps -4.2
    FIGURE timing func ss ring_clk setup wns_ps -154.8 failing 1 tns_ps -154.8
    FIGURE timing func ff core_clk hold wns_ps -7.7 failing 15 tns_ps -33.1
    FIGURE timing func ff ring_clk hold wns_ps 15.2 failing 0 tns_ps 0.0

The power reports take the full-rate and idle activity from the idle power check's workload run on
the final netlist, and shift and capture from random chain data; their totals include the SRAM
macros' Liberty power, which the idle power check leaves out.
