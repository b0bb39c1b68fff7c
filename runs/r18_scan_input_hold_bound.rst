R18 Scan inputs' hold bound: full run from a clean checkout
===========================================================

A clean clone of commit 86b86d3, with nothing seeded, and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in it. The run was not paused or restarted. It started at
00:35, while R17's reports, sign-off and release run were still going on the same machine;
detailed routing ended at 02:18 (45 minutes on 12 threads, 25.3 GB at peak), the final database
and the GDS at 02:28, and the sign-off command started at about 03:10. It is not a release run:
release 1.1 is R17's layout.

What changed since R17
----------------------

Only the flow SDC (design review row 45): the hold of every scan input is bounded 30 ps tighter
for repair than sign-off times it, on the functional budgets and on each group's shift and
capture clocks. Synthesis, placement and the tree are those of R17 to the figure (the same
register arrivals, pads and sizes at the tree stage).

Stages
------

::

    FIGURE hold ff setup_wns_ps 193.3 setup_tns_ps 0.0 hold_wns_ps 6.8 hold_tns_ps 0.0
    FIGURE hold hold_buffer_area_um2 106.3 cell_area_um2 6651.0 hold_share_pct 1.60
    FIGURE repair ss setup_wns_ps 13.9 setup_tns_ps 0.0 hold_wns_ps 15.9 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 14.0 setup_tns_ps 0.0 hold_wns_ps 16.0 hold_tns_ps 0.0
    FIGURE grt_hold_before ff setup_wns_ps 265.1 setup_tns_ps 0.0 hold_wns_ps -21.8 hold_tns_ps -126.4
    FIGURE grt_hold ff setup_wns_ps 231.3 setup_tns_ps 0.0 hold_wns_ps 6.3 hold_tns_ps 0.0
    FIGURE grt_hold hold_buffer_area_um2 138.7 cell_area_um2 6688.3 hold_share_pct 2.07
    FIGURE grt_setup_before ss setup_wns_ps -42.9 setup_tns_ps -1935.3 hold_wns_ps 16.0 hold_tns_ps 0.0
    FIGURE grt_setup ss setup_wns_ps 21.0 setup_tns_ps 0.0 hold_wns_ps 16.0 hold_tns_ps 0.0
    FIGURE drt violations 0
    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 11.5 setup_tns_ps 0.0 hold_wns_ps 10.8 hold_tns_ps 0.0
    FIGURE 5_6_eco_routed ff setup_wns_ps 262.8 setup_tns_ps 0.0 hold_wns_ps -4.6 hold_tns_ps -11.6
    FIGURE 5_6_eco_swapped ff setup_wns_ps 262.8 setup_tns_ps 0.0 hold_wns_ps -4.6 hold_tns_ps -7.7
    FIGURE 5_6_eco hold_buffer_area_um2 138.8 cell_area_um2 6690.5 hold_share_pct 2.07
    FIGURE final ss setup_wns_ps 11.5 setup_tns_ps 0.0 hold_wns_ps 10.8 hold_tns_ps 0.0

The bound cost 2.5 um2 of hold buffers after the tree and 3.8 um2 in all (hold share 2.07%,
R17: 2.02%). On the global routes the FF stage ended at +6.3 ps with the tightened scan input
paths among its endpoints (R17: -4.3 ps, one of them). Once routed, the flow's FF hold figure,
-4.6 ps, is still a scan input path (``scan_in[3]``), but in the flow's view, 30 ps tighter than
sign-off's; the swaps cannot slow it, and need not.

The project's functional report at FF (``build/reports/func_ff_timing_hold.rpt``) has its least
hold margin, +1.0 ps, on a register-to-scan-input hop, not on a scan input:
``u_bank3.u_flush_buffer.entry[0][90]_reg`` to ``u_bank3.merge_first_value[7]_reg/SI``, captured
behind bank 3's late gate ``_74090_`` (42 ps from clock to gated clock at FF). The FF hold stage
read it at +9.9 ps on the global routes, over its 7 ps margin for scan inputs, and routing took
8.9 ps from it (design review row 46). Its two hold buffers are BUFx2 of the slowest threshold.

.. figure:: img/r18_routed.png

   The routed block of run R18, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Sign-off and the project's checks
---------------------------------

The sign-off command's verdict (``make signoff`` log; every check passed, as in R17)::

    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its ``report.json``: setup +20.0 ps at SS (func), hold +1.04 ps at FF in every mode,
clock pin slew 42.8 ps at TT, port skew 35.5 ps, static IR drop 0.73%, utilisation 52.2%, cell
area 6,691.0 um2.

The project's checks (``build/checks.log``): utilisation 52.2%, SLVT 7.8% (3,698 of 47,346),
hold buffers 2.07% (1,903 instances, 138.8 of 6,691.0 um2), 16 chains of 480 to 498 flops (3.8%),
chain cover, layout figures, four-state after reset, scan shift with capture and back, shift IR
0.16% and the model check at SS, TT and FF all pass; failed::

    FAIL job_clock_power: 2.270 mW over the limit of 1.750 mW
    FAIL job_insertion: 593.1 ps over the limit of 450.0 ps
    FAIL job_hold_func: +1.0 ps at core_clk under the floor of +1.9 ps
    FAIL job_hold_capture: +1.0 ps at capture_clk3 under the floor of +1.9 ps
    FAIL job_targets: 4 of 8 missed (clock_power, insertion, hold_func, hold_capture)
    FAIL idle_power: full load idle_power_busy_mw 10.600 mW is over its bound 9.9 mW (standard cells, busy window, SS, extracted parasitics)

Against R17 (release 1.1): setup at SS +20.0 ps (+18.1), hold at FF +1.0 ps in func and capture
(+1.0 func, +2.0 capture), clock group 2.27 mW (2.27), full load 10.600 mW (10.600), idle 12.2%,
insertion 593.1 ps (590.0), hold buffers 2.07% (2.02%). The bound moved the scan inputs' paths
off the least hold margin, but the margin itself did not rise: the hop of row 46 sets it. No
release run was made on this build; release 1.1 stays R17's layout.
