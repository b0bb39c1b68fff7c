Runs
====

Each row names the commit whose files made it. Timing is at SS with 5% OCV and the
specification's uncertainty. Before the clock tree, clocks are ideal and wires estimated.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_first_placement`
     - a77eb47
     - detailed placement
     - +0.5
     - 0
     - -5.6
     - not routed
     - not routed
     - 17,946 cells, taps and macros
   * - :doc:`r02_outline_and_hash`
     - 51903f3
     - detailed placement
     - +32.7
     - 0
     - -4.0
     - not routed
     - not routed
     - 18,080 cells, taps and macros
   * - :doc:`r03_clock_tree_first_pass`
     - 1389dc0
     - clock tree, global route (R01 tree)
     - -401 (core_clk)
     - not read
     - -403 before repair
     - 0 (R01 tree)
     - not routed
     - 18,530 after the tree
   * - :doc:`r04_registered_gate_enable`
     - f224306
     - clock tree
     - -82.8 (core_clk, without the SI path)
     - not read
     - -408 before repair
     - not routed
     - not routed
     - 18,600 after the tree
   * - :doc:`r05_one_corner_repair`
     - c474c4b
     - global route (repair in one-corner sessions)
     - +12.4 after repair; -41.0 at global route
     - 0 after repair; -1,419 at global route
     - +9.5 at FF, +5.4 at SS after repair
     - 0
     - not routed
     - 58,300 instances, 54.6%; hold buffers 4.68% of cell area
   * - :doc:`r06_first_full_pass`
     - 562c943 (route from 1e404b1)
     - GDS, hand-off views, full sign-off
     - -13.1 (routed, extracted, sign-off)
     - -92.1 (17 endpoints)
     - -53.2 (scan port in func); register paths met
     - 0
     - 4 markers (abutting macros)
     - 58,302 instances, 54.6%; 18,931 um2 of cells, taps and macros
   * - :doc:`r07_delay_chain_trim`
     - c474c4b (experiment outside the flow)
     - repair after the tree, on a trimmed tree
     - -86.8 on the tree; +12.8 after setup repair
     - -3,302 on the tree; 0 after setup repair
     - +9.0 at FF after repair
     - not routed
     - not routed
     - 57,853 instances, 54.4%; hold buffers 4.31% of cell area
   * - :doc:`r08_handoff_views`
     - ebe8370 and later (on the R06 layout)
     - hand-off views, model check, mode reports
     - -13.1 (func, SS); shift -1,987.5 (one endpoint)
     - -92.1 (func, SS)
     - -53.2 (func, SS); shift -14.5, capture -15.2 at FF
     - not rerouted
     - not rerun
     - models within 0.00 ps of the block at 310 inputs; drop 0.84% at full rate (SS)
   * - :doc:`r09_depth4_to_global_route`
     - e01dd2e to synthesis and stitch, 0a04047 from the tree on
     - global route (depth 4, new outline and constraints)
     - +11.2 after repair; -49.7 at global route
     - 0 after repair; -3,127 at global route
     - +5.1 at SS, +9.6 at FF after repair; -1.2 at global route
     - 0
     - not routed
     - 54,133 instances, 52.8%; hold buffers 3.95% of cell area
   * - :doc:`r10_tree_rework_and_routed_repair`
     - e11ff7c for the tree, a235384 from the last repair on, 307806c for the reports
     - sign-off (depth 4), SIGNOFF FAIL on slack alone
     - -154.8 (func, SS, a scan budget); -4.2 at the one register endpoint
     - -159.0 (func, SS)
     - -7.7 (func, FF); shift and capture -33.9 at SS
     - 0
     - drc passes; router 0 violations
     - 54,463 instances, 52.9% routed; cell area 6,930.9 um2
   * - :doc:`r11_repair_order_and_margins`
     - 84cb24b, with 307806c for the reports
     - routed; timing sign-off (slack, sdc, clocks, constrained, exceptions) with 63552b5's SDC
     - +8.2 (func, SS)
     - 0 (func); the test modes meet setup
     - func +2.7 at FF at worst; shift and capture -15.1 at SS at the ring ports
     - 0
     - router 0 violations
     - 56,600 instances, 53.3%; hold buffers 6.28% of cell area
   * - :doc:`r12_clean_run_ring_hold_and_swap_eco`
     - a6efae3 from a clean checkout, with 5f02bf5 for the ECO stages
     - full sign-off: SIGNOFF OPEN (slack open on the pending rows alone; 27 checks and every
       project check pass)
     - +9.0 (func, SS)
     - 0 (func); the test modes meet setup
     - func +3.9 at FF at worst; shift and capture -5.6 at SS at one endpoint (``scan_in[8]``)
     - 0
     - drc passes; router 0 violations
     - 56,621 instances, 53.3%; hold buffers 6.30% of cell area; cell area 7,088.2 um2
   * - :doc:`r13_scan_in8_bound_to_global_route`
     - 560a529 (the flow SDC of d2ad58c); synthesis seeded from R12
     - global route
     - +15.5
     - 0
     - +15.1 (flow SDC); ``scan_in[8]`` in capture +32.4 under the 30 ps tighter bound
     - 0
     - not routed
     - 56,622 instances, 53.3%
   * - :doc:`r14_clean_run_signoff_pass`
     - 72234f5 from a clean checkout (build inputs of d2ad58c)
     - full sign-off: SIGNOFF PASS (28 checks, nothing pending; every project check passes);
       release run on the same build
     - +5.9 (func, SS)
     - 0 in every mode
     - +1.9 at FF (func) at worst; shift and capture +15.7 at SS, +4.9 at FF
     - 0
     - drc passes; router 0 violations
     - 56,622 instances, 53.3%; hold buffers 6.30% of cell area; cell area 7,088.3 um2
   * - :doc:`r15_release_1_1_clock_and_scan_hold`
     - 32963a2 from a clean checkout, fast-forwarded to 6c9fc8f before repair (build inputs of 6c9fc8f)
     - full sign-off: SIGNOFF FAIL (slack, clocks, electrical; 25 checks passed)
     - +2.6 (func, SS)
     - 0 in every mode
     - -10.5 at FF (func and capture, bank 3), -3.5 at TT
     - 0
     - router 0 violations
     - 52,354 instances, 52.1%; hold buffers 1.73% of cell area; cell area 6,663.9 um2
   * - :doc:`r16_release_1_1_routed_hold_and_slew`
     - 47d9ccd from a clean checkout
     - full sign-off: SIGNOFF FAIL (clocks open: clock pin slew at TT and port skew; slack and electrical only on stale pending rows; 25 checks passed)
     - +2.9 (func, SS)
     - 0 in every mode
     - +2.0 at FF (func and capture)
     - 0
     - router 0 violations
     - 52,648 instances, 52.2%; hold buffers 2.03% of cell area; cell area 6,682.9 um2
   * - :doc:`r17_release_1_1_signoff_pass`
     - 3a93dd0 from a clean checkout
     - full sign-off: SIGNOFF PASS (28 checks); job targets missed: clock power, insertion, full load, hold floor at FF
     - +18.1 (func, SS)
     - 0 in every mode
     - +0.96 at FF (func)
     - 0
     - router 0 violations
     - 52,639 instances, 52.2%; hold buffers 2.02% of cell area; cell area 6,685.6 um2
   * - :doc:`r18_scan_input_hold_bound`
     - 86b86d3 from a clean checkout
     - full sign-off: SIGNOFF PASS (28 checks); not released; job targets missed: clock power, insertion, full load, hold floor at FF
     - +20.0 (func, SS)
     - 0 in every mode
     - +1.04 at FF (every mode)
     - 0
     - router 0 violations
     - 52,701 instances, 52.2%; hold buffers 2.07% of cell area; cell area 6,691.0 um2
   * - :doc:`r19_ring_node_repair`
     - 6e0b293 from a clean checkout (tests of 0192cb9)
     - full sign-off: SIGNOFF PASS (28 checks, with the record); not released; project checks missed: clock power, insertion, full load, utilisation
     - +14.9 (func, SS)
     - 0 in every mode
     - +4.5 at FF (every mode)
     - 0
     - router 0 violations
     - 50,721 instances, 51.5%; hold buffers 1.75% of cell area; cell area 6,440.3 um2
   * - :doc:`r20_outline_from_netlist`
     - f78966c from a clean checkout
     - full sign-off: SIGNOFF PASS (28 checks, with the record); not released; project checks missed: clock power (2.21 mW), insertion (608.7 ps), full load (10.500 mW)
     - +11.3 (func, SS)
     - 0 in every mode
     - +4.4 at FF (every mode)
     - 0
     - router 0 violations
     - 50,192 instances, 52.95%; hold buffers 1.67% of cell area; cell area 6,391.8 um2
   * - :doc:`r21_clock_root_threshold`
     - 37609b3 (reports and checks at 568beba), R20's stages up to detailed routing
     - full sign-off: SIGNOFF PASS (28 checks, with the record); not released; project checks missed: clock power (2.222 mW), insertion (575.8 ps), full load (10.539 mW)
     - +11.3 (func, SS)
     - 0 in every mode
     - +4.4 at FF (every mode)
     - 0
     - router 0 violations
     - 50,192 instances, 52.95%; hold buffers 1.67% of cell area; cell area 6,391.8 um2
