# Delano-AMC

Delano-AMC is the remote-atomic combining cache of a NIC. It takes non-fetching 64-bit atomics
(add, and, or, xor, signed and unsigned min and max) from the network pipeline, merges those that
hit one address with the same opcode and class in four banks of SRAM, and hands the merged results
to the host bridge as host atomics. It accepts one request and issues one flush per cycle at
937.5 MHz in ASAP7, as one flat block of about 50,000 instances and twelve fakeram macros, with
full scan on four staggered shift clocks, clock gating and memory BIST.

![Routed block, signal wiring without the supply mesh, run R06](doc/layout.png)

The specification is in [doc/](doc/index.rst): the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [protocol models](doc/models.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). Runs are
recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The first full pass has run: from a clean checkout (routed at commit 1e404b1, finished at
562c943, where no input of the earlier stages had changed) to GDS and hand-off views, then the sign-off command in func, shift and capture at SS, TT and FF
and the project's own checks ([run R06](runs/r06_first_full_pass.rst), `NUM_CORES=6`,
`ECO_REPAIR=0`). Every miss of that run stands in `signoff/pending`, a row each. The figures below
come from R06 unless the row names another run; the bench, coverage and mutant figures come from
the same sign-off run.

**RTL freeze** is declared at commit 562c943 (the RTL last changed in f26d2fe). Later RTL changes
need a reason from a report, a review or a failing test. The runs since then called for none: the
misses are in the clock tree, the constraints, the floorplan and the routing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,067 ps at SS, 32 ps setup uncertainty, 5% OCV | -13.1 ps at SS, 17 endpoints (launch behind the tree's delay buffers); routed and not repaired (`ECO_REPAIR=0`) | R06 |
| Hold | all modes and corners | func: -53.2 ps at SS, -25.3 ps at FF, from `scan_in[4]`; shift and capture: -8 to -15 ps from `flush_ready`; register paths met | R06 |
| Sustained rate | 990 requests and 990 flushes per 1,000 cycles | 999.5 and 999.2 | bench `workload`, R06 |
| Size | about 48,000 placed instances | 58,302 instances before fill (52,991 cells, taps, 12 macros); 45,690 cells synthesised | R06 |
| Outline | near 1.6:1 at 53% | 240.57 x 151.20 um die, 236.25 x 146.88 um core, 54.6% | R06 |
| SLVT share | at most 28% of cells | 8.4% | R06 |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | sign-off `ir` passes | R06 |
| Scan chains | at most 700 flops, within 5% | 16 chains of 539 to 557 flops (3.3%), one lockup latch; shift, capture and shift again pass through all 16 on the final netlist | R06 |
| SRAM clock lead | at least 45 ps at FF | 44.5 to 72.1 ps at FF (bank 1 data0 0.5 ps short) | R06 |
| Hold buffers | under 8% of cell area | 4.68% (4,846 buffers, 353.3 of 7,540.7 um2) | R06 |
| Idle power | at most 15% of full load | 14.3% (1.66 of 11.6 mW, SS, extracted) | R06 |
| Shift IR drop | 2.4% at its own power | 0.17% per rail (SS, extracted) | R06 |
| Functional, shift and capture modes | closed at every corner | open: slack, clocks, sdc, routing and gatesim items in `signoff/pending` | R06 |

Closed: synthesis to GDS from a clean checkout by `make`, with the hand-off views; the sign-off
checks design, bench, coverage (99.0% of lines, 98.9% of branches), mutants, size, structure,
equiv, rtl, crossings, placement, macros, grid, lvs, drc, parasitics, electrical, corners, power, ir,
constrained, exceptions and goals in R06; the project's checks on the final layout (scan shift
through every chain with the staggered clocks, four-state after reset on the final netlist,
utilisation, SLVT share, hold buffer share, chain lengths and balance, idle power, shift IR drop);
the two protocol models (`make model`).

Open (each with its figure and cause in `signoff/pending`): setup and hold at the routed database,
which the ECO stages would repair but did not run in R06; the functional mode's scan port budgets
(the sdc check wants a maximum above 0, and their hold misses); port skew and clock pin slew at
TT; the final netlist's `test_clocks` bench run; four M4 spacing markers where each bank's two
data macros abut. The kit's DRC deck and the GDS-to-database trace (lvs) pass. The clock tree builder's delay
chains set the worst setup path and many of the hold buffers: trimming them ([R07](runs/r07_delay_chain_trim.rst))
narrowed the register arrivals from 134 to 90 ps, and is not in the flow yet.
Listed weaknesses: mutants that no port can show survive in the SRAM wrappers' test-mode bypass,
in an operand register that is read at a fixed offset after it is written, and in the replacement
bit that a sweep writes; the credit directed test runs only at the design's own flush buffer depth;
the protocol models are cut well below the design's sizes, as [doc/models.rst](doc/models.rst)
lists; the bench infers the group clocks in test mode from port changes, and the final netlist's
clocks are counted only by the project's scan shift simulation.

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/delano_amc.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database,
and the floorplan check. Other targets: `make bench` (the twelve bench runs), `make place`,
`make model` (the Murphi protocol models, outside CI), `make signoff` (everything to GDS, the full
sign-off run and the project's own checks side by side; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `ECO_REPAIR=0` makes the routed ECO stages report only), `make handoff`,
`make flow-image-final` (the routed picture).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. `build/` may be a link to a cache folder.
