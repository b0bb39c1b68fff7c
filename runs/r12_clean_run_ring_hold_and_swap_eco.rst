R12 Full run from a clean checkout: ring-port hold bound and the threshold swap ECO
===================================================================================

A clean clone of commit a6efae3, with nothing seeded, and ``make signoff NUM_CORES=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in it: synthesis to GDS, the hand-off views, the reports,
the project's checks and the full sign-off run. While the repair stages after the tree ran,
the clone was fast-forwarded to commit 5f02bf5, whose one change to a build input is
``flow/eco.tcl`` (the threshold swap ECO); the ECO stages ran with it, and every earlier stage's
content stamp is the same at both commits. Before the sign-off command started, the clone was
fast-forwarded twice more, last to commit 3f3f611 (documents, a script that reads built files, and
``signoff/pending``). Commit d2ad58c, after this run, adds ``scan_in[8]`` to the flow SDC's ring
bound; run R13 takes it to global route, and run R14 runs it from a clean checkout to
SIGNOFF PASS.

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

Sign-off
--------

The sign-off command's own lines from this run's ``make signoff`` (log excerpt)::

    signoff 1.6d: delano_amc (block, asap7)
    PASS  lock, size, structure, design, placement, lvs, grid, crossings, equiv, electrical,
          parasitics, corners, bench, power, coverage, routing, ir, macros, clocks, constrained,
          exceptions, sdc, gatesim, drc, rtl, mutants, goals
    OPEN  slack        48 of 54 items passed, 700 s
            fail hold/shift/SS: -0.00556 ns (at least 0), scan_in[8] to reg_address[1]_reg/SI; 1 of 16822 endpoints miss
            fail hold/shift/TT: -0.002197 ns ...; fail hold/shift/FF: -0.00043 ns ...
            fail hold/capture/SS: -0.005561 ns ...; TT: -0.002198 ns ...; FF: -0.000431 ns ...
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN delano_amc (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but slack, and in slack every item passes but hold in shift and capture at one
endpoint, ``scan_in[8]`` to ``reg_address[1]_reg/SI``: -5.6 ps at SS, -2.2 at TT and -0.4 at FF,
the same in both modes. Both rows stand in ``signoff/pending`` with this figure and cause. The
sign-off figures of the functional mode: setup +9.0 ps at SS (``u_req_stage.address0[10]_reg``
to a clock gate enable), +189.8 at TT, +261.5 at FF; hold +15.7 ps at SS, +7.0 at TT, +3.9 at FF
(``scan_in[15]`` to a scan input); worst clock slew 43.3 ps at TT (at most 60); port skew 23.6 ps
at SS (at most 53.4); static drop 0.73% on VDD and 0.59% on VSS. The router's and the deck's DRC,
LVS, gatesim on the synthesised and the final netlist (24 items) and the mutants pass.

The project's checks, run beside it on the same layout (``build/checks.log``)::

    PASS utilisation: 53.3% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 3641 of 51266 cells SLVT, 7.1% (at most 28%)
    PASS hold_buffers: 6122 hold buffers (instances hold<n>), 446.3 of 7088.2 um2 of cell area, 6.30% (under 8%)
    PASS chain_length: 16 chains of 480 to 498 flops (at most 700)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS four_state: no control output unknown after reset (build/flow/6_final.v)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame (build/flow/6_final.odb)
    PASS shift_ir: shift drop at most 0.16% of 0.63 V per rail (SS, extracted parasitics, build/flow/6_final.odb)
    PASS idle_power: idle 1.480 mW is 13.1% of full load 11.300 mW (SS, extracted parasitics, build/flow/6_final.odb)

``make signoff`` ended with status 0, since SIGNOFF OPEN exits 0 and every project check passed.

Hand-off views and reports
--------------------------

The hand-off views were built from this run's final files, and the model check passed at each
corner (310 figures compared, largest difference 0.00 ps against 3.0). From this run's
``make reports`` (worst slack per clock, extracted, one corner a session)::

    FIGURE timing func ss core_clk setup wns_ps 9.0 failing 0 tns_ps 0.0
    FIGURE timing func ff core_clk hold wns_ps 3.9 failing 0 tns_ps 0.0
    FIGURE timing func ss ring_clk setup wns_ps 754.4 failing 0 tns_ps 0.0
    FIGURE timing shift ss shift_clk2 hold wns_ps 1.6 failing 0 tns_ps 0.0
    FIGURE timing shift tt shift_clk2 hold wns_ps -0.1 failing 1 tns_ps -0.1
    FIGURE timing shift ff shift_clk2 hold wns_ps -2.6 failing 1 tns_ps -2.6
    FIGURE timing capture ss capture_clk2 hold wns_ps -5.6 failing 1 tns_ps -5.6
    FIGURE timing capture tt capture_clk2 hold wns_ps -2.2 failing 1 tns_ps -2.2

The project's reports time each mode in a session of its own at one corner, where the budget's
reference register is chosen with that corner alone; sign-off loads the three corners and
chooses the register nearest the mean at all of them. That is why the reports give shift at SS
+1.6 ps and sign-off -5.6 ps for the same path. The functional mode meets at every corner, and
``scan_in[8]``'s functional setup, -154.8 ps in R10, is now +754.4 ps on ``ring_clk``. In shift
and capture the ring inputs meet (+16.3 ps at SS in capture, +5.1 ps at FF in shift at worst in
the reports). One endpoint misses::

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

Power and drop at SS (``make reports``): functional full rate 43.1 mW (31.9 mW of it in the
macros), idle 3.01 mW, shift 6.01 mW, capture 6.48 mW; static drop 0.83% (VDD) and 0.67% (VSS)
at the workload's power, 1.04% and 0.84% at 1.25 times it; shift 0.16% and capture 0.16% per
rail. The integration notes' tables are written from this run's files by
``scripts/integration_tables.py``.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (sign-off timing, SDC of 63552b5)
     - R12 (full sign-off)
   * - Functional setup at SS
     - +8.2 ps
     - +9.0 ps
   * - Functional hold, worst corner
     - +2.7 ps at FF
     - +3.9 ps at FF
   * - Shift and capture hold at SS
     - -15.1 ps, 15 endpoints (ring inputs)
     - -5.6 ps, one endpoint (``scan_in[8]``)
   * - Shift and capture hold at FF
     - -3.4 ps, 11 endpoints
     - -0.4 ps, one endpoint
   * - Instances routed, utilisation
     - 56,600, 53.3%
     - 56,621, 53.3%
   * - Hold buffers
     - 6.28% of cell area
     - 6.30%
   * - Idle power
     - 13.1%
     - 13.1%
   * - Verdict
     - not recorded (the full run did not finish)
     - SIGNOFF OPEN: slack open on the pending rows alone, 27 checks passed
