R12 Full run from a clean checkout: ring-port hold bound and the threshold swap ECO
===================================================================================

A clean clone of commit a6efae3, with nothing seeded, and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in it: synthesis to GDS, the hand-off views, the reports,
the project's checks and the full sign-off run. During global routing the clone was
fast-forwarded to commit 5f02bf5, whose one change to a build input is ``flow/eco.tcl`` (the
threshold swap ECO); the ECO stages ran with it, and every earlier stage's content stamp is the
same at both commits. Before the sign-off command started, the clone was fast-forwarded again to
commit 3f3f611 (documents and ``signoff/pending`` only). Commit d2ad58c, after this run, adds
``scan_in[8]`` to the flow SDC's ring bound; no layout stage has run with it.

What changed since R11
----------------------

* The functional SDC counts ``scan_in[8]`` from ``ring_clk`` (commit 63552b5; design review row
  32). R11's layout had only been timed with it.
* The flow SDC bounds the ring inputs' hold in shift and capture 30 ps tighter than sign-off, for
  repair only (design review row 33).
* With ``ECO_REPAIR=0`` the routed ECO swaps cell thresholds (design review row 30).

Why the ring ports missed in R11
--------------------------------

R11's routed database, with its extracted parasitics and the flow SDC, at SS (an OpenROAD session
outside the flow)::

    Startpoint: ring_in_data[2] (input port clocked by capture_clk2)
    Endpoint: reg_write_data[2]_reg (rising edge-triggered flip-flop clocked by capture_clk2)
      242.1 ^ u_test_clocks.u_group_buffer2/Y           (launch side, early)
      705.2 v input132/A                                (budget reference + port wire)
      763.6 v reg_write_data[2]_reg/D
      686.1 ^ u_ring_clock_mux.u_mux/B1                 (capture side, after 13 test pads)
      801.6 ^ reg_write_data[2]_reg/CLK
      -35.2   clock reconvergence pessimism
      -16.4   slack (VIOLATED)

The global route report of the same run had +16.0 ps for this path: the ring register's clock
came 91 ps after the budget's reference register there and 112 ps after it on the routed
parasitics. Sign-off's shift and capture modes read -15.1 ps, so the flow SDC and sign-off agree
on the same parasitics; the earlier reading that the merged SDC saw these paths 40 ps better
compared global route estimates with routed parasitics. With the 30 ps tighter bound, the same
session reads -46.4 ps for the test clocks and an unchanged +39.0 ps for ``ring_clk``.

Placement, tree, repair and routing
-----------------------------------

::

    FIGURE floorplan core_um 235.872 x 146.880 die_um 240.192 x 151.200
    FIGURE dpl instances 48411 utilisation_pct 50.9
    FIGURE stitch chains 16 flops 7802 shortest 480 longest 498
    FIGURE cts test_clock u_ring_clock_mux.u_mux padding 13 latency_ss_ps 673.8
    FIGURE hold ff setup_wns_ps 236.2 setup_tns_ps 0.0 hold_wns_ps 13.6 hold_tns_ps 0.0
    FIGURE repair ss setup_wns_ps 8.3 setup_tns_ps 0.0 hold_wns_ps 15.3 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.5 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_tns_ps 0.0
    FIGURE grt instances 56621 utilisation_pct 53.3
    FIGURE drt violations 0
    FIGURE drt instances 56621 utilisation_pct 53.3

The tree and repair figures are within a few tenths of a picosecond of R11's, since every input
before the tree is the same. The ring inputs now take hold buffers (two on ``ring_in_data[2]``,
none in R11), and the routed block has 21 more instances than R11's (56,621 against 56,600). On the global routes, read with placement estimates and the flow SDC, the ring inputs'
worst hold is +18.2 ps under the tighter bound (``reg_address[6]_reg``), so about +48 ps as
sign-off bounds them. Detailed routing took about 70 minutes at 8 threads and left no violation in the router's own
count.

Routed ECO
----------

::

    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 9.0 setup_tns_ps 0.0 hold_wns_ps -3.8 hold_tns_ps -19.0
    FIGURE 5_6_eco_setup swap hold cells 9 slvt_share_pct 7.12
    FIGURE 5_6_eco_setup_swapped ss setup_wns_ps 9.0 setup_tns_ps 0.0 hold_wns_ps -3.8 hold_tns_ps -7.3
    FIGURE 5_6_eco_routed ff setup_wns_ps 258.8 setup_tns_ps 0.0 hold_wns_ps -20.3 hold_tns_ps -306.5
    FIGURE 5_6_eco swap hold cells 25 slvt_share_pct 7.10
    FIGURE 5_6_eco_swapped ff setup_wns_ps 258.8 setup_tns_ps 0.0 hold_wns_ps -20.3 hold_tns_ps -249.4

Every hold path that the ECO saw failing is a ring input under the 30 ps tighter bound
(``ring_in_data[6]`` to ``reg_address[6]_reg`` at -3.8 ps at SS and -20.3 ps at FF, so about
+26 and +10 ps as sign-off bounds them). The swaps moved the data path cells of these paths to
slower thresholds until none was left to swap (the input buffers and hold buffers are RVT
already), which took the total from -306.5 to -249.4 ps at FF. The worst other hold path at FF
was +2.8 ps (``scan_in[15]``). The swap ECO was tried before this run on R11's routed database:
at SS, 32 hold swaps took the flow SDC's hold from -34.2 to -20.9 ps, and with the setup
uncertainty raised by 20 ps to force setup misses, 73 setup swaps took setup from -11.8 to
+3.1 ps; the swapped database's DEF differs from the unswapped one in 89 component lines and in
no routed wire.

.. figure:: img/r12_routed.png

   The routed block of run R12, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Reports of every mode
---------------------

From this run's ``make reports`` (worst slack per clock, extracted, one corner a session)::

    FIGURE timing func ss core_clk setup wns_ps 9.0 failing 0 tns_ps 0.0
    FIGURE timing func ff core_clk hold wns_ps 3.9 failing 0 tns_ps 0.0
    FIGURE timing func ss ring_clk setup wns_ps 754.4 failing 0 tns_ps 0.0
    FIGURE timing shift ss shift_clk2 hold wns_ps 1.6 failing 0 tns_ps 0.0
    FIGURE timing shift tt shift_clk2 hold wns_ps -0.1 failing 1 tns_ps -0.1
    FIGURE timing shift ff shift_clk2 hold wns_ps -2.6 failing 1 tns_ps -2.6
    FIGURE timing capture ss capture_clk2 hold wns_ps -5.6 failing 1 tns_ps -5.6
    FIGURE timing capture tt capture_clk2 hold wns_ps -2.2 failing 1 tns_ps -2.2

The functional mode meets at every corner, and ``scan_in[8]``'s functional setup, -154.8 ps in
R10, is now +754.4 ps on ``ring_clk``. In shift and capture the ring inputs meet (+16.3 ps at SS
in capture, +5.1 ps at FF in shift at worst). One endpoint misses::

    Startpoint: scan_in[8] (input port clocked by capture_clk2)
    Endpoint: reg_address[1]_reg (rising edge-triggered flip-flop clocked by capture_clk2)
      241.5 ^ u_test_clocks.u_group_buffer2/Y
      715.8 v hold13221/Y (BUFx2_ASAP7_75t_R)
      757.8 v scan_in_buffer8/Y (BUFx2_ASAP7_75t_R)
      768.2 v reg_address[1]_reg/SI
      685.0 ^ test_clock_pad189478/Y                    (capture side, last of 13 test pads)
      800.1 ^ reg_address[1]_reg/CLK
      -35.1   clock reconvergence pessimism
       -5.6   slack (VIOLATED)

Chain 8 starts at the ring node's ``reg_address[1]_reg``, so ``scan_in[8]`` meets the same late
test branch as the ring inputs, but the tighter bound named the ring inputs only. Its two buffers
are RVT, so no threshold swap can slow the path, and a buffer needs routing. The flow SDC
reads this path about 10 ps better than sign-off's capture mode does (it was not among the
failing paths of the ECO stage at SS), because the budget's reference register, the one nearest
group 2's mean, is chosen with one corner loaded in the flow and with three in sign-off. A faster
ring test branch would help it but take the same amount from the ring node's paths into group 1
in capture (``u_regs.u_request_sync.stage1_reg`` at +12.8 ps at FF under the flow SDC), so the
fix is the same tighter bound on ``scan_in[8]`` (commit d2ad58c, not yet run).
