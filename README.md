# Delano-AMC

Delano-AMC is the remote-atomic combining cache of a NIC. It takes non-fetching 64-bit atomics
(add, and, or, xor, signed and unsigned min and max) from the network pipeline, merges those that
hit one address with the same opcode and class in four banks of SRAM, and hands the merged results
to the host bridge as host atomics. It accepts one request and issues one flush per cycle at
937.5 MHz in ASAP7, as one flat block of about 48,000 placed instances and twelve fakeram macros, with
full scan on four staggered shift clocks, clock gating and memory BIST.

![Routed block, signal wiring without the supply mesh, run R17 (release 1.1)](runs/img/r17_routed.png)

The specification is in [doc/](doc/index.rst): the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [protocol models](doc/models.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). Runs are
recorded in [runs/](runs/index.rst).

## Status

**Release 1.1 is signed off.** [Run R17](runs/r17_release_1_1_signoff_pass.rst) is `make
signoff` from a clean checkout of commit 3a93dd0, with nothing seeded: its verdict is **SIGNOFF
PASS** (28 checks passed, nothing pending) in the functional, shift and capture modes at SS, TT
and FF. The release run on the same build, `signoff run signoff/delano_amc.toml --release`, with
`runs/signoff.csv` as R17's `--record` wrote it (committed in b0ed4d3), ends with:

    SIGNOFF PASS delano_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 recovers the power and area that the clock network and the hold repair spend, on the
same function, outline and targets (design review rows 35 to 43): the scan chains are reordered
along the clock leaves after the tree, the hold repair margin is set per path class, the tree
builder no longer pads its trunk, its root buffer sits at the clock pin, the leaf buffers are
sized to their loads by the worst slew on their nets, the early branches are padded where they
part, late port registers get faster cells on their own clock path, hold at FF, setup at SS and
slew are repaired once more on the global routes, and the routed threshold swaps aim past zero.
Against release 1.0 (R14): hold buffers 2.02% of cell area (6.30%), clock group 2.27 mW (2.91),
standard-cell full load 10.600 mW (11.300), `core_clk` insertion 590.0 ps at SS (685), setup
+18.1 ps at SS (+5.9), hold +0.96 ps at FF (+1.9). Three job targets are met and four missed
(table below): the clock group power, the full load, the insertion and the hold floor at FF. The
project's own checks all pass on the same layout apart from the job target and full-load checks
that judge those four.

Since R17 the flow SDC bounds the scan inputs' hold 30 ps tighter for repair (design review
row 45), aimed at the hold floor: R17's least hold margin, +0.96 ps at FF, is a scan input's
path to the first register of its chain. [Run R18](runs/r18_scan_input_hold_bound.rst), `make
signoff` from a clean checkout of commit 86b86d3, gives SIGNOFF PASS (28 checks) with setup
+20.0 ps at SS and hold +1.04 ps at FF: the scan inputs are off the least margin, which is now a
register-to-scan-input hop behind bank 3's late clock gate that lost 8.9 ps from global route to
extraction (row 46, open: the next step is a larger scan input margin in the FF hold stage on
the global routes). R18 is not released; release 1.1 is R17's layout, and commit 86b86d3
builds R18's.

**Outline from the netlist, being laid out.** Since commit f78966c the floorplan sizes the core
from the netlist that it reads (53% at 1.6:1 with the growth to the routed cells measured in run
R19), which gives a core of 232.04 x 144.72 um for the current netlist, and the tree builder runs
without its dummy loads. Run R20, `make signoff` from a clean checkout of f78966c, lays this out;
until its record is committed, no layout of the head of main is signed off. The layout of run
[R19](runs/r19_ring_node_repair.rst) (commit 4e56579 and its build inputs of 6e0b293: SIGNOFF
PASS, 28 checks) has the previous outline, in which the repaired netlist took 51.5% of the core
(target 53% within 1 point), with the clock group at 2.390 mW, insertion at 596.1 ps and the full
load at 10.700 mW.

**Release 1.0** stays signed off and buildable: [run R14](runs/r14_clean_run_signoff_pass.rst),
`make signoff` from a clean checkout of commit 72234f5 (build inputs of d2ad58c), SIGNOFF PASS,
and the release run on the same build SIGNOFF PASS (29 checks). Its figures are in the table
"Release 1.0 figures" below.

## Releases

| Release | Commit | Run | Verdict | Clock group power | Full load | Hold buffers | core_clk insertion at SS | Least setup at SS, hold at FF |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 7f7a61f (build inputs of d2ad58c) | R14 | SIGNOFF PASS, 29 checks with the record | 2.91 mW | 11.300 mW | 6.30% | 685 ps | +5.9 ps, +1.9 ps |
| 1.1 | 3a93dd0 | R17 | SIGNOFF PASS, 29 checks with the record | 2.27 mW | 10.600 mW | 2.02% | 590.0 ps | +18.1 ps, +0.96 ps |

Runs of the 1.1 work that were not released: R15 (commit 6c9fc8f's build inputs; SIGNOFF FAIL on
hold, clock slew and port skew, data pin slew) and R16 (47d9ccd; SIGNOFF FAIL on clock slew at
TT and port skew), both recorded under [runs/](runs/index.rst).

Release 1.0 is rebuilt from its commit: `git checkout 7f7a61f`, then `make signoff` in a clean
checkout (`build/` empty). Its build inputs are those of commit d2ad58c, and the commits between
change documents and records only. Release 1.1 is rebuilt the same way from commit 3a93dd0.

### Job targets of release 1.1

These are the project's own measurements on the final layout, which `make signoff` prints with
the other project checks and judges (`scripts/job_targets.py`, `scripts/idle_power.py`,
`scripts/layout_figures.tcl`).

| Target | Limit | Release 1.0 (R14) | Release 1.1 (R17) |
|---|---|---|---|
| Clock group power, func full-rate report at SS | at most 1.75 mW | 2.91 mW | missed: 2.27 mW (internal 1.08, switching 1.17; R16: 2.23) |
| Standard-cell full load, idle check's busy window | at most 9.9 mW | 11.300 mW | missed: 10.600 mW (R16: 10.500) |
| Hold buffers | at most 3.0% of cell area | 6.30% (6,123 instances) | met: 2.02% (1,851 instances, 135.0 of 6,685.6 um2) |
| `core_clk` insertion at SS to the latest register (SS timing model) | at most 450 ps | 685 ps | missed: 590.0 ps (R15: 595, R16: 630.6) |
| Idle power | at most 15% of full load | 13.1% (1.480 of 11.300 mW) | met: 12.2% (1.290 of 10.600 mW) |
| Least setup margin at SS, every mode | no lower than +6.0 ps | +5.9 ps (func) | met: +18.1 ps (func) |
| Least hold margin at FF, every mode | no lower than +1.9 ps | +1.9 ps (func) | missed: +1.0 ps (func; sign-off +0.96), +2.0 (capture), +9.9 (shift); R16: +2.0 |

What limits each missed target, and what was tried:

- Insertion and clock group power. Three tree structures were judged at the tree stage on R14's
  placement (R15 record, tree trials): the builder without its trunk padding (latest register
  649 ps at the tree stage), with its root at the pin and the early branches padded below
  (603 ps), and with the leaf buffers sized (610 ps, R15); R16 and R17 added sizing by net slew.
  What limits insertion is the depth of the gated levels: pin, trunk, group mux, root gate,
  three buffer levels, leaf gate and two or three more levels, about 45 ps each at SS, and the
  padding that brings every other branch up to the mean. The clock group's switching part, which
  the register clock pins and the clock wires carry, has stayed at 1.17 to 1.18 mW since 1.0
  while sizing took the internal part from 1.70 to 1.08 mW, so the 1.75 mW target needs fewer
  clock pins toggling (wider clock gating) or shorter clock wires, not smaller buffers alone. A
  fourth attempt, the tree builder without its 612 dummy loads (12% of the routed clock net
  capacitance in R16), took the clock group from 1.12 to 1.01 mW at the tree stage on R17's
  placement (design review row 44), not enough for the target alone, and it moved bank 1's SRAM
  clock lead at FF to 43.0 ps on the estimate (floor 45 ps); it is not in the flow.
- Full load: the clock group is about a fifth of it; it follows the clock power above.
- Hold floor at FF: three attempts. R16's FF hold stage on the global routes met it (+2.0 ps);
  R17's routed swaps aimed at +3 ps could not slow its least path, a scan input's path to its
  chain's first register whose cells are all of the slowest threshold (+0.96 ps); R18 bounds
  those paths 30 ps tighter (row 45), and its least margin, +1.04 ps, moved to a
  register-to-scan-input hop behind bank 3's late gate that lost 8.9 ps from global route to
  extraction (row 46). What limits it is the routed change of that gated subtree's clock against
  the 7 ps scan input margin of the FF hold stage.

### Release 1.0 figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,067 ps at SS, 32 ps setup uncertainty, 5% OCV | met: +5.9 ps at SS, +193.0 ps at TT, +260.5 ps at FF | R14 sign-off |
| Hold | all modes and corners | met: func +16.7 ps at SS, +9.3 at TT, +1.9 at FF; shift and capture +15.7 ps at SS, +7.3 at TT, +4.9 at FF (R12: -5.6 ps at SS at `scan_in[8]`) | R14 sign-off |
| Sustained rate | 990 requests and 990 flushes per 1,000 cycles | 998.8 and 998.5 at depth 4 | R14 sign-off bench |
| Size | about 48,000 placed instances | 48,411 at detailed placement (42,879 cells synthesised); 56,622 routed | R14 |
| Outline | near 1.6:1 at 53% | core 235.87 x 146.88 um, die 240.19 x 151.20 um (36,317 um2, limit 37,420); 53.3% routed | R14 layout check |
| SLVT share | at most 28% of cells | 7.1% (3,641 of 51,267) | R14 layout check |
| Static IR drop | 2.4% at the workload's power (3% at 1.25 times) | sign-off `ir` passes: 0.73% on VDD, 0.59% on VSS; reports 0.83% / 0.67%, and 1.04% / 0.84% at 1.25 times | R14 sign-off and reports |
| Scan chains | at most 700 flops, within 5% | 16 chains of 480 to 498 flops (3.8%), one lockup latch; scan shift with capture and back passes | R14 project checks |
| SRAM clock lead | at least 45 ps at FF | 53.9 to 78.2 ps at FF after the tree; sign-off `macros` passes | R14 |
| Hold buffers | under 8% of cell area (release 1.1: at most 3.0%) | 6.30% (446.4 of 7,088.3 um2) | R14 layout check |
| Idle power | at most 15% of full load | 13.1% (1.480 of 11.300 mW, SS, extracted) | R14 project checks |
| Shift IR drop | 2.4% at its own power | 0.16% per rail (SS, extracted) | R14 project checks |
| Clock tree | slew under 60 ps at TT, port skew within the budget | sign-off `clocks` passes: worst clock slew 43.6 ps, port skew 24.8 ps against 53.4 (func, `core_clk` at SS); the report's figure `port_skew_ns` (25.9 ps) is the largest over every mode and clock, `shift_clk2` in shift at SS, whose budget is 500 ps | R14 sign-off |
| Functional, shift and capture modes | closed at every corner | closed at SS, TT and FF | R14 sign-off |
| Hand-off models | agree with the block within a few ps | 310 figures a corner, largest difference 0.00 ps at SS, TT and FF (tolerance 3.0) | R14 model check |

Closed, in R14 from a clean checkout: synthesis to GDS by `make`; every sign-off check (lock,
size, structure, crossings, design, equiv, placement, lvs, grid, power, coverage, parasitics,
electrical, slack, corners, ir, macros, bench, constrained, clocks, exceptions, sdc, routing,
gatesim on the synthesised and final netlists, drc, rtl, mutants, goals; not applicable: frozen,
antenna, rebuilt, levels, faults, record); the project's checks on the same layout (utilisation,
SLVT share, hold buffer share, chain lengths, balance and cover, four-state after reset, scan
shift through every chain with capture and back, shift IR drop, idle power); the hand-off views
and their model check at SS, TT and FF; the reports of every mode; the integration notes'
figures, written from R14's files; the two protocol models (`make model`).

Open: nothing in sign-off. The routed ECO's buffering repair does not work with this router (its
incremental detailed route rerouted the whole block over its wires and crashed in R10), so
`ECO_REPAIR` defaults to 0, which repairs the routed database by threshold swaps alone: the kit's
R, L and SL cells share outline and pins, so no wire changes. Listed weaknesses: the least hold
margin is small, +1.9 ps at FF in the functional mode (`scan_in[15]` to a scan input); mutants
that no port can show survive in the SRAM wrappers' test-mode bypass, in an operand register that
is read at a fixed offset after it is written, and in the replacement bit that a sweep writes;
the credit directed test runs only at the design's own flush buffer depth; the protocol models are
cut well below the design's sizes, as [doc/models.rst](doc/models.rst) lists; the bench infers the
group clocks in test mode from port changes, and a capture frame may show no group 2 change at
all; the Liberty models cover the functional mode and are written without on-chip variation,
which the next level applies; clock insertion is still about 690 ps at SS, of which about 410 ps
lie between the clock pin and a bank's root gate; the flow and the project's reports choose a
port budget's reference register with one corner loaded and sign-off with three, so their hold
figures at ports differ by up to about 10 ps (R14: +23.0 against +15.7 ps in shift at SS); the
fakeram macros have a typical view only and are empty cells in the GDS.

## Release 1.1

Release 1.1 is the layout that run R17 built from a clean checkout of commit 3a93dd0. Its full
sign-off run gives SIGNOFF PASS (28 checks), and the release run on the same build, with
`runs/signoff.csv` from R17, ends with:

    SIGNOFF PASS delano_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures (R17 sign-off and project checks): setup +18.1 ps at SS, +182.1 at TT, +241.2 at FF
(func); hold +0.96 ps at FF (func), shift +9.9 and capture +2.0 at FF; clock pin slew 42.7 ps at
TT; port skew 35.7 ps; static IR drop 0.73%; shift IR drop 0.15% per rail; utilisation 52.2%;
SLVT 7.8% (3,687 of 47,284 cells); 52,639 instances; 16 chains of 480 to 498 flops (3.8%), one
lockup latch, scan shift with capture and back passing; four-state after reset passing; hand-off
models within 3.0 ps of the block at SS, TT and FF (310 figures a corner); idle 12.2% of full
load; sustained rate 998.8 requests and 998.5 flushes per 1,000 cycles.

The views, reports and documents are those listed for release 1.0 below, built from R17's
layout; the [integration notes](doc/integration.rst) carry R17's figures, and the chip team must
balance its tree again to the new insertion delays (`core_clk` 353 to 590 ps at SS; 1.0: 418 to
685 ps). Open in the release: the four missed job targets above, which the project's own
job-target and full-load checks fail on and which this README lists with their best figures;
the least hold margin, +0.96 ps at FF, is under release 1.0's +1.9 ps; the weaknesses
listed for release 1.0 below still hold, with insertion now 590 ps at SS.

## Release 1.0

Release 1.0 is the layout that run R14 built from a clean checkout of commit 72234f5 (build
inputs of commit d2ad58c). Its full sign-off run gives SIGNOFF PASS, and the release run on the
same build, with the checkout at commit 4cc6c04 (nothing pending, `runs/signoff.csv` from R14),
ends with:

    SIGNOFF PASS delano_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release holds, all built by `make signoff` (or `make handoff` and `make reports` from the
final layout), none committed:

- Views in `build/handoff/`: GDS, LEF abstract, the final netlist (which is also the scan
  netlist), the chain and shift group files, SPEF, the SDC of each mode (func, shift, capture),
  and Liberty timing models at SS, TT and FF with their model check logs.
- Reports in `build/reports/`: timing of every mode at SS, TT and FF, power at SS (full rate,
  idle, shift, capture) and static drop per rail; excerpts are in the R14 record.
- Documents: the [integration notes](doc/integration.rst) (outline, pins, supply and bumps,
  clocks and resets, ring protocol, test controller protocol, models and their check, weaknesses),
  the [interface](doc/interface.rst), the [plan](doc/plan.rst), the
  [design review](doc/design_review.rst) with its covering runs, and the [run records](runs/index.rst).

What stays open in the release is the list of weaknesses above; none is a sign-off item.

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/delano_amc.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database,
and the floorplan check. Other targets: `make bench` (the twelve bench runs), `make place`,
`make model` (the Murphi protocol models, outside CI), `make signoff` (everything to GDS, the full
sign-off run and the project's own checks side by side, the release 1.1 job targets among them;
every project check runs even when another fails, and the target fails if any does;
`make checks-cases` shows each project check failing on a bad input; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`; the routed ECO swaps cell thresholds only, which needs no routing, unless `ECO_REPAIR=1`, which buffers and routes again), `make handoff`
(views and the model check; `make handoff-cases` shows the check failing on a bad model),
`make reports` (timing, power and static drop of every mode), `make flow-image-final` (the routed
picture).

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. `build/` may be a link to a cache folder.
