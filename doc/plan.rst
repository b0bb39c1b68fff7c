Plan
====

Delano-AMC is the remote-atomic combining cache of the NIC. It takes the non-fetching 64-bit
atomics (add, and, or, xor, smin, smax, umin, umax) that remote nodes aim at host memory, merges
those that meet on one address with the same opcode and class, and sends the merged results to the
host bridge as host atomics. Four banks, each with a two-way, 256-set tag SRAM and two data SRAMs,
take one request and give one flush per cycle at 937.5 MHz in ASAP7. The block is one flat level,
``delano_amc``, of about 48,000 placed instances and twelve macros.

What is seen at the ports and registers is specified in :doc:`interface`. The protocol models that
check the bank pipeline are described in :doc:`models`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - Unit
     - Module
     - Instance
     - Work
   * - Request stage
     - ``amc_req_stage``
     - ``u_req_stage``
     - Two-entry skid buffer behind a registered ``req_ready``. Computes bank, set and tag and
       writes the request, or a fence marker, into the bank queues.
   * - Bank (four)
     - ``amc_bank``
     - ``u_bank0`` to ``u_bank3``
     - Request queue of four entries, lookup and merge pipeline, sweep engine for fences and tag
       initialisation, flush buffer of ``FLUSH_DEPTH`` entries.
   * - Merge ALU
     - ``amc_merge_alu``
     - in each bank
     - The eight operations on a 64-bit old value and operand in one cycle.
   * - Flush arbiter
     - ``amc_flush_arbiter``
     - ``u_flush_arbiter``
     - Round robin over the four buffer heads into a registered two-entry output stage.
   * - Fence control
     - ``amc_fence_ctrl``
     - ``u_fence_ctrl``
     - One fence at a time. Pulses ``fence_done`` when the four sweeps have ended and the host has
       taken every flush pushed before their end.
   * - Ring node
     - ``amc_ring_node``
     - ``u_ring_node``
     - Ring frames in the ``ring_clk`` domain. Forwards, and reaches the registers by a four-phase
       handshake with held data and a cancel line.
   * - Registers
     - ``amc_regs``
     - ``u_regs``
     - Configuration, status, counters and BIST control in the core domain.
   * - Memory BIST
     - ``amc_mbist``
     - ``u_mbist``
     - Drains the cache, then runs March C- on all twelve macros at core speed.
   * - Test clocks
     - ``amc_test_clocks``
     - ``u_test_clocks``
     - Sequencer on ``test_clk`` giving the four group test clocks, the internal scan enable and
       ``test_frame``.
   * - Clock muxes
     - ``amc_clock_mux``
     - ``u_core_clock_mux0`` to ``u_core_clock_mux3``, ``u_ring_clock_mux``
     - Kit-cell muxes at each group's clock root. Select 0 gives the functional clock.
   * - Wrappers
     - ``amc_tag_sram``, ``amc_data_sram``, ``amc_clock_gate``, ``amc_sync``, ``amc_reset_sync``
     - ``u_tag``, ``u_data0``, ``u_data1``, ``u_root_gate``, ``u_core_reset_sync``,
       ``u_ring_reset_sync``
     - Macros (``fakeram_256x128``, ``fakeram_256x64``) with a test-mode bypass, ``ICGx1`` clock
       gate, two-flop synchroniser, reset synchroniser.

A bank line holds one 64-bit partial result with its address, opcode and class. The tag word of a
set holds both ways (valid bit, 40-bit tag, opcode, class and parity) and the set's replacement bit.
The data SRAMs hold way 0 (``u_data0``) and way 1 (``u_data1``).

Bank pipeline
-------------

The SRAMs are single-port, so a bank issues a read at most every second cycle and never on an edge
that carries a write. Four banks then give twice the port rate. A request passes these stages.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Stage
     - Work
   * - 0
     - port
     - Handshake, request into the skid buffer
   * - 1
     - Q
     - Hash, into the bank queue
   * - 2
     - R
     - Queue head drives the SRAM address. Read of the tag word and both data words.
   * - 3
     - L
     - Tag compare of both ways, parity, same-set compare with the access in M, victim choice
   * - 4
     - M
     - Merge ALU, flush push, result register
   * - 5
     - W
     - Write of the data word, and of the tag word when it changes

A hit without contention is written at the fifth edge after its handshake, inside the skid budget of
the network pipeline. Because reads are two cycles apart, only the access just ahead (a request or a
sweep set) can still hold an unwritten result for the same set. When the sets match, L takes that
access's new tag word in place of the SRAM's and registers which way it wrote. The RTL goes one step
further than the first plan and also takes the access ahead's result in L, from the register that
drives the data SRAM's write port, in place of that way's SRAM word. That word serves every use in
M: merge operand, flushed old result, victim and sweep push. Reads are at least two cycles apart,
so the result is always registered by then. M then holds only register, ALU and register, and a
takeover or an allocation merges its operand into the opcode's identity value (zero for add, or and
xor, all ones for and, the largest or smallest value for the min and max opcodes).

The exact rules of the bank, as the RTL and the pipeline model hold them, are these.

* An access reads the tag word and both data words. A read may issue at edge k only if nothing
  issued at edge k-1 and the access issued at edge k-3 does not write. Requests always write, and a
  sweep set writes only when it flushes or drops a way. The write lands at the issue edge plus four.
* Room is the depth less the entries held, the pushes reserved and a pending second push, all as
  registered before the edge. A pop at the same edge counts from the next edge. A request reserves
  one entry and a sweep set two, from the issue edge to the edge that ends M, where the push
  happens. A sweep set's second push (way 1) comes one edge after its first.
* While a sweep set and a request both wait, they alternate, and a new sweep starts with its own
  turn. On the sweep's turn requests are held until two entries are free and the set has issued.
* Flushes leave each bank in issue order. A sweep visits sets 0 to 255 in order and pushes way 0
  before way 1. A marker waits at the queue head while another sweep runs or a flush of all classes
  is pending, which goes first.
* A matching way wins, then an empty or dropped way 0, then way 1, then the way that the
  replacement bit names. The bit points away from the way last hit or allocated, and a sweep
  leaves it as it was.
* Any way whose parity fails is dropped and counted, whether or not its valid bit is set, and the
  word is written back clean at once, so one corruption gives exactly one event.
* A BIST read sent in cycle c sets its sticky fail bit at the edge that ends cycle c+2.

A bank issues only when its flush room covers what the issue may push. The room is the number of
free entries less the pushes of accesses that have issued and not yet passed M. A request may push
one entry and a sweep set two.

A fence is written into every bank queue as a marker behind the requests accepted before it or in
the same cycle, so its sweep starts after they are written. The sweep reads every set, flushes and
invalidates each way of the fenced class, and shares the read slots with the requests behind it.
While both wait, turns alternate between the sweep and the requests. On the sweep's turn the bank
holds its requests until two entries are free and the sweep set has issued. Without this rule a
stream of missing requests under back-pressure takes every freed entry and the fence never ends.

After each core reset every bank writes its 256 tag words invalid with good parity while both input
ports stay not ready, so lines cached before a reset are dropped. A way with a tag parity error is
dropped and counted, and the request goes on as a miss.

A class sweep ends at the M edge of its last set, where the bank records how many entries its flush
buffer holds. ``fence_clear`` is high when no marker is queued, no class sweep runs and that many
entries have been popped since. Once the markers are written and every bank is clear, fence control
records the output stage's occupancy, less any flush accepted at that edge, and pulses
``fence_done`` after that many more host accepts. The message model shows that dropping either
wait ends a fence early.

A BIST start closes both input ports, lets the request stage, queues and pipelines drain, sweeps all
four classes, and starts the memory test only when those sweeps have ended and the flush buffers are
empty. It ends with the same tag initialisation, so no accepted request is lost. The register
effects, the BIST steps and the reset lengths are in :doc:`interface`.

Throughput
----------

The requirements set the clock at 1.2 times the minimum-size atomic packet rate of the 400 Gb/s
port. A minimum-size atomic packet is 64 bytes at the port, so the port delivers at most
400e9 / 512 = 781.25 M packets a second, and 1.2 times that is 937.5 MHz.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Minimum-size packet rate at 400 Gb/s
     - 400e9 / (64 x 8) = 781.25 Mpps
   * - One request and one flush per cycle at 937.5 MHz
     - 937.5 M/s, 1.2 times the packet rate
   * - Workload goal, 990 per 1,000 cycles
     - 928 M/s, 1.19 times the packet rate

Counting the 20 bytes of preamble and inter-frame gap that Ethernet adds on the wire would lower the
packet rate to 595 Mpps, so the 64-byte figure is the worst case.

On traffic hashed evenly each bank receives one request every four cycles and can issue one every
two, so a bank's read slots are half used at full rate. The four-entry queues absorb the bursts of
random hashing. On traffic that misses every time each request pushes one flush, and the arbiter
drains one flush per cycle, which equals the input rate. The workload run of the testbench measures
both rates against the goals in the specification's limits.

Flush buffer depth
------------------

``FLUSH_DEPTH`` is a parameter of the top. Six entries are planned and four to eight are accepted.
The depth is chosen after the first synthesis as the one that comes nearest 48,000 placed
instances. A flush entry holds 117 bits (bits 116 to 0 of the flush word), so each step of depth
adds 4 x 117 = 468 flops and about 29 flops to each of the 16 chains. The sustained rate must hold
at every depth in that range.

The first synthesis (run R01) gave 42,537 cells at depth 4, 44,501 at depth 6 and 48,643 at depth
8, and the planned six was kept at first. The full pass at depth 6 then placed 50,743 instances (run
R02) and routed 58,302 before fill (run R06), well above the forecast of 1,000 to 2,000 cells of
growth. So the depth was set to 4 after the RTL freeze, as a reasoned change: at depth 4 the design
synthesises to 42,891 cells and places 48,411 instances (cells, taps and end caps, and the 12
macros) at detailed placement (run R09), 411 from the target against 2,743 at depth 6. The
sustained rate holds at every depth: the sign-off workload run gives 998.8 requests and 998.5
flushes per 1,000 cycles at depth 4 (run R09), and 999.5 and 999.2 at depth 6 (run R06). Routed
at depth 4, the block holds 54,463 instances (run R10, 49,108 cells besides the taps), 56,600
with the wider hold margins of run R11, 56,621 in run R12 and 56,622 in run R14, the signed-off layout (48,411 again at
detailed placement).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1,067 ps
     - Every unit except the ring node and the test clock sequencer
   * - ``ring_clk``
     - 10 ns
     - Ring node, asynchronous to ``core_clk``
   * - ``test_clk``
     - 2.5 ns
     - Test clock sequencer, asynchronous to both
   * - ``shift_clk0`` to ``shift_clk3``
     - 10 ns
     - Group test clocks in shift, a quarter period apart
   * - ``capture_clk0`` to ``capture_clk3``
     - 10 ns
     - Group test clocks in capture, all on phase 0

The core and ring domains meet only at the four-phase handshake between the ring node and the
registers, through ``amc_sync`` on the request and on the acknowledge. The held access (write bit,
address, write data) and the node's cancel line are read by the registers at the edge that answers
the synchronised request (a write acts at the edge after it). The held access is loaded at the
edge that raises the request and stays until the registers have answered it. The ring reset also
reaches the registers, through ``amc_reset_sync``, so that they serve no access from the fourth
``core_clk`` edge after it falls (the fifth at the latest) until they have seen it high again, and
the node's power-up state is never served.

Shift groups
~~~~~~~~~~~~

Every flop is a scan flop except those of the test clock sequencer. The flops form four shift
groups by region. Group k is bank k's column with a share of the common logic chosen so that the
groups differ by under 2% in flops, and each group has its own clock root.

.. list-table::
   :header-rows: 1
   :widths: 10 14 44 32

   * - Group
     - Bank
     - Common logic
     - Clock root
   * - 0
     - ``u_bank0``
     - ``u_req_stage``, ``u_fence_ctrl``
     - ``u_core_clock_mux0``
   * - 1
     - ``u_bank1``
     - ``u_regs``, ``u_core_reset_sync``
     - ``u_core_clock_mux1``
   * - 2
     - ``u_bank2``
     - ``u_mbist``, ``u_ring_node``
     - ``u_core_clock_mux2``, ``u_ring_clock_mux``
   * - 3
     - ``u_bank3``
     - ``u_flush_arbiter``
     - ``u_core_clock_mux3``

Each mux selects the functional clock (``core_clk``, or ``ring_clk`` for the ring node) when
``test_mode`` is 0 and the group's test clock when it is 1. The ring clock mux takes group 2's
test clock. The SRAMs take no access in test mode, and each wrapper returns the XOR of its write
data and address as read data, so that scan covers the logic around the macros. BIST tests the
macros at speed in functional mode.

Test clock sequencer
~~~~~~~~~~~~~~~~~~~~

The sequencer counts ``test_clk`` in frames of four cycles (10 ns). Each group's test clock is the
output of one register on ``test_clk``, so every edge of it follows a ``test_clk`` edge and no
combinational glitch reaches a group. In shift, group k rises k cycles after the frame start and
stays high for two cycles, which gives four 100 MHz clocks a quarter period apart. In capture every
group takes the phase-0 pulse.

Changing the pattern at a frame boundary is not enough. Groups 2 and 3 are still high there, so
capture would give them no rising edge, and the return to shift would add an edge in group 3. The
sequencer therefore lets the pulses already started end, holds all four clocks low for one quiet
frame, switches the internal scan enable of every scan flop and clock gate inside that frame, and
starts each new pulse only at its own rising edge. ``scan_en`` reaches the flops and gates only
through the sequencer's synchroniser, so none of them sees it change outside the quiet frame. The
output ``test_frame`` is high in the first ``test_clk`` cycle of each frame, so the tester can find
the phase of every group clock. The edges, the set-up of ``scan_en`` and the scan port timing are
given in :doc:`interface` (section Test mode).

Lockup latches
~~~~~~~~~~~~~~

A chain crosses groups only from group k to group k+1, each time through a lockup latch that is
transparent while the launching clock is low. In shift the launching flop changes at the rise of
clock k, the latch holds the old bit while clock k is high, and group k+1 samples 2.5 ns after that
rise. The new bit passes when clock k falls, 2.5 ns after group k+1's edge and 7.5 ns before its
next one. In capture both clocks rise together and the latch opens 5 ns later, which leaves 5 ns of
hold and 5 ns of set-up. These margins are far larger than the skew between the group roots.

Clock gating
~~~~~~~~~~~~

Each bank has a root gate (``u_root_gate``, an ``ICGx1_ASAP7_75t_R``) at its clock entry. The gate
sits about 400 ps ahead of the bank's flops in the tree, so its enable is a register on the
ungated clock next to it, set one cycle ahead: a request or fence transfer at the port, an entry
waiting in the skid buffer, the BIST run, queue or pipeline busy, flush buffer not empty, fence
marker pending, sweep or initialisation active, and core reset. A transfer at the port wakes all
four banks, which costs nothing under traffic and keeps the port paths short. With no requests and
empty buffers the four bank trees stop one cycle after the last activity. Run R03 shows why the
register is needed: an enable built from the bank's own flags missed the gate by up to 401 ps.
Yosys ``clockgate`` adds leaf gates on the queue, flush buffer, pipeline and counter registers. The
test enable of every gate is the sequencer's internal scan enable, so every gate passes its clock in
shift and follows its functional enable in capture.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins are clocked ahead of the bank's flops, by at least 45 ps at FF and about 80 ps
at SS. The fakeram abstract gives 50 ps of input hold and 50 ps of set-up (typical view only, so the
margins below are estimates). At FF the kit's RVT flop has a clock-to-output of about 39 ps, so
the hold margin at an SRAM input is 45 + 39 - 50 - 8 = 26 ps before OCV, without delay cells. At SS
the same lead moves the SRAM's read launch 80 ps earlier, which the L stage gains. The flops that
drive SRAM inputs stay RVT, and each channel keeps room for hold buffers on the bank's 286 SRAM
inputs (138 on the tag macro and 74 on each data macro).

Floorplan
---------

The data flows west to east, so the four banks stand as columns in that order between an input
strip and an output strip.

Outline
~~~~~~~

The twelve macros take 4 x 16.72 x 84 + 8 x 16.72 x 42 = 5,618 + 5,618 = 11,236 um\ :sup:`2`. The
outline follows the netlist that is laid out: the floorplan script sums the standard-cell area S of
the synthesised netlist and sizes the core for 53% utilisation, counted with the macros, at an
aspect of 1.6:1, from a core area of (11,236 + 1.216 S) / 0.53 with sides of the square roots of
1.6 and 1 / 1.6 times that area. The factor 1.216 is the growth from the synthesised cells to the
routed cells and taps (scan flops, clock tree, repair and hold buffers, taps), measured in run R19:
about 6,596 um\ :sup:`2` routed for 5,424.4 um\ :sup:`2` synthesised. The width is rounded to the
site and the height to a whole number of 2.16 um row steps, so that the north edge, where the
macros stand, lies on both the row grid and the M4 track pitch of the macro pins.

For the current netlist (S = 5,424.4 um\ :sup:`2`) this gives a core of 232.04 x 144.72 um
(1.60:1) in a die of 236.36 x 149.04 um (35,227 um\ :sup:`2`, under the 37,420 um\ :sup:`2` of the
specification's limits). Routed, the cells, taps and macros take 52.95% of it (run R20).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Region
     - x (um)
     - Contents
   * - Input strip
     - 0 to 14
     - Request and fence pins, skid buffer, hash, fence control
   * - Bank k column
     - 14 + 52k to 66 + 52k
     - Macros at the north edge, R, L and M logic in the channel between them, queue, flush buffer
       and sweep engine below the macros
   * - Output strip
     - 222 to 236
     - Flush arbiter, output stage, flush pins
   * - South centre
     - under banks 1 and 2
     - Ring node, registers, BIST control, test clocks, reset synchronisers, clock entry

Within a column the tag macro stands on the west side, mirrored so that its pins face east. Data0
stands above data1 on the east side with its pins facing west. A column is
16.72 + 16 + 16.72 = 49.44 um of macros and channel plus 2.56 um to the next column, so 52 um. The
gap faces the pinless sides of two macros and needs no routing access. Four columns take 208 um,
which leaves 14 um each for the input and output strips. Their logic also spreads into the rows
below the macro band.

The macro band is 84 um high (one tag macro, or two data macros stacked), 57% of the 147 um core
height. The macros stand flush with the north core edge, and short rows beside a macro get no tap
cell. Below the band 63 um of full width (14,800 um\ :sup:`2`) hold the queues, flush buffers,
sweep engines, the request bus that runs east under the macros, and the south centre.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 28

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - Requests 1 + 1 + 128 = 130, fences 1 + 1 + 2 + 1 = 5
     - 135
     - Lower two thirds (104 um), 0.77 um a pin
   * - East
     - Flushes 1 + 1 + 128
     - 130
     - Lower two thirds, 0.80 um a pin
   * - South
     - Ring 1 + 16 + 1 + 16 = 34, clocks and resets 6, ``test_mode`` and ``scan_en`` 2,
       ``scan_in`` and ``scan_out`` 16 + 16, ``test_frame`` 1
     - 75
     - Near the centre, under banks 1 and 2 (104 um), 1.39 um a pin

Request pins sit on the lower two thirds of the west edge, where the request bus runs east under
the macros, and flush pins likewise on the east edge. Signals route on M1 to M7, and M8 and M9
carry only the power mesh.

Power grid
----------

VDD and VSS bumps alternate on a 50 um pitch over the die, so each rail has one bump per
5,000 um\ :sup:`2`. The die of 236.36 x 149.04 um holds four columns and two rows of whole 50 um
bump cells, 8 bump sites, 4 for each rail. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps that are denser over the macro band,
and wide M8 and M9 straps through every bump site in both directions. Macro grids cross the
fakeram M4 supply pins with M5 straps. Each bump is taken as several source points on the straps
under its 16 um pad.

Static drop is proportional to the load current on a fixed grid. A drop of at most 3% at 1.25 times
the worst workload's power is therefore a limit of 3 / 1.25 = 2.4% at the workload's own power,
which is about 15 mV per rail at the SS supply of 0.63 V. It applies in functional mode and in
shift.

The macro band is the hot spot. The functional workload assumes every SRAM accessed each cycle, at
4 x 2.8 + 8 x 1.6 = 24 mW, from the requirements' estimates per macro. In about 200 x 84 um that is
1.4 W/mm\ :sup:`2` from the macros alone and 1.6 to 1.8 W/mm\ :sup:`2` with the channel logic. A
grid estimate with that load comes before placement, and the straps are widened until it meets the
limit. Shift drop is computed with random chain data and the four phases, on the same grid and
sources.

Budgets
-------

Period
~~~~~~

The period is 1,067 ps at SS with 32 ps of setup uncertainty, so 1,035 ps remain for the path and
OCV. The SRAM clock to output is 218 ps in the typical-only fakeram view, derated to 240 ps, so the
L column is an estimate. The flop figures are those of the kit's RVT library at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - L (ps)
     - M (ps)
   * - Launch
     - -80 SRAM clock lead
     - 80 flop clock-to-output
   * - SRAM clock to output
     - 240
     -
   * - Logic
     - 300 compare and select
     - 450 64-bit add or compare
   * - Flop set-up
     - 20
     - 20
   * - OCV, 5% of the path
     - 27
     - 28
   * - Total
     - 507
     - 578
   * - Margin against 1,035
     - 528
     - 457

The margins cover wires from the macros into the channel, the operand select of the merge loop and
the skew between the SRAM and flop clocks.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Item
     - Target
     - Plan
   * - Period
     - 1,067 ps at SS, OCV 5%, uncertainty 32 ps setup and 8 ps hold
     - L and M as above
   * - Size
     - About 48,000 placed instances
     - About 7,800 flops at ``FLUSH_DEPTH`` 4, set from the placed count (see Flush buffer depth)
   * - SLVT
     - At most 28% of cells (about 13,400 of 48,000)
     - RVT first (flops and clock buffers), then LVT, SLVT only on the merge loop and the L paths
   * - Hold buffers
     - Under 8% of cell area (about 750 um\ :sup:`2` of 9,434)
     - Early SRAM clocks, RVT drivers of SRAM inputs, lockup latches at group boundaries. Two
       ``HB1xp67`` cells on every SRAM input would take 133 um\ :sup:`2`, 1.4% of the cell area.
   * - Idle power
     - At most 15% of full load (standard cells)
     - Bank root gates, leaf gates, low-leakage Vt mix
   * - Scan
     - Chains of at most 700 flops, within 5% of each other
     - 16 chains of about 500 flops (8,000 / 16), 40% under the limit. At depth 8 they grow to
       about 560 and at depth 4 shrink to about 440. Within 5% allows 25 flops of spread at 500,
       and the groups are drawn to differ by under 2% in flops.
   * - IR drop
     - 2.4% at the workload's power (3% at 1.25 times), functional and shift
     - M8 and M9 mesh through every bump site

Figures that rest on the fakeram models, which are typical-only abstracts, are estimates. No figure
on this page comes from a run yet.
