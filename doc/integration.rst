Integration notes
=================

Delano-AMC is delivered as one hard block, ``delano_amc``, with its twelve SRAM macros inside. The
core outline is planned at about 250 x 156 um (see :doc:`plan`, section Floorplan). The block meets
the network pipeline on its west edge and the host bridge on its east edge. The register ring, the
clocks, the resets and the test controller connect on the south edge. Port behaviour, reset lengths
and the register map are specified in :doc:`interface`.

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
between the three clocks. Each clock enters near the centre of the south edge.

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

The ring master must keep the frame spacing after every frame addressed to this node, and the host
bridge must keep accepting flushes while a BIST start drains the cache (see :doc:`interface`,
sections Register ring and Memory BIST).

Resets
------

Each reset is asserted asynchronously and released through a synchroniser in its own domain, so
the three resets need no order and may be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Alone
   * - ``core_rst_n``
     - Clears the core domain and drops the cached lines. The input ports stay not ready until the
       tag initialisation after the release has ended. Ring accesses meanwhile get error replies,
       and the ring keeps forwarding.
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

Hand-off views
--------------

``make handoff`` writes the hand-off views under ``build/handoff/`` (first written in run R06):

* GDS of the block
* LEF abstract
* Liberty timing model
* scan netlist, with the chain and group definitions
* SPEF of the routed block
* SDC for each mode (functional, shift and capture)

Macro models
------------

Chip-level simulation must use the project's models of the two macros,
``tb/models/fakeram_256x64.v``
and ``tb/models/fakeram_256x128.v``, and compile ``tb/models/amc_sram_pkg.sv`` before them. The
stock fakeram simulation models OR each write into the old word and drive X on ``rd_out`` while
``ce_in`` is low. The block writes whole words to allocate, invalidate and initialise lines, and the
memory BIST reads back what it wrote, so with the stock models lines stay valid after invalidation,
the tag initialisation cannot clear X and March C- fails at its first read. Our models write the
whole word, register the read data on the edge of the read and keep ``rd_out`` while ``ce_in`` is
low. The package and the models use SystemVerilog, so the simulator must read these files as
SystemVerilog.

The macro timing and power come from the kit's fakeram abstracts, which have a typical view only.
Every figure that rests on them is an estimate.

Power
-----

The block's power grid expects VDD and VSS bumps alternating on a 50 um pitch over its whole area,
with wide M8 and M9 straps through every bump site in both directions. The chip's bump map must put
its bumps on those sites. Supply nets are ``VDD`` and ``VSS``. The block's
static drop limit is 2.4% at the workload's power (3% at 1.25 times), measured from the bump sites.
The chip's own drop up to those sites comes on top, since the drops of the levels add.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 58 10

   * - Edge
     - Ports
     - Pins
   * - West
     - Requests and fences, on the lower two thirds of the edge
     - 135
   * - East
     - Flushes, on the lower two thirds of the edge
     - 130
   * - South
     - Ring, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and
       ``test_frame``, near the centre
     - 75

Signals inside the block route on M1 to M7, and M8 and M9 carry the power mesh, so no layer is left
for chip signals over the block.

Status
------

The hand-off views are not yet produced and the block is not signed off. The layout has reached
the clock tree (runs R03 and R04). ``make handoff`` writes the views under ``build/handoff/``
once the routed database exists: the GDS, a LEF abstract, a Liberty timing model and SPEF for each
corner, the netlist, the SDC of each mode, and the scan chain and group definitions.
