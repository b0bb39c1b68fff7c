R13 The scan_in[8] hold bound, to global route
==============================================

A clean clone of commit 560a529 (the flow SDC of commit d2ad58c, which gives ``scan_in[8]`` the
ring inputs' 30 ps tighter test-mode hold bound), with its build folder seeded from R12's
synthesis (whose content stamp agreed; every later stage ran again, floorplan included), and
``make grt NUM_CORES=8``. The run stops at global route, so that the fix is judged there: a full
run to sign-off takes about four and a half hours from a clean checkout.

::

    FIGURE hold ff setup_wns_ps 236.2 setup_tns_ps 0.0 hold_wns_ps 13.6 hold_tns_ps 0.0
    FIGURE repair ss setup_wns_ps 8.3 setup_tns_ps 0.0 hold_wns_ps 15.3 hold_tns_ps 0.0
    FIGURE repair hold_buffer_area_um2 446.0 cell_area_um2 7084.7 hold_share_pct 6.30
    FIGURE grt ss setup_wns_ps 15.5 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_tns_ps 0.0
    FIGURE grt instances 56622 utilisation_pct 53.3

Every figure is R12's within a tenth of a picosecond or one instance: the repair added one hold
buffer, on ``scan_in[8]``. Read on the global route database with placement estimates and the
flow SDC at SS (an OpenROAD session outside the flow), ``scan_in[8]`` to
``reg_address[1]_reg/SI`` in capture::

    R12:  0.0  input external delay    hold13221, scan_in_buffer8               slack +32.6 ps
    R13: -30.0 input external delay    hold10902, scan_in_buffer8, hold10903    slack +32.4 ps

So the path now has +62.4 ps as sign-off bounds it, against +32.6 ps in R12, whose routed
sign-off then read -5.6 ps at SS: the same 38 ps swing would leave about +24 ps. The functional
bound of this path (``ring_clk``) went from +52.8 to +82.6 ps; its setup budget of 427 ps against
the 10 ns ring period is not near. Detailed routing and sign-off have not run on this database; run R14 ran the same inputs from
a clean checkout to sign-off (SIGNOFF PASS).
