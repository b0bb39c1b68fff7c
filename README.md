# Delano-AMC

Delano-AMC is the remote-atomic combining cache of a NIC. It takes non-fetching 64-bit atomics
(add, and, or, xor, signed and unsigned min and max) from the network pipeline, merges those that
hit one address with the same opcode and class in four banks of SRAM, and hands the merged results
to the host bridge as host atomics. It accepts one request and issues one flush per cycle at
937.5 MHz in ASAP7, as one flat block of about 48,000 placed instances and twelve fakeram macros, with
full scan on four staggered shift clocks, clock gating and memory BIST.

![Routed block, signal wiring without the supply mesh, run R11](runs/img/r11_routed.png)

The specification is in [doc/](doc/index.rst): the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [protocol models](doc/models.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). Runs are
recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The last full passes to GDS and sign-off are
[run R10](runs/r10_tree_rework_and_routed_repair.rst) (commit a235384 with the report fix
307806c) and [run R11](runs/r11_repair_order_and_margins.rst) (commit 84cb24b with 307806c):
flush buffer depth 4, the core sized for 53%, the reworked clock tree, and setup and hold repair
with margins before detailed routing. R10's sign-off run gave SIGNOFF FAIL on slack alone, with 23
checks and every project check passing; seven pending rows of R06 passed there and were removed.
On R11's layout, `signoff run --only slack,sdc,clocks,constrained,exceptions` with the
functional SDC of commit 63552b5 passes clocks, sdc, constrained and exceptions, and in slack
every functional item: what fails is hold in shift and capture at the ring node's ports, by 15.1
ps at SS, 10.1 at TT and 3.4 at FF, the two rows left in `signoff/pending`. R11's full
`make signoff`, with the SDC of 307806c, had not finished when these figures were written; its
verdict is not recorded. The figures below come from commit 048e21e's records.

**RTL freeze** was declared at commit 562c943. The one change since is the flush buffer depth, set
from the placed instance count, as the plan's section on the depth explains.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,067 ps at SS, 32 ps setup uncertainty, 5% OCV | +8.2 ps at SS, +194.5 ps at TT, +262.2 ps at FF (R10: -154.8 ps at SS from `scan_in[8]`, whose functional budget counted from the wrong clock until commit 63552b5) | R11 with 63552b5's SDC |
| Hold | all modes and corners | func: +7.0 ps at SS, +6.7 at TT, +2.7 at FF; shift and capture: -15.1 ps at SS, -10.1 at TT, -3.4 at FF at the ring node's ports (R10: -33.9 at SS) | R11 with 63552b5's SDC |
| Sustained rate | 990 requests and 990 flushes per 1,000 cycles | 998.8 and 998.5 at depth 4 | sign-off bench, R10 |
| Size | about 48,000 placed instances | 48,411 at detailed placement (42,879 cells synthesised); 54,463 routed (49,108 cells besides the taps); R11 56,600 routed | R09, R10, R11 |
| Outline | near 1.6:1 at 53% | core 235.87 x 146.88 um, die 240.19 x 151.20 um (36,317 um2, limit 37,420); 52.9% routed (R11: 53.3%, flow figure) | R10, R11 |
| SLVT share | at most 28% of cells | 7.4% | R10 |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | sign-off `ir` passes, 0.73% | R10 |
| Scan chains | at most 700 flops, within 5% | 16 chains of 480 to 498 flops (3.8%), one lockup latch | R10 |
| SRAM clock lead | at least 45 ps at FF | 53.9 to 78.2 ps at FF after the tree; sign-off `macros` passes | R10 |
| Hold buffers | under 8% of cell area | 4.17% (289.3 of 6,930.9 um2); R11 with its 15 ps margins 6.28% (444.8 of 7,086.2 um2, flow figure) | R10, R11 |
| Idle power | at most 15% of full load | 13.1% (1.470 of 11.200 mW, SS, extracted; R11: 1.480 of 11.300 mW, 13.1%) | R10, R11 |
| Shift IR drop | 2.4% at its own power | 0.16% per rail (SS, extracted) | R10 |
| Clock tree | slew under 60 ps at TT, port skew within the budget | sign-off `clocks` passes: worst clock slew 39.3 ps, port skew 23.6 ps (R11: 41.8 and 25.1) | R10, R11 |
| Functional, shift and capture modes | closed at every corner | functional mode closed at SS, TT and FF; shift and capture open on hold at the ring ports | R11 with 63552b5's SDC |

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

Open (with its figure and cause in `signoff/pending`): hold in shift and capture at the ring
node's ports, whose registers are clocked in the test modes through the ring's test padding
later than group 2's mean; the fix left is a hold repair session on each test mode's own SDC, or
a shorter ring test branch. A full sign-off run with the SDC of commit 63552b5 has not been made.
The routed ECO does not work with this router (its incremental detailed route rerouted the whole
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
`runs/signoff.csv`; the routed ECO swaps cell thresholds only, which needs no routing, unless `ECO_REPAIR=1`, which buffers and routes again), `make handoff`
(views and the model check; `make handoff-cases` shows the check failing on a bad model),
`make reports` (timing, power and static drop of every mode), `make flow-image-final` (the routed
picture).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. `build/` may be a link to a cache folder.
