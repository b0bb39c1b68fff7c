R20 Outline from the netlist that is laid out: full run from a clean checkout
=============================================================================

A clean clone of commit f78966c, with nothing seeded, and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=8 HANDOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in it, started at 17:58. Once the GDS was written (22:27), the target was stopped at the start of its
hand-off step, and the rest of it was started by hand in the same clone, side by side instead of
one after the other, to fit the session: the sign-off command with ``--record`` (``signoff run
signoff/delano_amc.toml -j 8 --record --out build/signoff/full``), ``make -j4 handoff reports``
and, after them, ``make -k -j4 checks`` (the target's own commands).

What changed since R19
----------------------

The RTL, the constraints and the testbench are unchanged. The flow (commit f78966c):

* The floorplan sizes the core from the netlist that it reads: the macros' area (11,235.8 um2)
  and the synthesised standard cells' area (5,424.4 um2) times 1.216, the growth to the routed
  cells and taps measured in R19, for 53% at 1.6:1. The core is 232.04 x 144.72 um (R19:
  235.87 x 146.88 um, sized from R06's area) in a die of 236.36 x 149.04 um. The die now holds
  two rows of bump sites on the 50 um pitch instead of three, 8 sites, and the bump feed points
  were generated again from the grid (``make flow-sources``, 32 points a rail).
* The tree builder runs without its dummy loads (design review row 44), and each SRAM tap keeps
  the best of its three choices instead of the last.
* ``HANDOFF_JOBS`` runs the hand-off and report sessions side by side.

Stages
------

::

    FIGURE floorplan macro_area_um2 11235.8 synth_cell_area_um2 5424.4 routed_estimate_um2 6596.0
    FIGURE floorplan core_um 232.038 x 144.720 die_um 236.358 x 149.040
    FIGURE gpl cells 41459 flops 7817 scan_flops 7802 clock_gates 74 buffers 3441
    FIGURE gpl instances 46762 utilisation_pct 51.9
    FIGURE stitch chains 16 flops 7802 shortest 480 longest 498
    FIGURE cts pad added 471 register_mean_ss_ps 556.7 step_ss_ps 27.2
    FIGURE cts bank 3 corner ff flop_mean_ps 310.4 sram_lead_min_ps 40.9 sram_lead_max_ps 66.3
    FIGURE hold sram_lead u_bank1.u_data0.u_macro from 50.7 to 72.5 ps at FF, tap u_bank1.gated_clock
    FIGURE hold sram_lead u_bank3.u_tag.u_macro from 40.9 to 70.3 ps at FF, tap clknet_0_u_bank3.gated_clock
    FIGURE hold ff setup_wns_ps 240.3 setup_tns_ps 0.0 hold_wns_ps 6.7 hold_tns_ps 0.0
    FIGURE hold hold_buffer_area_um2 95.2 cell_area_um2 6375.1 hold_share_pct 1.49
    FIGURE repair ss setup_wns_ps 10.6 setup_tns_ps 0.0 hold_wns_ps 9.5 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.7 setup_tns_ps 0.0 hold_wns_ps 15.7 hold_tns_ps 0.0
    FIGURE grt_hold_before ff setup_wns_ps 247.4 setup_tns_ps 0.0 hold_wns_ps -3.9 hold_tns_ps -9.0
    FIGURE grt_hold ff setup_wns_ps 247.4 setup_tns_ps 0.0 hold_wns_ps 7.1 hold_tns_ps 0.0
    FIGURE grt_setup ss setup_wns_ps 20.7 setup_tns_ps 0.0 hold_wns_ps 15.7 hold_tns_ps 0.0
    FIGURE grt_setup hold_buffer_area_um2 106.5 cell_area_um2 6391.4 hold_share_pct 1.67
    FIGURE grt_setup instances 50192 utilisation_pct 53.0
    FIGURE drt violations 0
    FIGURE 5_6_eco_setup_routed ss setup_wns_ps -16.2 setup_tns_ps -79.1 hold_wns_ps 19.2 hold_tns_ps 0.0
    FIGURE 5_6_eco_setup swap setup cells 29 slvt_share_pct 10.99
    FIGURE 5_6_eco_setup_swapped ss setup_wns_ps 11.3 setup_tns_ps 0.0 hold_wns_ps 19.2 hold_tns_ps 0.0
    FIGURE 5_6_eco_routed ff setup_wns_ps 255.0 setup_tns_ps 0.0 hold_wns_ps 1.1 hold_tns_ps 0.0
    FIGURE final ss setup_wns_ps 11.3 setup_tns_ps 0.0 hold_wns_ps 19.2 hold_tns_ps 0.0

Global routing ended with no overflow on any layer (20.3% of the routing resources used).
Detailed routing took about 2 hours 10 minutes (15,143, 2,052 and 1,198 violations after its
first three passes, none at the end). The routed setup at SS read -16.2 ps in the flow, and 29
threshold swaps took it to +11.3 ps; the FF hold in the flow's view, whose scan input bounds are
30 ps tighter than sign-off's, is +1.1 ps with no swap.

.. figure:: img/r20_routed.png

   The routed block of run R20, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

The tree
--------

Measured beside the run at the tree stage, on placement estimates at SS (``report_power`` with the
tool's default activity and ``scripts/clock_tree_figures.tcl``), against R19's tree and a trial
with the builder's dummy loads on R20's own stitched placement (the tree stage of commit f78966c
with the previous ``flow/cts.tcl``, not routed):

::

                                 R19 tree    R20 with dummy loads (trial)    R20 tree
    clock group, mW              1.18        1.17                            1.07
    register arrival mean, ps    560.5       561.6                           559.6
    latest register, ps          618.5       645.3                           639.2
    worst clock pin slew, ps     69.5        90.3                            88.4

The smaller outline alone left the clock group as it was (1.18 to 1.17 mW); the builder without
dummy loads took 9% off it. The latest registers of R20's tree are bank 3's merge stage registers
below leaf gate ``_70950_`` (ICGx1, 349 sinks, three buffer levels below it): 636 to 639 ps at the
tree stage, against a bank 3 mean of 570 ps. In the setup report's capture path (early delays at SS) the clock reaches group mux 3's
output at 151 ps, bank 3's root gate output at 263 ps, the leaf gate's input after three buffer
levels at 374 ps (slew 67 ps, the last buffer driving 26.7 fF), the leaf gate's output at 434 ps
and the registers at 591 ps, after three more buffer levels. The outline's own placement put them there: the trial with
dummy loads had them at 645 ps. In the hand-off model at SS the insertion to the latest register
is 608.7 ps (R19: 596.1 ps). No repair of that subtree is in this layout.

Sign-off
--------

The sign-off run with ``--record`` started at 22:27 and ended at about 23:08::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report (``build/signoff/full/report.json``): setup +11.3 ps at SS, +182.0 at TT,
+251.2 at FF (func); hold +4.4 ps at FF, +9.6 at TT, +20.1 at SS in every mode; clock pin slew
41.0 ps; port skew 39.9 ps; static IR drop 1.09% (R19: 0.73%, with 12 bump sites instead of 8);
utilisation 52.95%; cell area 6,391.8 um2; die 35,226.8 um2; synthesised cells 41,317; no DRC
violation. ``runs/signoff.csv`` is this run's record.

Project checks
--------------

From the reports and the full-load check (run inside ``make reports``)::

    Clock  1.09e-03  1.11e-03  8.42e-06  2.21e-03   5.2%      (func_full_ss_power.rpt)
    FIGURE idle_power_busy_mw 10.500
    FIGURE idle_power_idle_mw 1.440
    FIGURE idle_power_pct 13.71
    FAIL idle_power: full load idle_power_busy_mw 10.500 mW is over its bound 9.9 mW (standard cells, busy window, SS, extracted parasitics)

The clock group is 2.21 mW (R19: 2.390, release 1.1: 2.27) and the full load 10.500 mW (R19:
10.700, release 1.1: 10.600), both at least as good as release 1.1's figures and both still over
their limits (1.75 and 9.9 mW). The insertion, 608.7 ps (computed from the SS hand-off model with
the job-target script's own function), is worse than both. Least margins from the project's
timing reports: setup +11.3 ps at SS, hold +4.4 ps at FF (func, capture) and +6.4 (shift), over
the job's floors. The project's checks (``build/checks.log``)::

    FIGURE job_clock_power_mw 2.210 at_most 1.750
    FIGURE job_core_clk_insertion_ss_ps 608.7 at_most 450.0
    FIGURE job_hold_ff_func_ps 4.4 at_least 1.9
    FIGURE job_hold_ff_shift_ps 6.4 at_least 1.9
    FAIL job_targets: 2 of 8 missed (clock_power, insertion)
    PASS utilisation: 53.0% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 4933 of 44889 cells SLVT, 11.0% (at most 28%)
    PASS hold_buffers: 1461 hold buffers (instances hold<n>), 106.5 of 6391.8 um2 of cell area, 1.67% (at most 3.0%)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS four_state: no control output unknown after reset (build/flow/6_final.v)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame (build/flow/6_final.odb)
    PASS shift_ir: shift drop at most 0.30% of 0.63 V per rail (SS, extracted parasitics, build/flow/6_final.odb)

The utilisation check, which failed on R19 at 51.5%, passes. Missed, and in ``signoff/pending``
with their figures: the clock group, the insertion and the full load.
