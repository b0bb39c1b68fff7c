R06 First full pass: clean checkout to GDS and the full sign-off run
=====================================================================

A fresh clone with an empty build folder, ``NUM_CORES=6``. ``make gds handoff`` ran from
commit 1e404b1 up to detailed routing (later commits, pulled into the clone on the way, changed
no input of the stages before the route, whose content stamps stayed as they were). Then
``make signoff NUM_CORES=6 ECO_REPAIR=0 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at commit
79716ea ran the ECO stages, the final stage, the GDS, the hand-off views, the sign-off command
and the project's checks side by side (first sign-off run below). After its fix, the same call at
commit 562c943 rebuilt from the ECO stages on (second sign-off run); the README's figures come
from that one.

``ECO_REPAIR=0``: the ECO stages read the extracted slack at SS and FF and left the routed
database as it was. Detailed routing took 104 minutes at six threads, and the repair rounds
(two incremental routes) would not have left time for the sign-off run in this session. The
slack that they would have repaired is listed below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Scan stitch
     - 16 chains, 539 to 557 flops (3.3%), one lockup latch; four synchronisers paired, each on
       one clock
   * - Clock tree
     - bank registers at a mean of 692 to 749 ps at SS and 349 to 382 ps at FF; SRAM clock lead
       at FF 44.5 to 72.1 ps (bank 1's data0 at 44.5 ps, 0.5 ps under the plan's 45); test
       clock inputs padded to 677 to 709 ps at SS
   * - Repair after the tree (SS, FF, SS)
     - setup +12.4 ps, hold +5.4 ps at SS and +9.5 ps at FF; 4,846 hold buffers, 4.68% of the
       cell area
   * - Global route
     - no overflow, 20.4% of the resources, 520,284 um; setup -37.5 ps on routed estimates
   * - Detailed route
     - 64 iterations; 16,587 markers after the first, 4 at the end, all four the same
       (below)
   * - Routed, extracted (ECO stages, OpenRCX)
     - setup -13.1 ps (TNS -176.3) and hold 0.0 at SS; hold -7.1 ps (TNS -16.9) at FF; not
       repaired
   * - Final
     - 58,302 instances before fill (516,490 with fill), utilisation 54.6%; GDS streamed with
       the kit's cell layouts, the fakeram macros as empty cells
   * - Hand-off views
     - GDS, LEF abstract, netlist, Liberty at SS, TT and FF, SPEF, SDC of each mode, chain and
       group files

The router's last four markers are one per bank: M4 spacing between the net
``u_bank<k>.u_data0.macro_read[0]`` and the data1 macro right under data0, for example::

    violation type: Metal Spacing
        srcs: inst:u_bank0.u_data1.u_macro net:u_bank0.u_data0.macro_read\[0\]
        bbox = (48.8700, 107.0400) - (48.8940, 107.0880) on Layer M4

The two data macros of a bank abut, and data0's lowest pin leaves on M4 too close to data1's
edge. A gap between the stacked macros is the fix (floorplan).

Sign-off
--------

``signoff run signoff/delano_amc.toml`` in func, shift and capture at SS, TT and FF. The clone
has no locked copy beside it, so ``lock`` was N/A here; CI compares it.

First run (commit 79716ea)::

    SIGNOFF FAIL delano_amc (not signed off): 19 passed; failed: gatesim, structure, routing, drc, lvs, slack, clocks, sdc

The routing check said why most of it failed::

    fail rules/Min_Area/M2: 24323 in build/signoff/full/routing/violations.txt ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stages saved their database after extracting parasitics, which strips the router's
patches. Without them the kit deck found V1.M2.EN.2 (17,679), M3.S.6 (1,046), M2.S.6 (166) and
others, and ``gds/wires`` five M2 shapes. Commit 562c943 writes the database before each
extraction; structure's three items (the lockup latch and the reserved bits 127 to 117 of the
request and flush words, all by design) went into the configuration with their reasons.

Second run (commit 562c943)::

    SIGNOFF FAIL delano_amc (not signed off): 22 passed; failed: gatesim, routing, slack, clocks, sdc

drc, lvs and structure pass. What fails is in ``signoff/pending``, a row each:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (second run)
     - Cause, as read
   * - design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, placement,
       macros, grid, lvs, drc, parasitics, electrical, corners, power, ir, constrained,
       exceptions, goals
     - pass
     -
   * - slack
     - fail, 13 of 54 items
     - func setup -13.1 ps at SS (17 endpoints, launch ``u_bank1.flush_valid_reg`` behind five
       delay buffers; routed and not repaired); func hold -53.2 ps at SS, -25.3 ps at FF from
       ``scan_in[4]`` (the functional mode times the scan ports at 0 ns from the mean arrival,
       and no flow stage repairs those paths); shift setup -1.95 ns at SS from ``req_valid`` to
       ``u_bank1.clock_enable_reg/D`` (one endpoint); shift and capture hold -8 to -15 ps from
       ``flush_ready`` to ``flush_taken_reg/D``
   * - clocks
     - fail, 5 of 45 items
     - port skew in func at SS 72.9 ps (limit 53.4 ps) and at TT 56.5 ps, at
       ``u_bank1.clock_enable_reg``, three of 397 port registers; clock pin slew at TT 65.8 ps
       (limit 60) at ``u_bank3.tag_write_enable_reg/CLK``, 10 of 8,766 pins
   * - sdc
     - fail, 2 of 31 items
     - the functional mode gives the scan ports [0, 0] ns, and the specification wants a
       maximum above 0
   * - gatesim
     - fail, 1 of 24 items
     - the final netlist fails the bench run ``test_clocks`` from every start ("group 2 edges at
       phases { }, group 0 { }, group 3 { 0 } fit no mode for scan_en 0"); the synthesised
       netlist passes it; not yet diagnosed
   * - routing
     - fail, 1 of 5 items
     - the four M4 spacing markers at the abutting data macros, as the router left them

The project's checks, beside it (``build/checks.log``): utilisation 54.6%, SLVT 8.4% of the
cells, hold buffers 4.68% of the cell area, chains of 539 to 557 flops (3.3%), scan shift,
capture and shift again through all 16 chains on the final netlist with every group root at one
edge a frame, no control output unknown after reset on the final netlist, and shift IR drop
0.17% per rail at SS.

Layout
------

.. image:: img/r06_routed.png

Signal wiring of the routed block, without the supply mesh (``make flow-image-final``). The
four bank columns hold their SRAMs at the north edge; the logic fills the band below them.
``img/r06_routed_with_grid.png`` is the final stage's own picture with the mesh.
