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
