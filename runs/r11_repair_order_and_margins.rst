R11 Repair order and margins before detailed routing
=====================================================

A clean clone of commit 84cb24b, with the report fix of commit 307806c pulled in before the hand-off
stage, ``make grt NUM_CORES=8`` and then ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` (``ECO_REPAIR`` now defaults to 0). That make had built the GDS, the
hand-off views and the timing reports, and was writing the power reports, when this record was
written; its full sign-off run had not started, so its verdict is not recorded here (the run
was later stopped unfinished, and its verdict does not exist). The build folder was seeded with
R10's results up to the first repair after the tree (synthesis, floorplan, placement, stitch,
tree and setup repair), whose content stamps agreed at this commit; every stage from the FF hold
repair on ran in this run. The functional scan budget fix of commit 63552b5 came later and is not
in this run.

What changed since R10
----------------------

* The long-leaf split runs at the start of the FF hold repair (``flow/split_long_leaves.tcl``,
  sourced by ``flow/repair_hold.tcl``), so that every hold repair sees the registers' final
  clock arrivals. In R10 it came after that repair and left a scan input at FF 7.7 ps short.
* The hold margins are 15 ps at FF (10 before) and at SS (5 before).
* On the global routes, setup is repaired with a 15 ps margin (5 before), then hold at SS with a
  15 ps margin, then setup again.
* ``ECO_REPAIR`` defaults to 0 (R10: the ECO's incremental detailed route failed).

Repair, global route and detailed route
---------------------------------------

::

    FIGURE hold leaf_split nets 22 buffers 23
    FIGURE hold ff setup_wns_ps 236.2 setup_tns_ps 0.0 hold_wns_ps 13.6 hold_tns_ps 0.0
    FIGURE hold hold_buffer_area_um2 444.0 cell_area_um2 7082.0 hold_share_pct 6.27
    FIGURE repair ss setup_wns_ps 8.3 setup_tns_ps 0.0 hold_wns_ps 15.5 hold_tns_ps 0.0
    FIGURE route ss setup_wns_ps -56.1 setup_tns_ps -1156.8 hold_wns_ps 11.6 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.5 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_tns_ps 0.0
    FIGURE grt instances 56600 utilisation_pct 53.3
    FIGURE drt violations 0
    FIGURE drt instances 56600 utilisation_pct 53.3

The wider FF margin cost hold buffers: 6.27% of the cell area (R10: 4.18%), still under 8%, and
2,100 more instances. Global route has no overflow, and setup and hold at SS are met there with
their margins. Detailed routing took 70 minutes at 8 threads and left no violation in the
router's own count.

Routed, extracted at each corner in its own session (the ECO stages, report only)::

    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 8.2 setup_tns_ps 0.0 hold_wns_ps -4.2 hold_tns_ps -7.1
    FIGURE 5_6_eco_routed ff setup_wns_ps 259.0 setup_tns_ps 0.0 hold_wns_ps -0.3 hold_tns_ps -0.3

Against R10 (SS setup -4.2 ps, SS hold -23.0 ps, FF hold -10.7 ps), setup at SS is met and the
hold misses of the flow's own SDC are down to 4.2 ps at SS and 0.3 ps at FF.

.. figure:: img/r11_routed.png

   The routed block of run R11, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Sign-off of the timing with the corrected functional scan budget
----------------------------------------------------------------

From a clone of commit 58b5161 (the SDC of commit 63552b5), with its build folder linked to this
run's, ``signoff run signoff/delano_amc.toml --only slack,sdc,clocks,constrained,exceptions -j 6
--out build/signoff/r11_head``::

    FAIL  slack        48 of 56 items passed
            fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
            fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
            fail hold/shift/SS: -0.015128 ns (at least 0), ring_in_data[2] to reg_write_data[2]_reg/D; 15 of 16822 endpoints miss
            fail hold/shift/TT: -0.010089 ns (at least 0), ring_in_data[2] to reg_write_data[2]_reg/D; 15 of 16822 endpoints miss
            fail hold/shift/FF: -0.003436 ns (at least 0), ring_in_data[4] to reg_write_data[4]_reg/D; 11 of 16822 endpoints miss
            fail hold/capture/SS, TT, FF: the same paths and figures
    PASS  constrained  26 of 26 items passed
    PASS  clocks       45 of 45 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          31 of 31 items passed
    SIGNOFF FAIL delano_amc (not signed off): 4 passed; failed: slack; not run: ...

Sign-off's figures: setup +8.2 ps at SS, +194.5 at TT, +262.2 at FF in func (+986.4 ps in shift
and capture at SS); functional hold +7.0 ps at SS, +6.7 at TT, +2.7 at FF; shift and capture hold
-15.1, -10.1 and -3.4 ps; worst clock slew 41.8 ps; port skew 25.1 ps; clock latency 767 ps.

The functional mode is closed at every corner. ``scan_in[8]``'s setup passes with the budget
counted from ``ring_clk``, and the functional hold at FF passes with the split ahead of the FF
repair. What is left is hold at the ring node's ports in shift and capture, down from 33.9 ps at
SS to 15.1 ps: the 15 ps margins of the flow's SDC do not cover the difference between the
flow's merged SDC and sign-off's test modes at those ports. ``signoff/pending`` now holds these
two rows only.

Correction, from a later reading of this run's routed database (see the R12 record): the flow's
merged SDC reads these paths as sign-off does, -16.4 ps at SS on the routed parasitics. What the
margin did not cover is the change from the global route estimate (+16.0 ps for the same path)
to the routed parasitics, which moved the ring register's test clock 21 ps later against the
budget's reference register.

Hand-off views and reports of this layout
-----------------------------------------

From this run's ``make signoff`` (SDC of commit 307806c)::

    PASS model_check: 310 setup and hold figures of build/handoff/delano_amc_ss.lib within 3.0 ps of the block (ss)
    PASS model_check: 310 setup and hold figures of build/handoff/delano_amc_tt.lib within 3.0 ps of the block (tt)
    PASS model_check: 310 setup and hold figures of build/handoff/delano_amc_ff.lib within 3.0 ps of the block (ff)
    FIGURE timing capture ss capture_clk2 hold wns_ps -15.1 failing 15 tns_ps -125.4
    FIGURE timing shift ss shift_clk2 hold wns_ps -7.9 failing 11 tns_ps -33.7
    FIGURE power func_full ss total_mw 43.100
    FIGURE power func_idle ss total_mw 3.010
    FIGURE power shift ss total_mw 6.010
    FIGURE ir func_full ss VDD drop_mv 5.250 drop_pct 0.830 drop_125_pct 1.037
    FIGURE ir shift ss VDD drop_mv 0.988 drop_pct 0.160 drop_125_pct 0.200

    PASS idle_power: idle 1.480 mW is 13.1% of full load 11.300 mW (SS, extracted parasitics, build/flow/6_final.odb)

The idle power check ran inside the reports step, whose power reports read its dumps. The
reports' shift figure for ``shift_clk2`` (-7.9 ps) is smaller than sign-off's shift item (-15.1
ps); the difference was not examined.
