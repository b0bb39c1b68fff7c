Interface
=========

Delano-AMC takes non-fetching 64-bit atomics from the network pipeline, combines those that hit the
same address with the same opcode and class, and hands the combined results to the host bridge as
host atomics. This page gives what is seen at the ports and registers, in enough detail to verify the
block from it. The plan (see *Plan*) gives the structure behind it.

All times are in cycles of the port's own clock unless a unit is given. A transfer on a valid/ready
port takes place at a rising clock edge where both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 937.5 MHz (1,067 ps)
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - 1
     -
     - Test clock from the chip's test controller, 400 MHz, asynchronous to both
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``test_rst_n``
     - in
     - 1
     - async
     - Test clock sequencer reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Request handshake; ``req_ready`` is a register output
   * - ``req_data``
     - in
     - 128
     - ``core_clk``
     - Request word
   * - ``fence_valid``, ``fence_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - Fence handshake; ``fence_ready`` is a register output
   * - ``fence_class``
     - in
     - 2
     - ``core_clk``
     - Traffic class to fence
   * - ``fence_done``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse when the fence has completed
   * - ``flush_valid``, ``flush_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - Flush handshake to the host bridge; ``flush_valid`` is a register output
   * - ``flush_data``
     - out
     - 128
     - ``core_clk``
     - Flush word, a register output
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - Register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - Register ring output, register outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - 1 for shift, 0 for capture; synchronised and applied at a frame boundary
   * - ``scan_in``
     - in
     - 16
     - shift clock of its group
     - Scan chain inputs, ``scan_in[4k+j]`` feeds chain j of group k
   * - ``scan_out``
     - out
     - 16
     - shift clock of its group
     - Scan chain outputs
   * - ``test_frame``
     - out
     - 1
     - ``test_clk``
     - High in the first ``test_clk`` cycle of each 10 ns test frame

Request and flush words
-----------------------

Requests and flushes share one layout.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - value
     - Operand of a request, combined result of a flush
   * - [111:64]
     - address
     - 8-byte word address
   * - [114:112]
     - opcode
     - 0 add, 1 and, 2 or, 3 xor, 4 smin, 5 smax, 6 umin, 7 umax
   * - [116:115]
     - class
     - Traffic class
   * - [127:117]
     - reserved
     - Ignored on requests, zero on flushes

A flush tells the host to apply ``memory[address] = op(memory[address], value)``. Add is modulo
2\ :sup:`64`, smin and smax compare as two's complement numbers, umin and umax as unsigned numbers.

Operation
---------

An address belongs to one of four banks, given by folding the address with XOR into two bits
(bank bit 0 is the XOR of the even address bits, bank bit 1 the XOR of the odd ones). Within the
bank the set is ``address[7:0]`` and the tag ``address[47:8]``. Each set has two ways. A line holds
one partial result together with its address, opcode and class.

A request is handled as follows.

* If a valid line holds the same address, opcode and class, the request's operand is combined into
  it (a merge).
* If a valid line holds the same address with another opcode or class, that line's result is
  flushed and the line takes the request's operand, opcode and class.
* Otherwise the request takes an invalid way of its set (way 0 first), or evicts the way chosen by
  the set's replacement bit. The evicted result is flushed.

The replacement bit points away from the way last hit or allocated in the set, so a full set evicts
its least recently used line. A fence sweep leaves the bit as it was.

Results stay in the cache until they are evicted, replaced or fenced. Every accepted request leaves
the block as part of exactly one flush, except for the losses listed under *Tag parity errors* and
*Resets*.

A request that hits a line without contention is written to its SRAM at the fifth ``core_clk`` edge
after its handshake. The block accepts one request and issues one flush in every cycle on traffic
hashed evenly over the banks with the host always ready (at least 990 of each in 1,000 cycles when
every request misses). The skid buffer at the port holds two requests, so ``req_ready`` may fall
one cycle after the block fills.

Fences
------

A fence of class c is a request to hand every partial result of class c to the host. It is accepted
only while ``fence_ready`` is high, and only one fence is in progress at a time (``fence_ready`` is
low from the handshake through the cycle of ``fence_done``). ``fence_done`` pulses for one cycle when every
request of class c accepted before the fence, or in the same cycle as the fence, has left in a flush
that the host has accepted. The pulse comes at least one cycle after the handshake of the last such
flush. Requests accepted after the fence may or may not be flushed by it.
Lines of class c that were dropped for a tag parity error are the only exception, so software reads
the status after each fence.

Ordering
--------

The table gives the outcome wherever requests meet on one address or resource. Where the order is
free, any order is correct and the testbench accepts every one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Requests to one address with the same opcode and class
     - Combined. The host may receive one flush or several, and their effect on memory equals
       applying the requests one by one.
   * - Requests to one address with different opcodes or classes
     - Flushes of one address reach the host in the order in which the requests were accepted, so
       host memory at the address ends as if every request had been applied in acceptance order.
   * - Requests to different addresses
     - The order of their flushes is free.
   * - A set whose two ways hold other addresses
     - The way named by the replacement bit is evicted and flushed before the new line can be
       flushed.
   * - A request and a fence in the same cycle
     - The request counts as accepted before the fence.
   * - A request of the fenced class after the fence
     - It may or may not be flushed before ``fence_done``.
   * - Flushes of a fence and flushes of other traffic
     - Interleaved in a free order.
   * - Two fences
     - One at a time, in handshake order.
   * - A BIST start with requests in the block
     - Every accepted request is flushed, and the host has accepted every flush, before the memory
       test starts (see *Memory BIST*).
   * - A counter read while the counter moves
     - A read includes every event before the first word of its request and may include later ones
       up to its reply. A merge is counted when its bank performs it. The high half read after the
       low half belongs to the same 32-bit value.
   * - A register write and a read of the same register
     - In ring order.

Register ring
-------------

The register ring is a 16-bit daisy chain in the ``ring_clk`` domain with no back-pressure. A frame
is two consecutive words with ``ring_*_valid`` high: a header, then a data word. A header that is not
followed by a valid word in the next cycle is dropped. The node forwards every frame that is not
addressed to it with one cycle of latency.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [15:12]
     - hops
     - A request with hops 0 is for this node. Any other request is forwarded with hops less one.
   * - [11]
     - write
     - 1 write, 0 read
   * - [10]
     - reply
     - 1 on replies. Replies are forwarded unchanged.
   * - [9]
     - error
     - Set on a reply when the core could not be reached
   * - [8]
     - reserved
     - Zero
   * - [7:0]
     - address
     - Register address

The node answers every request addressed to it with a reply frame: the header with reply set, hops
0, the same write bit and address, and as data the register's value (reads) or the written value
(writes). The node raises its request to the core domain one cycle after the data word. If the core
domain does not answer within 8 ``ring_clk`` cycles of the data word (core clock stopped or core in
reset), the reply has the error bit set and data zero, and the node cancels the request. The core
domain answers a cancelled request without an access, and the node raises its next request only
after that answer. A write that gets an error reply has therefore been performed only if the core
domain answered it in the three ``ring_clk`` cycles before the error reply's header was registered
(a core clock that resumed then), and never later or with another frame's address or data.
Counted as for forwarding, a word sampled at edge k leaves in cycle k + 1. The latest reply, for
example the error reply to a read with the core clock stopped, leaves ``ring_out`` in cycles 13
and 14 after the first word of the request.

Frame spacing. After a frame addressed to this node, the next frame on ``ring_in``, whatever its
destination, may start no earlier than 16 ``ring_clk`` cycles after the first word of that frame.
The reply leaves ``ring_out`` within those 16 cycles, so it never meets a forwarded frame. Frames to
other nodes may follow each other without a gap.

A request to this node that arrives while an earlier one is still in progress is dropped without a
reply, and a forwarded frame that would meet a reply is dropped whole. A lone header for another node
is forwarded alone, and the next node drops it.

Registers
---------

Registers are 16 bits wide and sit in the core domain. Unused addresses read zero and ignore writes.
Bits that the table does not name read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0xDA01
   * - 0x01
     - ``CONTROL``
     - W
     - Bit 0 starts the memory BIST, bit 1 clears the event counters. Both bits clear themselves
       and read as zero.
   * - 0x02
     - ``STATUS``
     - R, W1C
     - Bit 0 parity error seen (sticky, write 1 to clear), bit 1 BIST busy, bit 2 BIST done (sticky
       until the next start), bit 3 BIST failed, bit 4 tag initialisation busy, after a reset and at
       the end of a BIST, bit 5 fence in progress
   * - 0x03
     - ``PARITY_COUNT``
     - R, W
     - Ways dropped for tag parity errors, saturating at 0xFFFF. Any write clears it.
   * - 0x04
     - ``BIST_FAIL``
     - R
     - One bit a macro, set when BIST found a fault: bit 3k tag macro of bank k, bit 3k+1 its data0
       macro, bit 3k+2 its data1 macro
   * - 0x10, 0x11
     - ``REQUESTS``
     - R
     - Accepted requests, low and high half of a 32-bit count
   * - 0x12, 0x13
     - ``FLUSHES``
     - R
     - Flushes accepted by the host, low and high half
   * - 0x14, 0x15
     - ``MERGES``
     - R
     - Requests merged into a valid line, low and high half
   * - 0x16
     - ``FENCES``
     - R
     - Completed fences (16 bits, wrapping)

Reading a low half copies the high half into a holding register, which the next read of the high
half returns. Each counter has its own holding register. Counters wrap. Counter clear and core
reset set every counter to zero, ``PARITY_COUNT`` and the holding registers included. A parity drop
in the same cycle as a write that clears ``STATUS`` bit 0 leaves the bit set.

Memory BIST
-----------

Writing 1 to ``CONTROL`` bit 0 starts the BIST, unless it is already running. The block then

#. lowers ``req_ready`` and ``fence_ready`` at the third ``core_clk`` edge after the edge at which
   the registers answer the start write, and keeps them low until the BIST has ended,
#. lets any fence in progress complete (its ``fence_done`` still pulses),
#. processes every accepted request and flushes every line of every class (the host must keep
   accepting flushes),
#. runs March C- on all twelve macros at core speed, with all-zero and all-one words,
#. writes every tag word invalid, as after a reset, and
#. clears ``STATUS`` bit 1, sets bit 2, sets bit 3 if any macro failed, and raises the ports again.
   ``STATUS`` changes one cycle before the ports rise.

A start clears ``STATUS`` bits 2 and 3 and ``BIST_FAIL``. A start written during the tag
initialisation after a reset runs once the initialisation has ended.

``BIST_FAIL`` shows which macros failed. The memory test starts when every bank has swept all its
sets and the host has accepted every flush of the drain, and the BIST ends 2,851 cycles after that
(the march is 2,560 cycles and the tag initialisation 265). On an empty cache it ends 3,378 cycles
after the registers take the start write: the ports rise at the 3,378th ``core_clk`` edge after the
edge that answers it. No accepted request is lost.

Tag parity errors
-----------------

Each way of a tag word carries even parity over its valid bit, tag, opcode and class. A way whose
parity fails is dropped, since its address can't be trusted. The drop adds one to
``PARITY_COUNT``, sets ``STATUS`` bit 0, and the request that found it proceeds as if the way were
invalid. The partial result of that line is lost.

Resets
------

Each reset is asserted asynchronously at its port and released into its own clock domain by a
two-flop synchroniser. Inside, every register is reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Clears the request stage, bank queues and pipelines, flush buffers, arbiter, fence control,
       registers, counters and BIST. Lines cached before the reset and flushes not yet accepted
       are dropped. ``req_ready``, ``fence_ready``, ``flush_valid`` and ``fence_done`` are low from
       the fifth ``core_clk`` edge after the port falls at the latest. After the release every bank writes all
       256 tag words invalid (256 cycles), and ``req_ready`` and ``fence_ready`` rise at most 270
       cycles after the port rises. A ring access in progress gets an error reply, or its normal reply
       if the core had answered before the reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Clears the ring node. ``ring_out_valid`` is low and incoming frames are dropped from the
       third ``ring_clk`` edge after the port falls (the fourth at the latest) until the third edge
       after it rises (the fourth at the latest). ``ring_in_valid`` must be low at the third
       ``ring_clk`` edge after the port rises. A register access that the core domain has started
       completes there. The node leaves reset with a cancelled request, which the core domain
       answers without an access. The core domain serves no ring access from the fourth
       ``core_clk`` edge after the port falls (the fifth at the latest) until it has seen the port
       high again. An access that starts after the fall serves only a frame that the node had
       taken before its reset acted, and the node's power-up state is never served. The core
       domain is otherwise unaffected.
   * - ``test_rst_n``
     - 8 ``test_clk`` cycles
     - Clears the test clock sequencer. The four group test clocks and ``test_frame`` are low from
       the third ``test_clk`` edge after the port falls (the fourth at the latest), and
       ``test_frame`` first rises five edges after the port rises (six at the latest). The
       sequencer leaves reset in capture mode, so with ``scan_en`` high the first frame is quiet.
       Functional operation is unaffected.

The minimum lengths cover the synchroniser and one full clear of the domain's pipelines. The
domain's clock must run during the minimum length, since the assertion also passes the
synchroniser. The
handshake between the ring and core domains returns to idle on either side's reset, and with the
core clock running the first access after a reset is served normally. The resets may be applied alone or together, in any order.

Test mode
---------

In test mode (``test_mode`` 1) every flop except those of the test clock sequencer is a scan flop,
and the twelve SRAMs take no access. Each SRAM wrapper returns the XOR of its write data and its
address as read data, so scan observes the logic around each macro. The flops form four groups,
each with its own chains and its own test clock.

The sequencer divides ``test_clk`` into 10 ns frames of four cycles, phases 0 to 3, and raises
``test_frame`` in phase 0. Let E0 be the ``test_clk`` edge that starts a frame and Ek the edge k
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Frame
     - Group test clocks
   * - shift
     - Group k rises at Ek and falls two cycles later, so the four groups are 2.5 ns apart with 50%
       duty.
   * - capture
     - Every group rises at E0 and falls at E2.
   * - quiet
     - Every group stays low, except that a pulse begun in the previous frame ends on time.

The sequencer synchronises ``scan_en`` and samples it at E0. When the sampled value differs from
the mode of the previous frame, that frame is quiet, the internal scan enable of every scan flop
and clock gate changes inside it, and the new mode starts with the next frame. For a change to be
sampled at the E0 of frame n, ``scan_en`` must change at least three ``test_clk`` cycles before
that edge, for example during the ``test_frame`` cycle of frame n-1. With ``test_mode`` low the
group test clocks and the internal scan enable stay low while ``test_frame`` keeps running.

Scan data is timed against the group clocks. ``scan_in`` of group k must be valid 4 ns before and
held until after the rising edge of group k's clock, and ``scan_out`` of group k changes after that
edge, at most 4 ns before the next one. The tester finds Ek from ``test_frame``.
