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

Sign-off
--------

To have a verdict before the hand-off views and reports were done, the sign-off command was
started by hand on the final files at 15:13, once the GDS was complete, in the same clone
(``signoff run signoff/delano_amc.toml -j 6 --out build/signoff/manual``, without ``--record``;
the ``make signoff`` target runs it again, with ``--record``, after the reports). It ended at
15:59::

    FAIL  record       16 of 20 items passed, 0 s
            fail cell_area_um2: 6440.3, recorded as 6685.6 (within 134)
            fail excepted_endpoints: 213, recorded as 201 (within 0.02)
            fail synth_cells: 41317, recorded as 42879 (within 858)
            fail wire_length_um: 4.0635e+05, recorded as 4.2133e+05 (within 8.43e+03)
    SIGNOFF FAIL delano_amc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed: lock, size, structure, design, equiv, placement, lvs, grid,
crossings (with the cancel line among the held data), parasitics, electrical, slack, corners,
bench (the twelve runs with the new tests), coverage, power, macros, routing, ir, gatesim (on
the synthesised and the final netlist), exceptions, constrained, clocks, sdc, drc, mutants, rtl
and goals. ``record`` compares the run with the figures recorded from R17 in ``runs/signoff.csv``:
the repaired RTL synthesises to 1,562 fewer cells than R17's, with 4% less cell area and wire,
and the ring node's new registers add 12 endpoints with timing exceptions (the crossings). A
change of design is what that check exists to catch; the ``--record`` run of the target writes
the new figures.

Figures from the report (``build/signoff/manual/report.json``): setup +14.9 ps at SS, +150.3 at
TT, +219.8 at FF (func); hold +4.5 ps at FF, +13.2 at TT, +20.8 at SS in every mode; clock pin
slew 37.4 ps; port skew 36.6 ps; static IR drop 0.73%; utilisation 51.5%; cell area 6,440.3 um2;
no DRC violation.

Against R18: setup at SS +14.9 ps (+20.0), hold at FF +4.5 ps (+1.04), clock slew 37.4 ps
(42.8), port skew 36.6 ps (35.5), cell area 6,440.3 um2 (6,691.0).

The project's checks of the target (``build/checks.log``), run beside its own sign-off run::

    FIGURE job_hold_ff_func_ps 4.5 at_least 1.9
    FIGURE job_hold_ff_shift_ps 6.7 at_least 1.9
    FAIL job_clock_power: 2.390 mW over the limit of 1.750 mW
    FAIL job_insertion: 596.1 ps over the limit of 450.0 ps
    FAIL job_targets: 2 of 8 missed (clock_power, insertion)
    FAIL utilisation: 51.5% of the core for cells, taps and macros (target 53% within 1 points)
    FIGURE idle_power_busy_mw 10.700

Hold buffers 1.75%, SLVT 11.2%, the chains, chain cover, four-state after reset, scan shift with
capture and back, and shift IR (0.23% per rail) pass. The hold floor at FF, missed in R17 and R18,
is met. The utilisation misses its target because the repaired RTL synthesises 4% smaller into
the fixed core; the full load, 10.700 mW, stays over its 9.9 mW bound.

The target's own sign-off run, with ``--record``, started after the reports at about 16:24 and
ended at about 16:58::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's record, committed with this record. The target's status is 2,
from the project's checks above (job targets, utilisation, full load).
