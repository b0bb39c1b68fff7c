# Delano-AMC

Delano-AMC is the remote-atomic combining cache of a NIC. It takes non-fetching 64-bit atomics
(add, and, or, xor, signed and unsigned min and max) from the network pipeline, merges those that
hit one address with the same opcode and class in four banks of SRAM, and hands the merged results
to the host bridge as host atomics. It accepts one request and issues one flush per cycle at
937.5 MHz in ASAP7, as one flat block of about 48,000 placed instances and twelve fakeram macros, with
full scan on four staggered shift clocks, clock gating and memory BIST.

![Routed block, signal wiring without the supply mesh, run R10](runs/img/r10_routed.png)

The specification is in [doc/](doc/index.rst): the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [protocol models](doc/models.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). Runs are
recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The last full pass to GDS and sign-off is
[run R10](runs/r10_tree_rework_and_routed_repair.rst): flush buffer depth 4, the core sized for
53%, the reworked clock tree and setup repair on the global routes, from a clone of commit
a235384 with the report fix of commit 307806c, `make signoff NUM_CORES=8 ECO_REPAIR=0`. Its
sign-off run gave SIGNOFF FAIL with 23 checks passing and the project's own checks all passing;
every miss left is a hold or setup slack item, listed with its cause in `signoff/pending`. Seven
pending rows of R06 (shift setup, port skew, clock slew, the functional scan port budgets, M4
spacing and `test_clocks` on the final netlist) passed in R10 and were removed. Run R11 (commit
84cb24b: the long-leaf split ahead of the FF hold repair, 15 ps hold margins, SS hold repair on
the global routes) was started from R10's tree; its results are not in the figures below.

**RTL freeze** was declared at commit 562c943. The one change since is the flush buffer depth, set
from the placed instance count, as the plan's section on the depth explains.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,067 ps at SS, 32 ps setup uncertainty, 5% OCV | -154.8 ps at SS from `scan_in[8]` (a functional scan budget against the wrong clock, see `signoff/pending`); -4.2 ps at one register endpoint; +94.1 ps at TT, +232.6 ps at FF | R10 |
| Hold | all modes and corners | func: +1.8 ps at SS, +3.2 at TT, -7.7 at FF; shift and capture: -33.9 ps at SS, -20.5 at TT, -13.9 at FF, at the ring node's ports | R10 |
| Sustained rate | 990 requests and 990 flushes per 1,000 cycles | 998.8 and 998.5 at depth 4 | sign-off bench, R10 |
| Size | about 48,000 placed instances | 48,411 at detailed placement (42,879 cells synthesised); 54,463 routed (49,108 cells besides the taps) | R09, R10 |
| Outline | near 1.6:1 at 53% | core 235.87 x 146.88 um, die 240.19 x 151.20 um (36,317 um2, limit 37,420); 52.9% routed | R10 |
| SLVT share | at most 28% of cells | 7.4% | R10 |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | sign-off `ir` passes, 0.73% | R10 |
| Scan chains | at most 700 flops, within 5% | 16 chains of 480 to 498 flops (3.8%), one lockup latch | R10 |
| SRAM clock lead | at least 45 ps at FF | 53.9 to 78.2 ps at FF after the tree; sign-off `macros` passes | R10 |
| Hold buffers | under 8% of cell area | 4.17% (289.3 of 6,930.9 um2) | R10 |
| Idle power | at most 15% of full load | 13.1% (1.470 of 11.200 mW, SS, extracted) | R10 |
| Shift IR drop | 2.4% at its own power | 0.16% per rail (SS, extracted) | R10 |
| Clock tree | slew under 60 ps at TT, port skew within the budget | sign-off `clocks` passes: worst clock slew 39.3 ps, port skew 23.6 ps | R10 |
| Functional, shift and capture modes | closed at every corner | open: the slack items in `signoff/pending` | R10 |

Closed: synthesis to GDS from a clean checkout by `make` (R06, and R10 with the front stages of
R09 whose content stamps agreed); in R10 the sign-off checks lock, size, structure, design,
equiv, placement, lvs, crossings, grid, coverage, macros, bench, parasitics, electrical, corners,
power, ir, exceptions, constrained, drc, rtl, mutants and goals, and in clocks, sdc, routing and
gatesim every item but the stale pending rows; the project's checks on the R10 layout
(utilisation, SLVT share, hold buffer share, chain lengths and balance, four-state after reset,
scan shift through every chain with capture and back, shift IR drop, idle power); the hand-off
views with the timing models within 3 ps of the block at SS, TT and FF, and the reports of every
mode ([run R08](runs/r08_handoff_views.rst) on R06; rebuilt by R10's `make signoff`); the two
protocol models (`make model`).

Open (each with its figure and cause in `signoff/pending`): functional setup at SS, where
`scan_in[8]` was budgeted against `core_clk` but feeds a ring node register (the functional SDC
now counts it from `ring_clk`, commit 63552b5, which no layout run has used yet); hold in shift and
capture at the ring node's ports, whose registers are clocked through the ring's test padding
later than group 2's mean; functional hold at FF behind the long-leaf split (R11's change). The
routed ECO does not work with this router (its incremental detailed route rerouted the whole
block over its wires and crashed in R10), so `ECO_REPAIR` defaults to 0 and the margins before
detailed routing stand in for it. Release 1.0 needs SIGNOFF PASS and has not been made.
Listed weaknesses: mutants that no port can show survive in the SRAM wrappers' test-mode bypass,
in an operand register that is read at a fixed offset after it is written, and in the replacement
bit that a sweep writes; the credit directed test runs only at the design's own flush buffer depth;
the protocol models are cut well below the design's sizes, as [doc/models.rst](doc/models.rst)
lists; the bench infers the group clocks in test mode from port changes, and a capture frame may
show no group 2 change at all; the Liberty models cover the functional mode and are written
without on-chip variation, which the next level applies; clock insertion is still about 690 ps at
SS, of which about 410 ps lie between the clock pin and a bank's root gate.

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/delano_amc.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database,
and the floorplan check. Other targets: `make bench` (the twelve bench runs), `make place`,
`make model` (the Murphi protocol models, outside CI), `make signoff` (everything to GDS, the full
sign-off run and the project's own checks side by side; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`; the routed ECO stages report only unless `ECO_REPAIR=1`), `make handoff`
(views and the model check; `make handoff-cases` shows the check failing on a bad model),
`make reports` (timing, power and static drop of every mode), `make flow-image-final` (the routed
picture).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. `build/` may be a link to a cache folder.
