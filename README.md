# Delano-AMC

Delano-AMC is the remote-atomic combining cache of a NIC. It takes non-fetching 64-bit atomics
(add, and, or, xor, signed and unsigned min and max) from the network pipeline, merges those that
hit one address with the same opcode and class in four banks of SRAM, and hands the merged results
to the host bridge as host atomics. It accepts one request and issues one flush per cycle at
937.5 MHz in ASAP7, as one flat block of about 48,000 placed instances and twelve fakeram macros, with
full scan on four staggered shift clocks, clock gating and memory BIST.

![Routed block, signal wiring without the supply mesh, run R12](runs/img/r12_routed.png)

The specification is in [doc/](doc/index.rst): the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [protocol models](doc/models.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). Runs are
recorded in [runs/](runs/index.rst).

## Status

The design is not signed off. The last full pass is [run R12](runs/r12_clean_run_ring_hold_and_swap_eco.rst):
`make signoff` from a clean checkout of commit a6efae3, with the routed ECO script of commit
5f02bf5 taken in before its ECO stages ran, and the pending list of commit 3f3f611 (nothing
seeded). Its verdict is **SIGNOFF OPEN**: 27 checks pass, every project check passes on the same
layout, and what stays open is hold in shift and capture at one endpoint, `scan_in[8]` to the
ring node's first chain register, by 5.6 ps at SS, 2.2 ps at TT and 0.4 ps at FF, the two rows
of `signoff/pending`. The figures below come from R12's records (commit 6a27e86 and later).
Commit d2ad58c, after R12, gives `scan_in[8]` the flow's tighter repair bound that closed the
ring inputs; [run R13](runs/r13_scan_in8_bound_to_global_route.rst) took it to global route,
where the path has +62.4 ps as sign-off bounds it (R12: +32.6 ps there, -5.6 ps routed). Detailed
routing and sign-off have not run with it.

**RTL freeze** was declared at commit 562c943. The one change since is the flush buffer depth, set
from the placed instance count, as the plan's section on the depth explains.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,067 ps at SS, 32 ps setup uncertainty, 5% OCV | met: +9.0 ps at SS, +189.8 ps at TT, +261.5 ps at FF | R12 sign-off |
| Hold | all modes and corners | func met: +15.7 ps at SS, +7.0 at TT, +3.9 at FF; shift and capture met but for `scan_in[8]` to `reg_address[1]_reg/SI`: -5.6 ps at SS, -2.2 at TT, -0.4 at FF (R11: -15.1 ps at SS at 15 ring endpoints) | R12 sign-off |
| Sustained rate | 990 requests and 990 flushes per 1,000 cycles | 998.8 and 998.5 at depth 4 | R12 sign-off bench |
| Size | about 48,000 placed instances | 48,411 at detailed placement (42,879 cells synthesised); 56,621 routed | R12 |
| Outline | near 1.6:1 at 53% | core 235.87 x 146.88 um, die 240.19 x 151.20 um (36,317 um2, limit 37,420); 53.3% routed | R12 layout check |
| SLVT share | at most 28% of cells | 7.1% (3,641 of 51,266) | R12 layout check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | sign-off `ir` passes: 0.73% on VDD, 0.59% on VSS | R12 sign-off |
| Scan chains | at most 700 flops, within 5% | 16 chains of 480 to 498 flops (3.8%), one lockup latch; scan shift with capture and back passes | R12 project checks |
| SRAM clock lead | at least 45 ps at FF | 53.9 to 78.2 ps at FF after the tree; sign-off `macros` passes | R12 |
| Hold buffers | under 8% of cell area | 6.30% (446.3 of 7,088.2 um2) | R12 layout check |
| Idle power | at most 15% of full load | 13.1% (1.480 of 11.300 mW, SS, extracted) | R12 project checks |
| Shift IR drop | 2.4% at its own power | 0.16% per rail (SS, extracted) | R12 project checks |
| Clock tree | slew under 60 ps at TT, port skew within the budget | sign-off `clocks` passes: worst clock slew 43.3 ps, port skew 23.6 ps against 53.4 | R12 sign-off |
| Functional, shift and capture modes | closed at every corner | functional mode closed at SS, TT and FF; shift and capture closed but for the one hold endpoint above | R12 sign-off |

Closed, in R12 from a clean checkout: synthesis to GDS by `make`; the sign-off checks lock, size,
structure, design, placement, lvs, grid, crossings, equiv, electrical, parasitics, corners,
bench, power, coverage, routing, ir, macros, clocks, constrained, exceptions, sdc, gatesim
(synthesised and final netlists), drc, rtl, mutants and goals, and in slack every functional
item and every setup item; the project's checks on the same layout (utilisation, SLVT share,
hold buffer share, chain lengths and balance, four-state after reset, scan shift through every
chain with capture and back, shift IR drop, idle power); the hand-off views with the timing
models within 3 ps of the block at SS, TT and FF (largest difference 0.00 ps), the reports of
every mode, and the integration notes' figures, written from R12's files; the two protocol models
(`make model`).

Open (with its figure and cause in `signoff/pending`): hold in shift and capture at `scan_in[8]`,
whose first register is the ring node's, on the ring's test clock branch, which arrives later
than group 2's register nearest the mean from which the port's budget counts. Its two buffers are
RVT, so the routed threshold swap can't slow the path; the fix is in commit d2ad58c, seen at
global route in R13, and needs a full run. Release 1.0 needs SIGNOFF PASS and has not been made. The routed ECO's buffering repair
does not work with this router (its incremental detailed route rerouted the whole block over its
wires and crashed in R10), so `ECO_REPAIR` defaults to 0, which repairs the routed database by
threshold swaps alone: the kit's R, L and SL cells share outline and pins, so no wire changes.
Listed weaknesses: mutants that no port can show survive in the SRAM wrappers' test-mode bypass,
in an operand register that is read at a fixed offset after it is written, and in the replacement
bit that a sweep writes; the credit directed test runs only at the design's own flush buffer depth;
the protocol models are cut well below the design's sizes, as [doc/models.rst](doc/models.rst)
lists; the bench infers the group clocks in test mode from port changes, and a capture frame may
show no group 2 change at all; the Liberty models cover the functional mode and are written
without on-chip variation, which the next level applies; clock insertion is still about 690 ps at
SS, of which about 410 ps lie between the clock pin and a bank's root gate; the flow and the
project's reports choose a port budget's reference register with one corner loaded and sign-off
with three, so their hold figures at ports differ by up to about 10 ps (R12).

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
