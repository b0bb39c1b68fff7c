R14 Full run from a clean checkout: SIGNOFF PASS
================================================

A clean clone of commit 72234f5, with nothing seeded, and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in it: synthesis to GDS, the hand-off views, the reports,
the project's checks and the full sign-off run. Every build input is that of commit d2ad58c (the
flow SDC's ``scan_in[8]`` bound); the commits after it change documents and records only. While the
reports ran, and before the sign-off command started, the clone was fast-forwarded to commit
98a7cc1, which changes documents and deletes ``signoff/pending`` (no content stamp of a built file
reads either). After it, the clone was fast-forwarded to commit 4cc6c04 (``runs/signoff.csv`` from
this run) and ``signoff run signoff/delano_amc.toml --release`` ran on the same build.

The run took about three hours: synthesis to detailed placement 6 minutes, scan stitch and the
tree 19, repair 11, global route 6, detailed route 63 (8 threads, 23.4 GB at peak), the two ECO
stages 5, final and GDS 4, hand-off views and reports 40, and the sign-off command 26 minutes
(1,566 s), with the project's checks beside it.

What changed since R12
----------------------

* The flow SDC bounds ``scan_in[8]``'s hold in shift and capture 30 ps tighter than sign-off, as
  it bounds the ring inputs, for repair only (commit d2ad58c; design review row 34). Chain 8
  starts at the ring node's first register, on the late ring test branch. Run R13 showed the
  repair at global route.

Placement, tree, repair and routing
-----------------------------------

The flow's own figures (``make`` log excerpt)::

    FIGURE floorplan core_um 235.872 x 146.880 die_um 240.192 x 151.200
    FIGURE dpl instances 48411 utilisation_pct 50.9
    FIGURE stitch chains 16 flops 7802 shortest 480 longest 498
    FIGURE cts bank 3 corner ff flop_mean_ps 353.7 sram_lead_min_ps 53.9 sram_lead_max_ps 63.3
    FIGURE hold ff setup_wns_ps 236.2 setup_tns_ps 0.0 hold_wns_ps 13.6 hold_tns_ps 0.0
    FIGURE repair ss setup_wns_ps 8.3 setup_tns_ps 0.0 hold_wns_ps 15.3 hold_tns_ps 0.0
    FIGURE repair hold_buffer_area_um2 446.0 cell_area_um2 7084.7 hold_share_pct 6.30
    FIGURE grt ss setup_wns_ps 15.5 setup_tns_ps 0.0 hold_wns_ps 15.1 hold_tns_ps 0.0
    FIGURE grt instances 56622 utilisation_pct 53.3
    FIGURE drt violations 0
    FIGURE drt instances 56622 utilisation_pct 53.3

Every figure up to global route equals R13's, which ran the same inputs from R12's synthesis;
the routed block has one instance more than R12's (56,622 against 56,621), the second hold buffer
on ``scan_in[8]``. The SRAM clocks lead their banks' registers by 53.9 to 78.2 ps at FF (at least
45). Global route left no overflow, and detailed routing no violation in the router's count.

Routed ECO
----------

::

    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 5.9 setup_tns_ps 0.0 hold_wns_ps -4.6 hold_tns_ps -23.8
    FIGURE 5_6_eco_setup swap hold cells 7 slvt_share_pct 7.12
    FIGURE 5_6_eco_setup_swapped ss setup_wns_ps 5.9 setup_tns_ps 0.0 hold_wns_ps -4.6 hold_tns_ps -8.7
    FIGURE 5_6_eco_routed ff setup_wns_ps 259.5 setup_tns_ps 0.0 hold_wns_ps -20.9 hold_tns_ps -328.5
    FIGURE 5_6_eco swap hold cells 27 slvt_share_pct 7.10
    FIGURE 5_6_eco_swapped ff setup_wns_ps 259.5 setup_tns_ps 0.0 hold_wns_ps -20.9 hold_tns_ps -270.2

These hold figures are the flow SDC's, whose test-mode bound at the ring inputs and
``scan_in[8]`` is 30 ps tighter than sign-off's, so -20.9 ps there is about +9 ps as sign-off
bounds it. The ECO swapped 7 cells at SS and 27 at FF (AO22 gates and two wire buffers, to
slower thresholds, as in R12), and no setup path failed, so it made no setup swap.

.. figure:: img/r14_routed.png

   The routed block of run R14, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Sign-off
--------

The sign-off command's own lines from this run's ``make signoff`` (log excerpt)::

    signoff 1.6d: delano_amc (block, asap7)
    PASS  lock, size, structure, crossings, design, equiv, placement, lvs, grid, power,
          coverage, parasitics, electrical, corners, ir, macros, bench, constrained, clocks,
          exceptions, sdc, routing, gatesim, drc, rtl, mutants, goals
    PASS  slack        54 of 54 items passed, 509 s
    PASS  clocks       45 of 45 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1409 s
    PASS  drc          3 of 3 items passed, 1482 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing was pending. The worst slack of each kind, from the command's report (``report.json``)::

    setup/func/SS     +5.9 ps    u_req_stage.address1[11]_reg/QN to u_bank2.marker_count[1]_reg/D
    setup/func/TT   +193.0 ps    flush_ready to flush_data[102]_reg/D
    setup/func/FF   +260.5 ps    flush_ready to flush_data[102]_reg/D
    hold/func/SS     +16.7 ps    u_bank1.u_tag.u_macro/rd_out[18] to u_bank1.merge_entry0[18]_reg/D
    hold/func/TT      +9.3 ps    scan_in[15] to u_bank3.queue_entry[2][106]_reg/SI
    hold/func/FF      +1.9 ps    scan_in[15] to u_bank3.queue_entry[2][106]_reg/SI
    hold/shift/SS    +15.7 ps    ring_in_data[6] to reg_address[6]_reg/D   (capture the same)
    hold/shift/TT     +7.3 ps    ring_in_data[6] to reg_address[6]_reg/D   (capture the same)
    hold/shift/FF     +4.9 ps    u_bank3.merge_entry1[23]_reg/QN to u_bank3.tag_write_data[42]_reg/SI
    setup/shift/SS  +986.6 ps    scan_en to u_test_clocks.u_scan_en_sync.stage1_reg/D
    clock slew        43.6 ps at TT (at most 60)
    port skew         24.8 ps at SS on core_clk (at most 53.4)
    static drop       0.73% on VDD, 0.59% on VSS (at most 2.4%)

``scan_in[8]``, which missed by 5.6 ps at SS in R12, is no longer among the worst: the project's
reports give it +9.1 ps in shift at FF (R12: -2.6 ps there). The least margin left is the
functional hold of ``scan_in[15]`` at FF, +1.9 ps (R12: +3.9 ps).

The project's checks, run beside it on the same layout (``build/checks.log``)::

    PASS utilisation: 53.3% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 3641 of 51267 cells SLVT, 7.1% (at most 28%)
    PASS hold_buffers: 6123 hold buffers (instances hold<n>), 446.4 of 7088.3 um2 of cell area, 6.30% (under 8%)
    PASS chain_length: 16 chains of 480 to 498 flops (at most 700)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS chain_cover: 7802 flops in the chain file, 7802 scan flops in the layout
    PASS four_state: no control output unknown after reset (build/flow/6_final.v)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame (build/flow/6_final.odb)
    PASS shift_ir: shift drop at most 0.16% of 0.63 V per rail (SS, extracted parasitics, build/flow/6_final.odb)
    PASS idle_power: idle 1.480 mW is 13.1% of full load 11.300 mW (SS, extracted parasitics, build/flow/6_final.odb)

``make signoff`` ended with status 0.

Release run
-----------

``signoff run signoff/delano_amc.toml --release -j 6 --out build/signoff/release`` on this
run's build, with the clone at commit 4cc6c04 (``runs/signoff.csv`` from this run, nothing
pending), took 25 minutes (1,521 s). The command's own lines (log excerpt)::

    signoff 1.6d: delano_amc (block, asap7)
    PASS  lock, size, structure, design, equiv, crossings, lvs, placement, grid, parasitics,
          electrical, slack, corners, coverage, bench, power, ir, macros, routing, clocks,
          constrained, exceptions, sdc, gatesim, drc, rtl, mutants, goals
    PASS  slack        54 of 54 items passed, 455 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS delano_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has verdict PASS and release true. The record check compares the run's
main figures with ``runs/signoff.csv`` as this run wrote it, and passes.

Hand-off views and reports
--------------------------

The hand-off views were built from this run's final files (GDS, LEF abstract, final and scan
netlist with the chain and group files, SPEF, the SDC of each mode, Liberty at SS, TT and FF, each
written in a session with one corner loaded), and the model check passed at each corner::

    FIGURE model_check ss compared 310 worst_difference_ps 0.00 tolerance_ps 3.0
    FIGURE model_check tt compared 310 worst_difference_ps 0.00 tolerance_ps 3.0
    FIGURE model_check ff compared 310 worst_difference_ps 0.00 tolerance_ps 3.0

From this run's ``make reports`` (worst slack per clock, extracted, one corner a session)::

    FIGURE timing func ss core_clk setup wns_ps 5.9 failing 0 tns_ps 0.0
    FIGURE timing func ff core_clk hold wns_ps 1.9 failing 0 tns_ps 0.0
    FIGURE timing shift ss shift_clk2 hold wns_ps 23.0 failing 0 tns_ps 0.0
    FIGURE timing shift ff shift_clk2 hold wns_ps 4.6 failing 0 tns_ps 0.0
    FIGURE timing capture ss capture_clk2 hold wns_ps 15.7 failing 0 tns_ps 0.0
    FIGURE timing capture ff capture_clk3 hold wns_ps 4.9 failing 0 tns_ps 0.0
    FIGURE power func_full ss total_mw 43.100
    FIGURE ir func_full ss VDD drop_mv 5.250 drop_pct 0.830 drop_125_pct 1.037
    FIGURE ir func_full ss VSS drop_mv 4.250 drop_pct 0.670 drop_125_pct 0.838
    FIGURE power func_idle ss total_mw 3.010
    FIGURE power shift ss total_mw 6.010
    FIGURE ir shift ss VDD drop_mv 0.983 drop_pct 0.160 drop_125_pct 0.200
    FIGURE ir shift ss VSS drop_mv 0.972 drop_pct 0.150 drop_125_pct 0.188
    FIGURE power capture ss total_mw 6.480
    FIGURE ir capture ss VDD drop_mv 1.010 drop_pct 0.160 drop_125_pct 0.200
    FIGURE ir capture ss VSS drop_mv 1.010 drop_pct 0.160 drop_125_pct 0.200

The reports choose a port budget's reference register with one corner loaded and sign-off with
three, so the port hold figures differ: shift at SS reads +23.0 ps here and +15.7 ps in sign-off,
both at ``ring_in_data[6]``. The integration notes' tables are written from this run's files by
``scripts/integration_tables.py``.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (full sign-off)
     - R14 (full sign-off)
   * - Functional setup at SS
     - +9.0 ps
     - +5.9 ps
   * - Functional hold, worst corner
     - +3.9 ps at FF
     - +1.9 ps at FF
   * - Shift and capture hold at SS
     - -5.6 ps, one endpoint (``scan_in[8]``)
     - +15.7 ps
   * - Shift and capture hold at FF
     - -0.4 ps, one endpoint
     - +4.9 ps
   * - Instances routed, utilisation
     - 56,621, 53.3%
     - 56,622, 53.3%
   * - Hold buffers
     - 6.30% of cell area
     - 6.30%
   * - Idle power
     - 13.1%
     - 13.1%
   * - Verdict
     - SIGNOFF OPEN: slack open on the pending rows alone, 27 checks passed
     - SIGNOFF PASS: 28 checks passed, nothing pending
