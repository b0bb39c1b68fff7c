R05 Repair after the tree, one corner a session
===============================================

Two runs on the same trees. The diagnosis ran on the R04 tree database (commit f224306); the
repair and global route ran on a tree built again from commit c474c4b (``NUM_CORES=8``, the
stages run one by one as the make file runs them).

Why repair after the tree never finished
----------------------------------------

R03 and R04 stopped the repair after 15 and 19 minutes without a line of output (the log is
written in 4 kB blocks). Run again with unbuffered output and a time stamp after each step, on
the R04 database with both corners loaded, every step up to hold repair took under a minute, and
the hold picture before repair was::

    FIGURE rd setup_wns_ps -225.9 setup_tns_ps -8284.1 hold_wns_ps -213.8 hold_tns_ps -210778.7

The worst hold path, from ``u_bank1.fence_clear_reg`` (capture_clk1) to
``u_fence_ctrl.state[0]_reg`` (capture_clk0), read -172.8 ps with a capture clock network delay
of 631.3 ps at FF. The same database and constraints with the FF corner alone loaded gave::

    WNS setup 212.0 hold -52.9 tns_hold -22240.2
    (same path) clock network delay (propagated) 483.5   slack -21.1

With several corners in one session the generated test clocks take the slow corner's latency up
to their source pin at the fast corner too, so the flow was repairing about 160 ps of hold
misses that sign-off, which times one corner at a time, does not see. Hold repair on 210 ns of
negative slack then ran for as long as it was let.

Fix
---

Commit c474c4b: every stage after the tree loads one corner (``flow/common.tcl``,
``load_built_stage``).

- ``5_3_setup`` (SS): electrical repair and setup repair, margin 10 ps.
- ``5_3_hold`` (FF): hold repair, margin 10 ps.
- ``5_3_repair`` (SS): hold at SS, margin 5 ps, then setup again.
- ``5_4_grt`` (SS): global route, electrical repair; timing repair waits for the routed database.
- ``5_6_eco_setup`` (SS) and ``5_6_eco`` (FF): extracted parasitics, repair where the routed
  slack fails, and incremental routing.

The flow also leaves out the setup of the functional clocks into scan inputs (``flow_exceptions``
in ``flow/common.tcl``): those paths carry data only with the scan enable high, which sign-off's
functional mode excludes by case analysis, and shift mode times them on the shift clocks.

The first hold repair at FF stopped at the cap on buffers, a share of the instances::

    [INFO RSZ-0032] Inserted 4277 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The specification's bound is on area (8% of the cell area), and a hold buffer is about a third
of the mean cell, so the cap on their number went from 8% to 15% of the instances, with the
area share read at each stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (corner loaded)
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Instances, utilisation
   * - tree (SS)
     - -116.8 / -4,561.0
     - -100.0 / -27,176.9
     - 53,419, 53.5%
   * - after setup repair (SS)
     - +10.5 / 0
     - -97.5 / -26,423.3
     - 53,451, 53.5%
   * - before hold repair (FF)
     - +222.9 / 0
     - -58.3 / -21,417.7 (3,298 endpoints)
     -
   * - after hold repair (FF)
     - +216.3 / 0
     - +9.5 / 0
     - 58,288, 54.6%
   * - after hold at SS and setup again (SS)
     - +12.4 / 0
     - +5.4 / 0
     - 58,295, 54.6%
   * - global route (SS, routed estimates)
     - -41.0 / -1,419.4
     - -7.8 / -11.8
     - 58,300, 54.6%

Hold buffers: 4,837 at FF and 7 more at SS, 353.1 um2, 4.68% of the standard-cell area
(7,538.8 um2). Cells 52,984, of which 8,765 flops (8,750 scan) and 10,086 buffers; threshold
mix 83.4% RVT, 8.2% LVT, 8.4% SLVT. Global route: no overflow on any layer, 20.4% of the
resources used (M2 33.9%, M3 36.1%), 520,239 um of wire.

What is left
------------

The tree's delay buffers set the hold buffer count and the worst setup path. The tree builder
treats the clock gates as macro sinks and pads the register branches with delay buffers towards
the gated branches' latency, and overshoots. On group 0 at SS, the common-logic registers sit
behind 13 delay buffers (about 31 ps each) and arrive about 90 ps after bank 0's registers; the
shift path from ``u_bank0.queue_entry[0][36]_reg`` to ``u_req_stage.fence1_reg/SI`` missed hold
by 64.2 ps at SS before repair. The worst setup path at global route is in bank 0::

    Startpoint: u_bank0.forward_tag_reg    (clock at 805.7 ps, behind five delay buffers)
    Endpoint: u_bank0.merge_second_value[16]_reg   (clock at 744.6 ps, behind a leaf gate)
    -41.0   slack (VIOLATED)

Scan shift simulation on the repaired database
----------------------------------------------

``scripts/scan_shift_sim.py`` on ``5_3_repair.odb`` (every group root saw 1,122 shift and 2
capture edges, none in quiet frames) failed chain 7::

    FAIL scan_shift: chain 7 passes the pattern up to u_ring_node.reply_data[10]_reg, not through flop 547 (reg_read_data[5]_reg)
    FAIL scan_shift: chain 7 (551 flops): 11 of 22 bits arrived after the chain length, 11 wrong

``u_ring_node.reply_data[10]_reg`` is on the ring clock (group 2) but stood in a group 1 chain.
The stitch log showed why::

    Synchroniser reg_read_data\[10\]_reg then u_ring_node.reply_data\[10\]_reg

``reg_read_data[10]`` takes the ring node's address through a few gates and feeds only the ring
node's reply register, so the stitcher took it for a synchroniser's first stage and kept the
pair together in the first stage's group. Group 2 shifts after group 1 in each frame, so the
ring flop took its predecessor's new value and the chain lost a bit. This is the pairing seen
on the trial stitch of R03 (chain 7).

Fix (commit 1e404b1): both stages of a pair must share a clock and a group. The stitch then
found the four real synchronisers only, and the same simulation on the new stitch passed
(16 chains, two capture frames, one edge a frame at each root). The simulation models also give
every register 10 ps of clock-to-output delay, since zero-delay clock buffers order a tree's
edges only within a time step.
