# Delano-AMC

Delano-AMC is the remote-atomic combining cache of a NIC. It takes non-fetching 64-bit atomics
(add, and, or, xor, signed and unsigned min and max) from the network pipeline, merges those that
hit one address with the same opcode and class in four banks of SRAM, and hands the merged results
to the host bridge as host atomics. It accepts one request and issues one flush per cycle at
937.5 MHz in ASAP7, as one flat block of about 48,000 placed instances and twelve fakeram macros, with
full scan on four staggered shift clocks, clock gating and memory BIST.

![Routed block, signal wiring without the supply mesh, run R21](runs/img/r21_routed.png)

The specification is in [doc/](doc/index.rst): the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [protocol models](doc/models.rst), the
[integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). Runs are
recorded in [runs/](runs/index.rst).

## Status

**Run R21 lays out the build inputs of the head of main and is signed off: SIGNOFF PASS, 28
checks.** [Run
R21](runs/r21_clock_root_threshold.rst) is `make signoff` in a clean clone of commit 37609b3,
whose build folder started as a copy of R20's stage databases: only the routed ECO stage changed,
so make redid it and everything after it (ECO, final, GDS, hand-off views, reports, checks and
the full sign-off run). Commit 568beba then renewed its power reports and checks at six digits
in the same clone; the later commits change documents and records, and add the extra bench and
its planted faults (below), none of which changes the design or its layout. Its sign-off run, with
`--record`, ends with:

    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `runs/signoff.csv` holds R21's figures. The outline follows the netlist that is laid out:
the floorplan sums the synthesised cell area and sizes the core for 53% at 1.6:1 with the growth
to the routed cells measured in R19, which gives a core of 232.04 x 144.72 um for the current
netlist. The routed ECO gives the three buffers between the `core_clk` port and the four group
clock muxes, which carry `core_clk` alone, their SLVT variant: every `core_clk` register moves
33 ps earlier at SS, and skew, setup and hold inside `core_clk` stay as they were. R21 is not
released.

Since R21 the sign-off configuration names an extra top-level bench,
`tests/top/delano_amc_extra_tb.sv`, and four faults planted by the sign-off `faults` check, which
R21's run did not have (its `faults` check had no fault to plant). The extra bench checks at the
ports the memory BIST's length on an empty cache, March C-'s read of the first word of elements 1
and 2 (upsets injected through the macro models), and the test clock sequencer's first frames
after its reset with `scan_en` high and low. Three of the faults are one line of the RTL each,
which the design's own bench passes and the extra bench fails; the fourth is the first of them
with the extra bench's length moved to the fault's, which only the upsets catch. `.ci/run`, in a
clean clone of commit df2fdc8 with an empty HOME, returned 0 in about 13 minutes; its `signoff
run signoff/delano_amc.toml --only lock,design,bench,coverage,mutants,faults` passed all six
checks, faults 4 of 4. The extra bench runs on the RTL only: sign-off's gate-level runs
(`gatesim`) take the design's own bench, and a release counts that bench alone.

Closed: every sign-off check in the functional, shift and capture modes at SS, TT and FF
(lock, size, structure, design, crossings, placement, grid, equiv, lvs, coverage, parasitics, electrical, slack, corners, power, bench, exceptions, constrained, clocks, sdc, macros, gatesim, ir, drc, mutants, rtl, routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults, and record in the run that writes it); the project's own checks listed as met in the table below; the hand-off views
and their model check at SS, TT and FF; the reports of every mode.

Open (the project's checks that fail on R21, each in `signoff/pending` with its figure), all
three no worse than release 1.1's figures:
- the clock group power, 2.222 mW against its 1.75 mW limit (release 1.1: 2.27 mW);
- the standard-cell full load, 10.539 mW against 9.9 mW (release 1.1: 10.600 mW, read at three
  digits, where R21 also reads 10.600);
- the `core_clk` insertion at SS, 575.8 ps against 450 ps (release 1.1: 590.0 ps, R20: 608.7).

The utilisation, 52.95% of the core, is within its 53% target.

Releases 1.0 (R14) and 1.1 (R17) stay signed off and buildable from their commits (below).

## Targets against measured results

Run R21 (`build/signoff/full/report.json` and `build/checks.log` of the run; the R21 record
quotes them). Release 1.1's figures (R17) are given where a target was missed there.

| Target | Specification | Measured, run R21 | Judged by |
|---|---|---|---|
| Core clock | 1,067 ps at SS, 32 ps setup uncertainty, 5% OCV | met: setup +11.3 ps at SS, +185.8 at TT, +252.0 at FF (func) | sign-off `slack` |
| Hold | every mode and corner | met: +4.4 ps at FF, +9.6 at TT, +20.1 at SS (least over the modes) | sign-off `slack` |
| Least setup margin at SS, every mode (job) | no lower than +6.0 ps | met: +11.3 ps (func) | project job-target check |
| Least hold margin at FF, every mode (job) | no lower than +1.9 ps | met: +4.4 ps (func, capture), +6.4 (shift) | project job-target check |
| Sustained rate | 990 requests and 990 flushes per 1,000 cycles | 998.8 and 998.5 | sign-off `bench` |
| Size | about 48,000 placed instances | 46,762 at detailed placement, 41,317 cells synthesised, 50,192 after repair with taps | flow and sign-off `size` |
| Outline | near 1.6:1 at 53% | core 232.04 x 144.72 um (1.60:1), die 236.36 x 149.04 um (35,227 um2, limit 37,420); 52.95% of the core routed | project layout check |
| SLVT share | at most 28% of cells | met: 11.0% (4,936 of 44,889 cells) | project layout check |
| Hold buffers | at most 3.0% of cell area | met: 1.67% (1,461 instances, 106.5 of 6,391.8 um2) | project layout check |
| Static IR drop | 2.4% at the workload's power | 1.09% (sign-off) | sign-off `ir` |
| Shift IR drop | 2.4% at its own power | met: at most 0.30% per rail (SS, extracted) | project shift IR check |
| Scan chains | at most 700 flops, within 5% | 16 chains of 480 to 498 flops (3.75%), one lockup latch; all scan flops in the chains; scan shift with two capture frames and back passes; four-state after reset passes | project scan checks |
| SRAM clock lead | at least 45 ps at FF | 52.3 to 72.5 ps at FF after the tree and the FF hold stage's two tap moves (flow figures of R20's stages, placement estimates) | flow |
| Clock tree | slew under 60 ps at TT, port skew within the budget | worst clock pin slew 41.0 ps, port skew 39.9 ps (sign-off) | sign-off `clocks` |
| Clock group power, func full rate at SS | at most 1.75 mW (release 1.1: 2.27 mW) | missed: 2.222 mW (internal 1.099, switching 1.114; R20: 2.21 at three digits) | project job-target check |
| Standard-cell full load, busy window | at most 9.9 mW (release 1.1: 10.600 mW) | missed: 10.539 mW (10.600 at three digits; R20: 10.531 at six, 10.500 at three) | project full-load check |
| Idle power | at most 15% of full load | met: 13.8% (1.453 of 10.539 mW) | project full-load check |
| `core_clk` insertion at SS to the latest register | at most 450 ps (release 1.1: 590.0 ps) | missed: 575.8 ps (R20: 608.7) | project job-target check |
| Functional, shift and capture modes | closed at every corner | closed at SS, TT and FF | sign-off |
| Hand-off models | agree with the block within 3.0 ps | 310 figures a corner, largest difference 0.00 ps at SS, TT and FF | model check |

## Releases

| Release | Commit | Run | Verdict | Clock group power | Full load | Hold buffers | core_clk insertion at SS | Least setup at SS, hold at FF |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 7f7a61f (build inputs of d2ad58c) | R14 | SIGNOFF PASS, 29 checks with the record | 2.91 mW | 11.300 mW | 6.30% | 685 ps | +5.9 ps, +1.9 ps |
| 1.1 | 3a93dd0 | R17 | SIGNOFF PASS, 29 checks with the record | 2.27 mW | 10.600 mW | 2.02% | 590.0 ps | +18.1 ps, +0.96 ps |

The releases' power figures come from reports read at three digits: the clock group to 0.01 mW,
and the full load, the total less the macros, to 0.1 mW. Reports and checks read six digits
since commit 568beba.

A release is rebuilt from its commit: `git checkout 3a93dd0` (release 1.1) or `git checkout
7f7a61f` (release 1.0), then `make signoff` in a clean checkout (`build/` empty); the release run
is `signoff run signoff/delano_amc.toml --release` on that build. A release holds, all built by
`make signoff` (or `make handoff` and `make reports` from the final layout), none committed:

- Views in `build/handoff/`: GDS, LEF abstract, the final netlist (which is also the scan
  netlist), the chain and shift group files, SPEF, the SDC of each mode (func, shift, capture),
  and Liberty timing models at SS, TT and FF with their model check logs.
- Reports in `build/reports/`: timing of every mode at SS, TT and FF, power at SS (full rate,
  idle, shift, capture) and static drop per rail.
- Documents: the [integration notes](doc/integration.rst) (outline, pins, supply and bumps,
  clocks and resets, ring protocol, test controller protocol, models and their check,
  weaknesses), which describe the layout of the commit they stand in (at the head of main,
  R21's); the [interface](doc/interface.rst), the
  [plan](doc/plan.rst), the [design review](doc/design_review.rst) with its covering runs, and
  the [run records](runs/index.rst).

No ECO or metal-change script or patch stands outside the flow: the routed repair is the flow's
own threshold-swap stage (`flow/eco.tcl`), which every layout runs.

## Weaknesses

- `core_clk` insertion at SS is 575.8 ps, under release 1.1's 590.0 ps but far over the 450 ps
  limit, and the register arrivals spread over 131 ps (sign-off's clock skew). The tree sets it:
  the latest registers are bank 2's and bank 3's merge stages (bank 3's below one ICGx1 leaf gate
  with 349 sinks and three buffer levels, bank 2's behind six padding buffers), and the builder
  pads the other branches towards them. R21 only moves the whole of `core_clk` earlier, by the
  root buffers' threshold; the tree's own depth and spread are R20's.
- The routed ECO's buffering repair does not work with this router (its incremental detailed
  route rerouted the whole block and crashed in run R10), so `ECO_REPAIR` defaults to 0 and the
  routed database is repaired by threshold swaps alone (R21: the three clock root buffers and
  29 setup swaps).
- The flow does not repeat a layout bit for bit across checkouts: a clean build of R21's inputs
  in another folder gave R20's figures up to the stitched placement and figures that differ in
  their last digits from the tree stage on (the synthesised netlist differs only in the source
  paths that it records). R21 reuses R20's stages, so it is one layout that the head of main
  builds. The clean build was close to it at global routing (setup +21.1 ps at SS against
  +20.7, 50,202 instances against 50,192) and was stopped in detailed routing, without a
  sign-off verdict.
- Mutants that no port can show survive in the SRAM wrappers' test-mode bypass, in an operand
  register read at a fixed offset after it is written and in the replacement bit that a sweep
  writes; the credit directed test runs only at the design's own flush buffer depth; the protocol
  models are cut well below the design's sizes ([doc/models.rst](doc/models.rst)).
- The extra bench's upsets reach only the first word of March C-'s elements 1 and 2. The first
  words of elements 3, 4 and 5 are read at the edge after the previous element writes them, and
  the macro models' upset hook acts only at a clock edge, so no upset fits between. A march that
  skipped only those reads is caught only if it also changes the BIST's length. The design's own bench still checks
  the BIST's length only within wide bounds, and it still accepts any mode for the first frames
  after a test reset; the extra bench makes both checks exactly.
- A read answered in the core cycle where the ring node's cancel line rises may still load part
  of its read data and a counter's holding register (the node has decided on an error reply by
  then). The ring window test accepts a reply header up to edge 14, where the specification says
  12; the clock-stop test has no guard for a core edge that coincides with the ring edge;
  `tests/unit_ring/run.sh`'s `tb_test_clocks` entry does not build, and the unit benches are
  outside CI.
- The bench infers the group clocks in test mode from port changes, and a capture frame may show
  no group 2 change at all.
- The Liberty models cover the functional mode and are written without on-chip variation, which
  the next level applies; the flow and the project's reports choose a port budget's reference
  register with one corner loaded and sign-off with three, so their hold figures at ports differ
  by a few picoseconds; the fakeram macros have a typical view only and are empty cells in the
  GDS.

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It runs the extra bench (`make bench-extra`, four runs), `signoff run signoff/delano_amc.toml
--only lock,design,bench,coverage,mutants,faults` (the faults check plants each fault of
`tests/cases/fault_*` in a copy of the project and requires `make bench-extra` to fail with the
line it names), the flow through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early`
on the placed database, and the floorplan check. Other targets: `make bench` (the twelve bench runs), `make place`,
`make model` (the Murphi protocol models, outside CI), `make signoff` (everything to GDS, the full
sign-off run and the project's own checks side by side, the job targets among them; every project
check runs even when another fails, and the target fails if any does; `make checks-cases` shows
each project check failing on a bad input; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`;
`HANDOFF_JOBS` runs the hand-off and report sessions side by side; the routed ECO swaps cell
thresholds only, which needs no routing, unless `ECO_REPAIR=1`, which buffers and routes again),
`make handoff` (views and the model check; `make handoff-cases` shows the check failing on a bad
model), `make reports` (timing, power and static drop of every mode), `make flow-image-final`
(the routed picture). The unit benches under `tests/unit_ring/` run by hand (`run.sh`), outside
CI.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and rumur for `make model`. `build/` may be a link to a cache folder.
