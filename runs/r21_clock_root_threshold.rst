R21 Clock root threshold: the routed ECO gives the core_clk root buffers their SLVT variant
==========================================================================================

Commit 37609b3 changes only ``flow/eco.tcl``, the routed ECO stage. Its build inputs for every
stage before that one are R20's (commit f78966c), so ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8
HANDOFF_JOBS=4 SIGNOFF_FLAGS=--record`` ran in a clean clone of 37609b3 whose build folder
started as a copy of R20's ``build/flow`` (stage databases and content stamps) and nothing else.
The content stamps of synthesis through detailed routing matched, so make started at the ECO
stage (01:18) and redid it, the final stage, the GDS, the hand-off views, the reports, the
project's checks and the full sign-off run. The synthesis netlist of a second clean clone, built
from nothing beside this run, equals R20's except for the source-path attributes (the folder of
the checkout), and its scan stitching prints the same figures.

After the sign-off run, the same clone moved to commit 568beba, which reads the power reports at
six digits instead of three, and ``make -j4 reports`` and ``make -k -j4 checks`` ran again in it
(``NUM_CORES=12``); no layout file changed. The power and check figures below are from that
second pass.

What changed since R20
----------------------

The RTL, the constraints, the testbench, the outline and every stage up to detailed routing are
unchanged. In the routed ECO's SS session, before its setup and hold swaps, the three buffers
between the ``core_clk`` port and the four scan groups' clock muxes (``clkbuf_0_core_clk``,
``clkbuf_1_0__f_core_clk``, ``clkbuf_1_1__f_core_clk``, all BUFx12) take their SLVT variant. They
carry ``core_clk`` alone, and every ``core_clk`` register and macro lies below all three, so
every ``core_clk`` clock pin moves earlier by the same time: skew, setup and hold between
``core_clk`` registers stay as they were, the port budgets (counted from the mean arrival) move
with them, and paths to and from ``ring_clk`` are bounded without clock latency. The variant has
the same outline and pins, so no wire changes.

The choice was measured on R20's routed database at SS with its extracted parasitics, swapping
the tree from the port down one level at a time (scratch sessions, not part of the flow)::

    swapped                                   latest register   mean     earliest  (ps, SS)
    none (R20)                                606.9             538.0    474.3
    root buffers (levels 1 and 2) to LVT      584.8             516.5    453.2
    root buffers and group muxes to LVT       574.9             506.7    444.0
    root buffers to SLVT                      573.0             504.9    441.9

The group muxes also carry the test clocks, so they are left as they were.

Stages
------

Synthesis to detailed routing are R20's (its record lists their figures). The ECO and final
stages::

    FIGURE 5_6_eco_setup_routed ss setup_wns_ps -16.2 setup_tns_ps -79.1 hold_wns_ps 19.2 hold_tns_ps 0.0
    FIGURE 5_6_eco_setup clock_root_swaps 3 core_clk before: registers 7731 mean 538.0 latest 606.9 ps
    FIGURE 5_6_eco_setup clock_root_swaps 3 core_clk after: registers 7731 mean 504.9 latest 573.0 ps
    FIGURE 5_6_eco_setup swap setup cells 29 slvt_share_pct 11.00
    FIGURE 5_6_eco_setup_swapped ss setup_wns_ps 11.3 setup_tns_ps 0.0 hold_wns_ps 19.2 hold_tns_ps 0.0
    FIGURE 5_6_eco_setup threshold_swaps 32 applied to 5_6_eco_setup.odb
    FIGURE 5_6_eco_routed ff setup_wns_ps 256.9 setup_tns_ps 0.0 hold_wns_ps 3.0 hold_tns_ps 0.0
    FIGURE 5_6_eco swap hold cells 0 slvt_share_pct 11.00
    FIGURE final ss setup_wns_ps 11.3 setup_tns_ps 0.0 hold_wns_ps 19.2 hold_tns_ps 0.0

The setup swaps are the same 29 as in R20. The FF hold in the flow's view rose from +1.1 to
+3.0 ps. Its worst path runs from ``scan_in[11]``, whose input delay counts from a bank 3
register's clock pin, to a bank 2 register's scan input on ``core_clk``, a path that only the
flow times (its scan enable is free there, and sign-off's modes hold it by case analysis). Both
clock paths pass the swapped buffers, but the flow gives no common-path credit between an input's
reference register and the capturing one, so the early and late derates on the shorter root
delay differ by less: the reference clock moved 11.4 ps earlier at FF, the capture clock 13.2
ps.

.. figure:: img/r21_routed.png

   The routed block of run R21, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels). The wiring is R20's.

Sign-off
--------

The sign-off run with ``--record`` ended at about 03:20::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS delano_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report (``build/signoff/full/report.json``), against R20's: mean ``core_clk``
arrival at SS 504.9 ps (R20: 538.1), at TT 363.2 (383.3), at FF 281.8 (293.7); clock skew 131.1
ps (132.6); setup +11.3 ps at SS, +185.8 at TT, +252.0 at FF (func; R20 +11.3, +182.0, +251.2);
hold +4.4 ps at FF, +9.6 at TT, +20.1 at SS in every mode (unchanged); clock pin slew 41.0 ps and
port skew 39.9 ps (unchanged); static IR drop 1.09% (unchanged); utilisation 52.95%; no DRC
violation. ``runs/signoff.csv`` is this run's record.

Project checks
--------------

From the second pass's reports and checks (``build/reports/func_full_ss_power.rpt`` and
``build/checks.log``, six digits)::

    Clock                1.099495e-03 1.113754e-03 9.056472e-06 2.222305e-03   5.2%
    FIGURE job_clock_power_mw 2.222 at_most 1.750
    FIGURE job_core_clk_insertion_ss_ps 575.8 at_most 450.0
    FIGURE job_setup_ss_func_ps 11.3 at_least 6.0
    FIGURE job_hold_ff_func_ps 4.4 at_least 1.9
    FIGURE job_hold_ff_shift_ps 6.4 at_least 1.9
    FIGURE job_hold_ff_capture_ps 4.4 at_least 1.9
    FAIL job_targets: 2 of 8 missed (clock_power, insertion)
    PASS utilisation: 53.0% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 4936 of 44889 cells SLVT, 11.0% (at most 28%)
    PASS hold_buffers: 1461 hold buffers (instances hold<n>), 106.5 of 6391.8 um2 of cell area, 1.67% (at most 3.0%)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS four_state: no control output unknown after reset (build/flow/6_final.v)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame (build/flow/6_final.odb)
    PASS shift_ir: shift drop at most 0.30% of 0.63 V per rail (SS, extracted parasitics, build/flow/6_final.odb)
    FIGURE idle_power_busy_mw 10.539
    FIGURE idle_power_idle_mw 1.453
    FIGURE idle_power_pct 13.79
    FAIL idle_power: full load idle_power_busy_mw 10.539 mW is over its bound 9.9 mW (standard cells, busy window, SS, extracted parasitics)

The first pass, at three digits, read the clock group as 2.22 mW and the full load as 10.600 mW
(the total less the macros, each rounded to three digits: 4.25e-02 less 3.19e-02 W). Read at six
digits by hand (``report_power -digits 6`` on each run's own busy-window dump), R20's full load is 10.531 mW (its record: 10.500 at
three digits) and R21's 10.539 mW: the three SLVT root buffers add about 0.01 mW to the clock
group and to the full load.

Against release 1.1's figures (read at three digits): the insertion, 575.8 ps, is under its
590.0 ps (R20: 608.7); the clock group, 2.222 mW, under its 2.27 mW; the full load reads 10.600
mW at three digits, as release 1.1's did, and 10.539 mW at six. All three still miss their
limits and stay in ``signoff/pending`` with these figures. Every other project check passes,
with R20's figures.

A second clean clone, built from nothing
----------------------------------------

A clean clone of 37609b3 (moved to 568beba before its report steps, which only that commit
changes), with an empty build folder, ran ``make signoff`` with the same settings beside this
run, from 01:19. Up to the stitched placement its stage figures equal R20's. From the tree stage
on they differ in the last digits (tree stage setup TNS -35,633.8 ps against R20's -35,635.9;
one more hold buffer at the FF hold stage), so the flow does not repeat a layout bit for bit
across checkouts, and R21's layout, which reuses R20's stages, is one of the layouts that the
head of main builds, not the only one. At global routing it stood close to R20 (and so to
R21)::

                                     R20 / R21     second clean clone
    grt ss setup / hold, ps          +15.7 / +15.7  +15.1 / +15.1
    grt_hold ff hold before, ps      -3.9          -2.5
    grt_hold ff hold after, ps       +7.1          +7.0
    grt_setup ss setup, ps           +20.7         +21.1
    grt_setup instances              50,192        50,202
    grt_setup hold buffer share      1.67%         1.66%

It was in detailed routing when this record was written, and does not reach sign-off within the
session: it was stopped there, and has no sign-off verdict.
