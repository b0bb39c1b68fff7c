R19 Ring node and register handshake repair: full run from a clean checkout
===========================================================================

A clean clone of commit 6e0b293, with nothing seeded, and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in it, started at 10:37. At 13:22, while detailed routing
ran, the clone was fast-forwarded to commit 0192cb9, which adds the new testbench runs and the
stand-alone power-up bench and changes no build input (``git diff --stat 6e0b293 0192cb9``: the
testbench, the unit test script and the README), so the sign-off command ran the new tests on this
layout. The run was not paused or restarted.

What changed since R18
----------------------

The RTL of the ring node and the registers (design review rows 47 to 49, commit dcc7975):

* The node counts an acknowledge one edge after its synchroniser and holds back a forwarded
  header whose data word would meet the reply, so such a frame is dropped whole. Normal replies
  leave one cycle later.
* A request that times out is cancelled, not withdrawn. The registers answer a cancelled request
  without an access, the held access is loaded only at the edge that raises a request and has no
  reset, and a write acts a cycle after the answer from one registered sample of the cancel line.
* The registers take ``ring_rst_n`` through their own ``amc_reset_sync`` and serve nothing until
  they have seen it high, and the node leaves reset with a cancelled request.

The constraints are unchanged apart from a comment; the crossing configuration lists the cancel
line with the held data.

Stages
------

::

    FIGURE gpl cells 41372 flops 7817 scan_flops 7802 clock_gates 74 buffers 3354
    FIGURE stitch chains 16 flops 7802 shortest 480 longest 498
    FIGURE cts pad added 435 register_mean_ss_ps 558.2 step_ss_ps 25.7
    FIGURE hold ff setup_wns_ps 247.4 setup_tns_ps 0.0 hold_wns_ps 6.3 hold_tns_ps 0.0
    FIGURE hold hold_buffer_area_um2 99.5 cell_area_um2 6422.7 hold_share_pct 1.55
    FIGURE repair ss setup_wns_ps 11.9 setup_tns_ps 0.0 hold_wns_ps 15.6 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.5 setup_tns_ps 0.0 hold_wns_ps 15.9 hold_tns_ps 0.0
    FIGURE grt_hold_before ff setup_wns_ps 232.1 setup_tns_ps 0.0 hold_wns_ps -1.8 hold_tns_ps -2.3
    FIGURE grt_hold ff setup_wns_ps 232.4 setup_tns_ps 0.0 hold_wns_ps 7.0 hold_tns_ps 0.0
    FIGURE grt_hold hold_buffer_area_um2 112.9 cell_area_um2 6438.0 hold_share_pct 1.75
    FIGURE grt_setup ss setup_wns_ps 20.9 setup_tns_ps 0.0 hold_wns_ps 16.6 hold_tns_ps 0.0
    FIGURE drt violations 0
    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 7.0 setup_tns_ps 0.0 hold_wns_ps 16.8 hold_tns_ps 0.0
    FIGURE 5_6_eco_setup_swapped ss setup_wns_ps 14.9 setup_tns_ps 0.0 hold_wns_ps 16.8 hold_tns_ps 0.0

Synthesis gave 41,317 cells, about 2,000 fewer than a synthesis of the RTL's first version of this
repair earlier the same day (43,352), with 14 fewer flip-flops; the difference is spread over the
whole block's gate mix, not the ring node, and the equivalence checks of the sign-off judge it.
The cell area after the tree is 6,422.7 um2 (R18: 6,651.0) and the hold buffers 1.75% of it on
the global routes (R18: 2.07%). The tree stage took 49 minutes and detailed routing 136 minutes
(R18: 45), with 15,565 violations after the first pass, 1,006, 40 and 4 after the next ones and
none at the end; part of the time went to testbench builds that shared the machine until 13:15.

Routed hold at FF in the flow's view, after the routed threshold swaps::

    FIGURE 5_6_eco_routed ff setup_wns_ps 214.3 setup_tns_ps 0.0 hold_wns_ps -7.1 hold_tns_ps -7.1
    FIGURE 5_6_eco swap hold cells 0 slvt_share_pct 11.23

One endpoint is left at -7.1 ps in the flow SDC, whose scan input bounds are 30 ps tighter than
sign-off's, and no threshold swap could slow it. The final database and the GDS were written at
15:05 and 15:11.

.. figure:: img/r19_routed.png

   The routed block of run R19, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).
