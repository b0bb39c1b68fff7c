R16 Release 1.1: hold and slew repaired on the global routes, full run from a clean checkout
============================================================================================

A clean clone of commit 47d9ccd, with nothing seeded, and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in it: synthesis to GDS, the hand-off views, the reports,
the full sign-off run and the project's checks. The run was not paused or restarted; it started
at 17:15 and detailed routing ended at 18:50, the final database at 18:55, the sign-off command
at about 19:50. ``make signoff`` ended with status 2: the sign-off verdict is FAIL, and the job
target check failed.

What changed since R15
----------------------

The RTL, the constraints, the bench and the outline are those of release 1.0. The flow changes
(design review rows 39 to 41):

* Two stages between global and detailed routing, each an incremental global route on the routes
  stored in the database: ``flow/grt_hold.tcl`` repairs hold at FF on the global routes'
  parasitics (15 ps for data inputs, 7 ps for scan inputs), and ``flow/grt_setup.tcl`` repairs
  setup at SS (20 ps), SS hold (15 ps) and, last, slew and capacitance (20% margin), and writes
  what electrical violations remain.
* ``flow/post_cts.tcl`` pads an early register group with a port-path register to within 25 ps
  of the mean, whatever the slack rule gives.
* Commit 0dba498 (after R15, first routed here): the pads that drive registers are sized with the
  leaf buffers at the tree stage, and the leaf buffers again after the early register padding.

Stages
------

Figures from the flow's logs (placement estimates up to the repair stage, global route
estimates in the three global route stages, SS for setup and FF for hold unless named)::

    FIGURE stitch chains 16 flops 7802 shortest 480 longest 498
    FIGURE cts pad added 395 register_mean_ss_ps 531.8 step_ss_ps 27.8
    FIGURE reorder hops 7785 shared_leaf_before 1941 shared_leaf_after 6550
    FIGURE setup ss setup_wns_ps -8.8 setup_tns_ps -8.8 hold_wns_ps -86.0 hold_tns_ps -15077.0
    FIGURE hold ff setup_wns_ps 207.4 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
    FIGURE hold hold_buffer_area_um2 115.3 cell_area_um2 6660.8 hold_share_pct 1.73
    FIGURE repair early_registers net clknet_1_0__leaf_core_clock0 registers 11 port_registers 10 gap_ss_ps 136.9 captured_ps 2.6 launched_ps 73.4 pads 4
    FIGURE repair early_registers net clknet_1_1__leaf_core_clock3 registers 1 port_registers 1 gap_ss_ps 126.6 captured_ps -15.1 launched_ps 586.0 pads 5
    FIGURE padded ss setup_wns_ps -34.6 setup_tns_ps -1529.3 hold_wns_ps -12.1 hold_tns_ps -25.9
    FIGURE repair ss setup_wns_ps 14.2 setup_tns_ps 0.0 hold_wns_ps 15.5 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.4 setup_tns_ps 0.0 hold_wns_ps 15.5 hold_tns_ps 0.0
    FIGURE grt_hold_before ff setup_wns_ps 234.3 setup_tns_ps 0.0 hold_wns_ps -2.7 hold_tns_ps -3.9
    FIGURE grt_hold ff setup_wns_ps 234.6 setup_tns_ps 0.0 hold_wns_ps 7.0 hold_tns_ps 0.0
    FIGURE grt_hold hold_buffer_area_um2 135.5 cell_area_um2 6681.7 hold_share_pct 2.03
    FIGURE grt_setup_before ss setup_wns_ps 6.8 setup_tns_ps 0.0 hold_wns_ps 15.5 hold_tns_ps 0.0
    FIGURE grt_setup ss setup_wns_ps 20.1 setup_tns_ps 0.0 hold_wns_ps 15.5 hold_tns_ps 0.0
    FIGURE grt_setup instances 52648 utilisation_pct 52.2
    FIGURE drt violations 0

On the global routes the FF hold stage found what the placement estimate had not (-2.7 ps, the
repair stage read +6.1 ps at FF on the placement) and ended at +7.0 ps; its buffers took setup at
SS from +15.4 to +6.8 ps, and the SS stage repaired it to +20.1 ps. The hold buffers grew from
1.73% to 2.03% of cell area. The SS stage's electrical report is empty: no slew or capacitance
violation is left on the global routes. Detailed routing took 44 minutes on 12 threads and ended
with no violation in the router's count.

Routed ECO
----------

::

    FIGURE 5_6_eco_setup_routed ss setup_wns_ps -2.0 setup_tns_ps -2.3 hold_wns_ps 9.2 hold_tns_ps 0.0
    FIGURE 5_6_eco_setup swap setup cells 11 slvt_share_pct 7.75
    FIGURE 5_6_eco_setup_swapped ss setup_wns_ps 2.9 setup_tns_ps 0.0 hold_wns_ps 9.2 hold_tns_ps 0.0
    FIGURE 5_6_eco_routed ff setup_wns_ps 247.2 setup_tns_ps 0.0 hold_wns_ps 2.0 hold_tns_ps 0.0
    FIGURE final ss setup_wns_ps 2.9 setup_tns_ps 0.0 hold_wns_ps 4.4 hold_tns_ps 0.0

Hold at FF needed no routed repair (+2.0 ps). Setup went from +20.1 ps on the global routes to
-2.0 ps routed, and 11 threshold swaps brought it to +2.9 ps. The worst path
(``u_bank3.forward_tag_reg`` to ``u_bank3.merge_first_value[4]_reg``) has 17.2 ps less slack
on the final layout (flow extraction) than on the global routes: its capture clock, through bank
3's deep gated subtree (leaf gate ``_74090_``), arrives 28.0 ps earlier once routed, its launch
clock, through three BUFx2 pads, 23.4 ps earlier, and its data path is 6.2 ps slower.

.. figure:: img/r16_routed.png

   The routed block of run R16, signal wiring without the supply mesh (``flow/image_final.tcl``
   on the final database, scaled to 900 pixels).

Sign-off
--------

The sign-off command's own lines (``make signoff`` log excerpt)::

    PASS  lock, size, structure, design, grid, lvs, placement, equiv, crossings, coverage,
          parasitics, corners, power, macros, routing, bench, ir, constrained, exceptions, sdc,
          gatesim, drc, mutants, rtl, goals
    FAIL  electrical   19 of 20 items passed, 340 s
            fail pending/slew/*: nothing fails under the pending row delano_amc:electrical:slew/*: remove the row
    FAIL  slack        54 of 55 items passed, 341 s
            fail pending/hold/*: nothing fails under the pending row delano_amc:slack:hold/*: remove the row
    OPEN  clocks       41 of 45 items passed, 766 s
            fail port_skew/func/SS/core_clk: 0.070352 ns (at most 0.05335), reg_read_data[8]_reg/CLK at 0.5921, mean 0.5217; 1 of 400 port registers over
            fail slew/func/TT: 93.487 ps (at most 60), u_bank0.merge_event_reg/CLK; 21 of 7818 pins over
            (slew/shift/TT and slew/capture/TT the same)
    SIGNOFF FAIL delano_amc (not signed off): 25 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold and the data pin slew now pass at every corner in every mode: the checks ``slack`` and
``electrical`` fail only because their pending rows no longer match a failure, and the rows
are removed after this run. Two items remain, both in ``clocks``:

* Clock pin slew at TT, 93.5 ps against 60 at 21 pins. Their drivers (the final database with
  sign-off's TT parasitics): ``clkbuf_3_5__f_u_bank0.gated_clock`` and
  ``branch_clock_pad149449``, BUFx2 that drive five registers over 14.9 and 15.9 fF of wire
  (95.0 and 94.2 ps at TT); and three BUFx2 pads over 8.5 to 11.7 fF (64 to 71 ps), 21 register
  pins in all. The BUFx12 ``clkbuf_3_7_0_u_bank3.gated_clock`` also gives 70.7 ps at the clock
  pins of the seven clock gates it drives over 20.7 fF of wire, which are not among the pins
  that sign-off counts (7,818, as many as the flops and the lockup latch). The placement
  estimate at the repair stage already read 107 to 149 ps at SS on the BUFx2 nets. The leaf sizing judged each buffer's output pin alone, and a master swap leaves
  the buffer's nets without wire parasitics until they are estimated again, so it chose sizes on
  the pins' load; the post-repair sizing also offered BUFx2. A threshold swap to SLVT on the
  routed database brings the two worst to 73.6 and 72.9 ps at TT (tried in a session on the
  final database, not kept), not under 60.
* Port skew on ``core_clk`` at SS, 70.4 ps against 53.4: ``reg_read_data[8]_reg`` arrives
  after the mean of all ``core_clk`` registers (521.7 ps), behind clock gate ``_74081_`` under
  leaf buffer ``clkbuf_leaf_3_core_clock1``, on the branch of group mux 1 that the tree stage
  padded with ten BUFx2 (about 250 ps). R15's request stage registers, 87 ps early, are within the
  bound now (the port register rule of row 40). Swapping the four cells of its own clock path to
  SLVT takes 52 ps from its arrival at SS (same session, not kept).

The project's checks
--------------------

The job target check failed and stopped ``make signoff`` before the other checks; the layout and
scan checks were then run on the same build by their own commands (``scripts/layout_figures.tcl``
and ``scripts/scan_shift_sim.py``, as ``make checks`` calls them)::

    PASS utilisation: 52.2% of the core for cells, taps and macros (target 53% within 1 points)
    PASS slvt: 3663 of 47293 cells SLVT, 7.7% (at most 28%)
    PASS hold_buffers: 1859 hold buffers (instances hold<n>), 135.5 of 6682.9 um2 of cell area, 2.03% (at most 3.0%)
    PASS chain_length: 16 chains of 480 to 498 flops (at most 700)
    PASS chain_balance: longest 3.8% over the shortest (at most 5%)
    PASS scan_shift: 16 chains shifted, captured 2 frames and shifted again, every group one edge a frame
    PASS model_check: 310 setup and hold figures of each corner's model within 3.0 ps of the block (ss, tt, ff)
    FAIL idle_power: full load idle_power_busy_mw 10.500 mW is over its bound 9.9 mW
    FAIL job_targets: 3 of 8 missed (clock_power, insertion, setup_func)

The four-state check and the shift IR check were not run on this build.

Job targets
-----------

::

    target                                   limit          R14 (1.0)        R15         R16
    clock group, func full rate              <= 1.75 mW     2.91 mW          2.25 mW     2.23 mW   missed
    standard cells, full load (busy window)  <= 9.9 mW      11.300 mW        10.500 mW   10.500 mW missed
    idle against full load                   <= 15%         13.1% (1.480)    12.2%       12.3% (1.290) met
    hold buffers                             <= 3.0%        6.30%            1.73%       2.03%     met
    core_clk insertion, SS model             <= 450 ps      685 ps           595 ps      630.6 ps  missed
    least setup at SS, every mode            >= +6.0 ps     +5.9 ps          +2.6 ps     +2.9 ps   missed
    least hold at FF, every mode             >= +1.9 ps     +1.9 ps          -10.5 ps    +2.0 ps   met

Sign-off's own figures agree: hold at FF +1.96 ps (shift) and +1.96 ps (func and capture),
setup at SS +2.9 ps (func), utilisation 52.2%, static IR drop 0.73%. The insertion grew from
R15's 595 ps to 630.6 ps with the request stage group's four pads and the latest branch of group
mux 1 behind its ten.

After R16
---------

The commit that adds this record changes the leaf sizing of ``flow/size_clock_tree.tcl``: each buffer is
judged by the worst slew on its net (its output and every pin it drives), buffers that drive
clock pins count as clock buffers whatever their net's type, the post-repair sizing no longer
offers BUFx2, and after the choice the wires are estimated again and every buffer still over
the target takes the next size, in up to eight rounds. ``flow/post_cts.tcl`` also finds the
port registers (448: those that a data or scan input port reaches through D or SI, and those
that reach an output port, the chains' last flops among them) and speeds the own clock path of
any that arrives more than 30 ps after the mean of all ``core_clk`` registers, swapping its
cells that clock at most 64 registers to SLVT from the register up.

Both were run in one OpenROAD session of the repair stage on R16's FF hold repair output
(``5_3_hold.odb``, placement estimates, SS)::

    FIGURE cts sizing round 1 raised 33
    FIGURE cts sizing round 2 raised 13
    FIGURE cts sizing round 3 raised 6
    FIGURE cts sizing round 4 raised 2
    FIGURE cts sizing round 5 raised 0
    FIGURE cts sizing over_target 6 worst_slew_ss_ps 41.7
    FIGURE repair late_port_register reg_read_data\[8\]_reg mean_ps 535.6 from_ps 609.1 to_ps 560.3
    FIGURE repair port_registers 448 late 1 mean_ss_ps 535.6 clock_cells_swapped 4
    FIGURE repair ss setup_wns_ps 12.9 setup_tns_ps 0.0 hold_wns_ps 15.8 hold_tns_ps 0.0

The first round raised 33 buffers that the choice had left over the target once their wires were
estimated again. The R16 nets that failed sign-off now read, on the same estimate at SS:
``clkbuf_3_5__f_u_bank0.gated_clock`` and ``branch_clock_pad149449`` BUFx2 at 131.5 and
149.0 ps in R16's repair stage, now BUFx12 at 37.9 and 41.3 ps, and ``branch_clock_pad209455`` BUFx10
at 32.0 ps (R16: BUFx2, 107.5 ps). The same sizing runs at the tree stage, which was not run again for
this. None of it has been routed.

Routed trial of both changes
----------------------------

To see the two changes on a routed layout before a full run, the stages from the repair stage
on were run by hand on R16's ``5_3_hold.odb`` (R16's synthesis, placement, tree and FF hold
repair), each with the flow scripts of this commit and 12 threads, outside ``make``: repair,
global route with its FF hold and SS setup stages, detailed route, both ECO stages, the final
stage and the GDS. The tree stage's own sizing, which the same change alters, was not rerun, so
this is no run of the commit from a clean checkout. Figures::

    FIGURE repair ss setup_wns_ps 12.9 setup_tns_ps 0.0 hold_wns_ps 15.8 hold_tns_ps 0.0
    FIGURE grt ss setup_wns_ps 15.7 setup_tns_ps 0.0 hold_wns_ps 15.4 hold_tns_ps 0.0
    FIGURE grt_hold_before ff setup_wns_ps 243.6 setup_tns_ps 0.0 hold_wns_ps -0.9 hold_tns_ps -2.9
    FIGURE grt_hold ff setup_wns_ps 244.0 setup_tns_ps 0.0 hold_wns_ps 7.1 hold_tns_ps 0.0
    FIGURE grt_setup ss setup_wns_ps 22.2 setup_tns_ps 0.0 hold_wns_ps 15.4 hold_tns_ps 0.0
    FIGURE grt_setup instances 52623 utilisation_pct 52.2
    FIGURE drt violations 0
    FIGURE 5_6_eco_setup_routed ss setup_wns_ps 1.4 setup_tns_ps 0.0 hold_wns_ps 11.8 hold_tns_ps 0.0
    FIGURE 5_6_eco_routed ff setup_wns_ps 250.8 setup_tns_ps 0.0 hold_wns_ps 2.0 hold_tns_ps 0.0
    FIGURE 5_6_eco hold_buffer_area_um2 132.8 cell_area_um2 6685.3 hold_share_pct 1.99

The sign-off command on that layout, ``signoff run signoff/delano_amc.toml --only
clocks,electrical,slack,parasitics`` with its own output folder (a partial run, so no
sign-off)::

    PASS  electrical   19 of 19 items passed, 179 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  slack        54 of 54 items passed, 180 s
    FAIL  clocks       45 of 47 items passed, 460 s
            fail pending/slew/*/TT: nothing fails under the pending row delano_amc:clocks:slew/*/TT: remove the row
            fail pending/port_skew/func/*/core_clk: nothing fails under the pending row delano_amc:clocks:port_skew/func/*/core_clk: remove the row
    figures: period_ns=1.067 setup_slack_ns=0.001362 hold_slack_ns=0.002037

Both clock items pass: the worst clock pin slew at TT is 40.2 ps (R16: 93.5) and the largest port
skew 35.7 ps (R16: 74.0 ps over every mode and clock; the functional ``core_clk`` bound is 53.4).
The two pending rows are removed. Setup at SS is +1.4 ps and hold at FF +2.0 ps in sign-off; the
setup floor of +6.0 ps is still missed.

Not done, and open: the full run of this commit from a clean checkout and the release run, the
insertion and clock power targets, the full-load power, and setup at SS.
