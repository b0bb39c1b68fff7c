R17 Release 1.1: full run from a clean checkout, SIGNOFF PASS
==============================================================

A clean clone of commit 3a93dd0, with nothing seeded, and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in it: synthesis to GDS, the hand-off views, the reports,
the full sign-off run and the project's checks. The run was not paused or restarted. It started
at 22:42; the tree stage ended at 23:07, global routing with its hold and setup stages at 23:33,
detailed routing at 00:17 (42 minutes on 12 threads, 25.3 GB at peak), the final database and
the GDS at 00:25, the hand-off views and reports at 00:59, and the sign-off command at 01:21.
``make signoff`` ended with status 2: the sign-off verdict is **SIGNOFF PASS**, and the job
target and idle power checks failed on the targets below. The release run followed on the same
build (see "Release run").

What changed since R16
----------------------

The RTL, the constraints, the bench and the outline are those of release 1.0.

* The leaf sizing of ``flow/size_clock_tree.tcl`` judges each buffer by the worst slew on its
  net, estimates the wires again after the choice and raises what is still over the target, and
  ``flow/post_cts.tcl`` speeds the own clock path of a late port register (design review rows 40
  and 42). R16's record showed both on a routed trial from R16's FF hold repair on; this run is
  the first with them from the tree stage.
* The routed threshold swaps aim at setup +8 ps at SS and hold +3 ps at FF instead of zero
  (row 43).
* The project checks in ``make signoff`` run with ``make -k``, so that every check runs and
  reports even when one fails.

Stages
------

Figures from the flow's logs (placement estimates up to the repair stage, global route
estimates in the three global route stages, extracted parasitics after detailed routing; SS
for setup and FF for hold unless named)::

    FIGURE stitch chains 16 flops 7802 shortest 480 longest 498
    FIGURE cts sizing over_target 35 worst_slew_ss_ps 99.5
    FIGURE cts pad added 393 register_mean_ss_ps 532.8 step_ss_ps 27.8
    FIGURE cts sizing over_target 16 worst_slew_ss_ps 60.4
    FIGURE reorder hops 7785 shared_leaf_before 1943 shared_leaf_after 6550
    FIGURE hold ff setup_wns_ps 193.3 setup_tns_ps 0.0 hold_wns_ps 6.8 hold_tns_ps 0.0
    FIGURE cts sizing over_target 6 worst_slew_ss_ps 41.5
    FIGURE repair late_port_register reg_read_data\[8\]_reg mean_ps 536.6 from_ps 609.0 to_ps 560.3
    FIGURE repair ss setup_wns_ps 13.9 setup_tns_ps 0.0 hold_wns_ps 15.4 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.2 setup_tns_ps 0.0 hold_wns_ps 16.2 hold_tns_ps 0.0
    FIGURE grt_hold_before ff setup_wns_ps 266.2 setup_tns_ps 0.0 hold_wns_ps -11.3 hold_tns_ps -68.6
    FIGURE grt_hold ff setup_wns_ps 232.3 setup_tns_ps 0.0 hold_wns_ps -4.3 hold_tns_ps -4.3
    FIGURE grt_setup_before ss setup_wns_ps -43.3 setup_tns_ps -1977.4 hold_wns_ps 16.7 hold_tns_ps 0.0
    FIGURE grt_setup ss setup_wns_ps 20.0 setup_tns_ps 0.0 hold_wns_ps 16.7 hold_tns_ps 0.0
    FIGURE grt_setup instances 52639 utilisation_pct 52.2
    FIGURE drt violations 0
    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 18.1 setup_tns_ps 0.0 hold_wns_ps 10.9 hold_tns_ps 0.0
    FIGURE 5_6_eco_routed ff setup_wns_ps 269.4 setup_tns_ps 0.0 hold_wns_ps -20.9 hold_tns_ps -46.9
    FIGURE 5_6_eco swap hold cells 6 slvt_share_pct 7.80
    FIGURE 5_6_eco_swapped ff setup_wns_ps 269.4 setup_tns_ps 0.0 hold_wns_ps -20.9 hold_tns_ps -45.1
    FIGURE final ss setup_wns_ps 18.1 setup_tns_ps 0.0 hold_wns_ps 5.6 hold_tns_ps 0.0

The tree stage's first sizing, ahead of the padding, leaves 35 buffers over the 35 ps target
(all BUFx12 already); the sizing after the padding leaves 16 (60.4 ps at worst), and the repair
stage's 6 (41.5 ps on the estimate). Routed setup at SS came out at +18.1 ps, 1.9 ps under the
global route figure, so the setup swaps had nothing to do (R16: -2.0 ps routed, 11 swaps).

Hold at FF in the flow's view, which leaves the scan enable free, ended at -20.9 ps: four paths
from scan inputs to their chains' first registers (``scan_in[2]`` to
``u_bank0.access_tag[27]_reg/SI`` -20.9 ps, ``scan_in[3]`` -14.4, ``scan_in[0]`` -9.0,
``scan_in[9]`` -0.8), all through BUFx2 cells of the slowest threshold, which the swaps cannot
slow. ``scan_in[2]`` read -4.3 ps on the global routes after the FF hold stage had legalised its
buffers, and 16.6 ps less once routed: the flow budget's reference register,
``u_req_stage.address1[1]_reg`` behind the seven BUFx2 pads of the request stage's early group,
is clocked 18 ps earlier on the routed layout. Sign-off's functional mode counts the same budget
from another register near the mean (``u_bank2.queue_entry[0][44]_reg``, 22 ps later at FF), and
reads this path at +1.0 ps: it passes, under the job's hold floor of +1.9 ps. Commit 86b86d3
bounds the scan inputs' hold 30 ps tighter in the flow SDC, as it already bounds the ring inputs
(design review row 45); run R18 is its full run.

.. figure:: img/r17_routed.png

   The routed block of run R17, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Sign-off
--------

The sign-off command's own lines (``make signoff`` log excerpt; notes left out)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  crossings    8 of 8 items passed, 70 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  bench        17 of 17 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  power        5 of 5 items passed, 487 s
    PASS  electrical   19 of 19 items passed, 499 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  slack        54 of 54 items passed, 503 s
    PASS  corners      14 of 14 items passed, 503 s
    PASS  constrained  26 of 26 items passed, 840 s
    PASS  clocks       45 of 45 items passed, 841 s
    PASS  exceptions   3 of 3 items passed, 841 s
    PASS  sdc          31 of 31 items passed, 841 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  macros       11 of 11 items passed, 880 s
    PASS  routing      5 of 5 items passed, 987 s
    PASS  gatesim      24 of 24 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  rtl          7 of 7 items passed, 1227 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its ``report.json``: setup +18.1 ps at SS (func), hold +0.96 ps at FF (func), clock
pin slew 42.7 ps at TT, port skew 35.7 ps, static IR drop 0.73%, utilisation 52.2%, cell area
6,685.6 um2, wire length 421,334 um, 0 DRC violations.

The project's checks
--------------------

Every check ran (``build/checks.log``)::

    PASS utilisation: 52.2% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 3687 of 47284 cells SLVT, 7.8% (at most 28%)
    PASS hold_buffers: 1851 hold buffers (instances hold<n>), 135.0 of 6685.6 um2 of cell area, 2.02% (at most 3.0%)
    PASS chain_length: 16 chains of 480 to 498 flops (at most 700)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS chain_cover: 7802 flops in the chain file, 7802 scan flops in the layout
    PASS layout_figures: every target met on build/flow/6_final.odb
    PASS four_state: no control output unknown after reset (build/flow/6_final.v)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame (build/flow/6_final.odb)
    PASS shift_ir: shift drop at most 0.15% of 0.63 V per rail (SS, extracted parasitics, build/flow/6_final.odb)
    PASS model_check: 310 setup and hold figures of each corner's model within 3.0 ps of the block (ss, tt, ff)
    FAIL idle_power: full load idle_power_busy_mw 10.600 mW is over its bound 9.9 mW (standard cells, busy window, SS, extracted parasitics)
    FAIL job_clock_power: 2.270 mW over the limit of 1.750 mW
    FAIL job_insertion: 590.0 ps over the limit of 450.0 ps
    FAIL job_hold_func: +1.0 ps at core_clk under the floor of +1.9 ps
    FAIL job_targets: 3 of 8 missed (clock_power, insertion, hold_func)

Job targets
-----------

::

    target                                   limit          R14 (1.0)        R16         R17
    clock group, func full rate              <= 1.75 mW     2.91 mW          2.23 mW     2.27 mW   missed
    standard cells, full load (busy window)  <= 9.9 mW      11.300 mW        10.500 mW   10.600 mW missed
    idle against full load                   <= 15%         13.1% (1.480)    12.3%       12.2% (1.290) met
    hold buffers                             <= 3.0%        6.30%            2.03%       2.02%     met
    core_clk insertion, SS model             <= 450 ps      685 ps           630.6 ps    590.0 ps  missed
    least setup at SS, every mode            >= +6.0 ps     +5.9 ps          +2.9 ps     +18.1 ps  met
    least hold at FF, every mode             >= +1.9 ps     +1.9 ps          +2.0 ps     +1.0 ps   missed

The clock group is 1.08 mW internal and 1.17 mW switching (R16: 1.04 and 1.17). Hold at FF by
mode: func +1.0 ps, shift +9.9 ps, capture +2.0 ps; setup at SS by mode: func +18.1 ps, shift
and capture +986.7 ps.

Release run
-----------

``signoff run signoff/delano_amc.toml --release -j 6 --out build/signoff/release`` on the same
build, in the same clone, with ``runs/signoff.csv`` as this run's ``--record`` wrote it (the
file committed with this record). See the README's releases table for its last line.
