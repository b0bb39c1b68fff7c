Integration notes
=================

Delano-AMC is delivered as one hard block, ``delano_amc``, with its twelve SRAM macros inside. The
block meets the network pipeline on its west edge and the host bridge on its east edge. The
register ring, the clocks, the resets and the test controller connect on the south edge. Port
behaviour, reset lengths and the register map are specified in :doc:`interface`.

The figures of these notes that come from a layout (outline, insertion delay, chains, pins, bump
sites, static drop, power, model check and slack) are written by ``scripts/integration_tables.py``
from the built files of the run named with each.

.. generated: outline

The die of the routed block is 236.36 x 149.04 um (35,227 um2), with a core of 232.04 x 144.72 um and the origin at the lower left corner (run R21).

.. end generated: outline

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Clock
     - Period
     - Ports timed on it
     - Relationship
   * - ``core_clk``
     - 1,067 ps
     - Requests, fences, flushes
     - Asynchronous to the other two
   * - ``ring_clk``
     - 10 ns
     - Register ring
     - Asynchronous to the other two
   * - ``test_clk``
     - 2.5 ns
     - ``scan_en``, ``test_frame``, and through the group clocks ``scan_in`` and ``scan_out``
     - Asynchronous to the other two

The block crosses between ``core_clk`` and ``ring_clk`` by itself, so the chip needs no relation
between the three clocks. ``core_clk`` may stop, glitch-free, and resume at any time. The block then
holds its state, and ring accesses time out as the interface describes. Each clock enters near the centre of the south edge. The block's own
trees are built and the insertion delay from the port to the registers is in the timing models
(``min_clock_tree_path`` and ``max_clock_tree_path``). The chip balances its tree to the clock
port, not to the registers.

.. generated: insertion

.. list-table:: Insertion delay from the clock port to the registers, rising edge, fastest to slowest, nominal (run R21)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 352 to 576 ps
     - 258 to 420 ps
     - 204 to 329 ps
   * - ``ring_clk``
     - 94 to 218 ps
     - 67 to 151 ps
     - 51 to 113 ps
   * - ``test_clk``
     - 63 to 68 ps
     - 45 to 48 ps
     - 34 to 36 ps

.. end generated: insertion

The block's constraints assume the port budgets below, with a ``BUFx2_ASAP7_75t_R`` driving every
input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``req_*``, ``fence_*``, ``flush_*``
     - 480 ps
     - 430 ps
     - ``core_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 4 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - 4 ns
     - Shift clock of the chain's group (40% of 10 ns)

The resets and ``scan_en`` are asynchronous inputs. Each is bounded by a maximum delay of
1,067 ps from its port to the first synchroniser flop, counted without clock latency, and has no
hold requirement.

The host bridge must keep accepting flushes while a BIST start drains the cache (see
:doc:`interface`, section Memory BIST).

Register ring
-------------

The node sits in the chip's 16-bit register ring on ``ring_clk`` and forwards every frame that is
not addressed to it with one cycle of latency. The ring master must keep one spacing rule: after a
frame addressed to this node, the next frame on ``ring_in``, whatever its destination, may start no
earlier than 16 ``ring_clk`` cycles after the first word of that frame. The node's reply leaves
``ring_out`` within those 16 cycles, so it never meets a forwarded frame. Frames to other nodes may
follow each other without a gap. When the rule is broken, a request to this node that arrives while an earlier one is still in
progress is dropped without a reply, and a forwarded frame that would meet a reply is dropped
whole. For example, a read of this node followed by a
write to the next node must leave at least 14 idle cycles after the read's data word. The frame
format is given in :doc:`interface`, section Register ring.

Resets
------

Each reset is asserted asynchronously and released through a synchroniser in each domain that it
reaches, so the three resets need no order and may be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Alone
   * - ``core_rst_n``
     - Clears the core domain and drops the cached lines. The input ports stay not ready until the
       tag initialisation after the release has ended. Ring accesses get error replies while the
       core is in reset and are served normally during the tag initialisation, and the ring keeps
       forwarding.
   * - ``ring_rst_n``
     - Clears the ring node. The core domain runs on.
   * - ``test_rst_n``
     - Clears the test clock sequencer. Functional operation is unaffected.

The minimum length of each reset and the cycle at which the ports respond are given in
:doc:`interface`, section Resets.

Test
----

``test_mode`` is static. It is 0 in functional operation and 1 in shift and capture, and it selects
the clock of every group at the group's clock mux. ``test_clk`` must run whenever ``test_mode`` is
1. The block turns it into four 100 MHz group clocks, a quarter period apart in shift and all on
phase 0 in capture, with a quiet frame at each change. ``scan_en`` is synchronised to ``test_clk``
and acts only at a frame boundary. The output ``test_frame`` is high in the first ``test_clk`` cycle
of each 10 ns frame, so the test controller can place the scan data of each group against that
group's clock. The edges and the set-up of ``scan_en`` are given in :doc:`interface`, section Test
mode.

The block has 16 chains, four in each group, with ``scan_in[4k+j]`` feeding chain j of group k.
Where a chain crosses from one group to the next it passes a lockup latch. The chain and group
definitions are written by the flow after scan insertion and come with the hand-off views.

Macro models
------------

Chip-level simulation must use the project's models of the two macros,
``tb/models/fakeram_256x64.v``
and ``tb/models/fakeram_256x128.v``, and compile ``tb/models/amc_sram_pkg.sv`` before them. The
stock fakeram simulation models OR each write into the old word and drive X on ``rd_out`` while
``ce_in`` is low. The block writes whole words to allocate, invalidate and initialise lines, and the
memory BIST reads back what it wrote, so with the stock models lines stay valid after invalidation,
the tag initialisation cannot clear X and March C- fails at its first read. The project's models write the
whole word, register the read data on the edge of the read and keep ``rd_out`` while ``ce_in`` is
low. The package and the models use SystemVerilog, so the simulator must read these files as
SystemVerilog.

The macro timing and power come from the kit's fakeram abstracts, which have a typical view only.
Every figure that rests on them is an estimate.

Test controller
---------------

The chip's test controller drives the block as follows.

1. Hold ``test_rst_n`` low for at least 8 ``test_clk`` cycles with ``test_clk`` running, then set
   ``test_mode`` to 1 and keep it static for the whole test.
2. Find E0 of each frame from ``test_frame``, which is high in the first ``test_clk`` cycle of every
   10 ns frame.
3. Raise ``scan_en`` at least three ``test_clk`` cycles before the E0 at which shift is to start,
   for example in the ``test_frame`` cycle of the frame before. The frame in which the mode changes
   is quiet.
4. Shift: present the data of group k's chains on ``scan_in[4k]`` to ``scan_in[4k+3]`` 4 ns before
   Ek and hold it past Ek. ``scan_out`` of group k changes after Ek, and is sampled before the next
   rising edge of the same group. One bit moves per frame in every chain, so a full load takes as
   many frames as the longest chain has flops (see the chains table below).
5. Capture: drop ``scan_en`` the same way. All four groups pulse together at E0 in each capture
   frame.
6. Shift again to unload, as in step 4.

The chains are listed in ``scan_chains.txt``: for each chain its scan input and output port, its
group, its length, the number of lockup latches and whether ``scan_out`` is inverted, then every
element in shift order with its kind (flop or lockup latch), instance, group and whether it holds
the ``scan_in`` bit inverted. ``scan_groups.txt`` gives each group's clock roots, shift clock, flop
count and chains.

.. generated: chains

.. list-table:: Chains and shift groups (run R21)
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - Group
     - Shift clock
     - Chains
     - Flops
     - Lockup latches
   * - 0
     - ``shift_clk0``
     - 0 to 3
     - 1,989 (497 to 498 a chain)
     - none
   * - 1
     - ``shift_clk1``
     - 4 to 7
     - 1,971 (492 to 493 a chain)
     - none
   * - 2
     - ``shift_clk2``
     - 8 to 11
     - 1,864 (480 to 481 a chain)
     - chain 11 crosses into the next group through ``scan_lockup_chain11`` (element 424)
   * - 3
     - ``shift_clk3``
     - 12 to 15
     - 1,978 (480 to 481 a chain)
     - none

.. end generated: chains

Pins and layers
---------------

The pins are placed on M4 on the west and east edges and on M5 on the south edge. The north edge
has no pins.

.. generated: pins

.. list-table:: Pins by interface (run R21; positions in um from the lower left corner)
   :header-rows: 1
   :widths: 22 34 10 10 24

   * - Interface
     - Ports
     - Edge
     - Pins
     - Span
   * - Requests
     - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - West
     - 130
     - y 6.1 to 99.2
   * - Fences
     - ``fence_valid``, ``fence_ready``, ``fence_class[1:0]``, ``fence_done``
     - West
     - 5
     - y 26.8 to 75.8
   * - Flushes
     - ``flush_valid``, ``flush_ready``, ``flush_data[127:0]``
     - East
     - 130
     - y 9.3 to 60.6
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``
     - South
     - 34
     - x 137.6 to 149.7
   * - Clocks
     - ``core_clk``, ``ring_clk``, ``test_clk``
     - South
     - 3
     - x 69.4 to 85.9
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, ``test_rst_n``
     - South
     - 3
     - x 68.8 to 165.4
   * - Test
     - ``test_mode``, ``scan_en``, ``test_frame``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - 35
     - x 68.3 to 168.1

.. end generated: pins

Signals inside the block are routed on M1 to M7, and M8 and M9 carry the power mesh. The LEF
abstract covers every layer that the block uses with an obstruction over the whole block, so no
layer is left for chip signals over the block and the chip routes around it. The block has no
placement blockage that the chip must keep, and the macros are inside the core.

Power
-----

The block takes VDD and VSS from bumps directly above it. The bump plan is a 50 um grid centred on
the die with VDD and VSS alternating and 16 um pads, with VDD where the column and row indices add
up to an even number. Each bump lands on its own net's M9 straps, and the sign-off analysis feeds
each bump at eight points on those straps (``flow/power_sources.toml``, generated from the grid).
The chip's bump map must put its bumps on those sites. The supply is 0.63 V at SS.

.. generated: bumps

On this die the block has 8 bump sites: columns at x 43.2, 93.2, 143.2 and 193.2 um and rows at y 49.5 and 99.5 um.

.. end generated: bumps

The static drop below is measured from the bump sites, at SS on the extracted layout, each rail
on its own. The chip's own drop up to the bump sites comes on top, since the drops of the levels
add. The limit is 2.4% at the workload's power and 3% at 1.25 times it.

.. generated: drop

.. list-table:: Static drop at SS, extracted, from the bump sites (run R21)
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Case
     - Power
     - VDD
     - VSS
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - Functional, full rate
     - 42.40 mW
     - 1.19% (7.5 mV)
     - 1.21% (7.6 mV)
     - 1.49%
     - 1.51%
   * - Shift
     - 6.40 mW
     - 0.30% (1.9 mV)
     - 0.25% (1.6 mV)
     - 0.38%
     - 0.31%
   * - Capture
     - 6.85 mW
     - 0.31% (1.9 mV)
     - 0.26% (1.6 mV)
     - 0.39%
     - 0.33%

.. end generated: drop

The drop at 1.25 times the power is the solved drop scaled by 1.25, since the static solve is
linear in the load currents.

.. generated: power

Power at SS, with the activity of each case (run R21):

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Case
     - Activity
     - Total
     - Of it, macros
   * - Functional, full rate
     - Workload bench dump ``build/checks/idle_power/busy.vcd``, 162149 pins annotated
     - 42.36 mW
     - 31.91 mW
   * - Functional, idle
     - Workload bench dump ``build/checks/idle_power/idle.vcd``, 162149 pins annotated
     - 2.98 mW
     - 1.55 mW (leakage)
   * - Shift
     - Random data, 0.5 toggles per shift_clk0 cycle (10000 ps) at 7802 flop outputs
     - 6.40 mW
     - 1.77 mW
   * - Capture
     - Random data, 0.5 toggles per capture_clk0 cycle (10000 ps) at 7817 flop outputs
     - 6.85 mW
     - 2.06 mW

.. end generated: power

The macros have a typical view only, so their share is an estimate at every corner.

Timing models
-------------

``make handoff`` writes a Liberty model of the functional mode at SS, TT and FF. Each is written in
its own OpenROAD session with one corner loaded, from the routed database with its extracted
parasitics and the functional constraints, with the clock trees propagated. Three things are left
out so that the next level applies its own: the driving cells of the input ports (otherwise the
driver's delay from the clock port would be counted into every arc), clock uncertainty and the
on-chip variation derates. The model is therefore nominal. With the derates in, the model writer
placed the setup and hold of the inputs about 45 ps inside the block's own at SS.

``make handoff`` then checks every model against the block. For each input with a setup or hold
arc, the block is timed at the same corner with zero input delay from the clock port, and its
setup (period less the worst setup slack) and hold (the worst hold slack, negated) must equal the
model's within 3 ps. The four asynchronous inputs (the three resets and ``scan_en``) are listed
and not compared, because their maximum delay ignores clock latency, which a Liberty arc can't
express. The model gives them a setup against the clock pin that includes the insertion delay.

.. generated: model_check

.. list-table:: Model check (run R21)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Figures compared
     - Largest difference
     - Not compared
   * - SS
     - 310
     - 0.00 ps (PASS)
     - 4 (asynchronous inputs)
   * - TT
     - 310
     - 0.00 ps (PASS)
     - 4
   * - FF
     - 310
     - 0.00 ps (PASS)
     - 4

.. end generated: model_check

The check was seen to fail on a model whose rising setup figures were all set to 999 ps.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/`` from the final layout's files, without
running any stage of the flow. ``make reports`` writes the timing, power and drop reports under
``build/reports/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``delano_amc.gds``
     - Layout, with the kit's cell layouts; the fakeram macros are empty cells
   * - ``delano_amc.lef``
     - Abstract: outline, pins and obstructions
   * - ``delano_amc.v``
     - Final netlist, which is also the scan netlist
   * - ``scan_chains.txt``, ``scan_groups.txt``
     - Chain and shift group definitions
   * - ``delano_amc.spef``
     - Extracted parasitics of the final layout
   * - ``delano_amc_func.sdc``, ``delano_amc_shift.sdc``, ``delano_amc_capture.sdc``
     - Constraints of each mode, flattened, with the port budgets counted from the tree's mean
       arrival at SS
   * - ``delano_amc_ss.lib``, ``delano_amc_tt.lib``, ``delano_amc_ff.lib``
     - Timing models of the functional mode
   * - ``model_check_<corner>.log``
     - The model check's figures

Weaknesses and open items
-------------------------

* These notes describe the layout of run R21, which is signed off and not released. Release 1.1
  is the layout of run R17 (commit 3a93dd0) and release 1.0 that of run R14. Their die was
  240.19 x 151.20 um with 12 bump sites, and their ``core_clk`` insertion at SS was 353 to 590
  ps (release 1.1) and 418 to 685 ps (release 1.0): a chip that balanced its tree or placed its
  bumps for either must do so again to the tables above (352 to 576 ps, 8 sites).
* The block is signed off: the full sign-off run of R21 gives SIGNOFF PASS in the functional,
  shift and capture modes at SS, TT and FF. The table below is the project's own reports, which
  choose a port budget's reference register with one corner loaded, while sign-off chooses it
  with three, so their hold figures at ports may differ by a few picoseconds. The least hold
  margin is +4.4 ps at FF: in every mode in sign-off, and in the functional and capture modes in
  these reports (+6.4 ps in shift).
* ``core_clk`` insertion at SS is 576 ps against the specification's 450 ps, and the register
  arrivals spread over 131 ps.
* The timing models cover the functional mode only. Shift and capture are timed by the block's own
  constraints on the final netlist.
* The models are nominal, so the chip must apply its own derates to the block's arcs.
* The macros have a typical view only, used at every corner, so every power and timing figure
  through them is an estimate.
* The shift and capture activities are statistical (0.5 toggles a flop per group clock cycle),
  not from a pattern set.
* The fakeram macros are empty cells in the GDS, black boxes at DRC and LVS.

.. generated: slack

.. list-table:: Worst slack of the routed block, extracted, one corner a session (run R21)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS
     - TT
     - FF
   * - func setup
     - +11.3 ps
     - +185.8 ps
     - +252.0 ps
   * - func hold
     - +20.1 ps
     - +9.6 ps
     - +4.4 ps
   * - shift setup
     - +984.8 ps
     - +1,013.8 ps
     - +1,026.3 ps
   * - shift hold
     - +28.9 ps
     - +16.1 ps
     - +6.4 ps
   * - capture setup
     - +984.8 ps
     - +1,013.8 ps
     - +1,026.3 ps
   * - capture hold
     - +20.1 ps
     - +9.6 ps
     - +4.4 ps

.. end generated: slack
