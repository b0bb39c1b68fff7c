Protocol models
===============

The order of flushes, the fence and the bank pipeline's forward and credits are the protocol that
Delano-AMC exists to keep, so they were checked with two Murphi models before the bank RTL was
final. The message model (``model/murphi/amc_messages.m``) follows requests, fence markers, flushes,
fence control and the BIST entry as messages between units, in any order that the units allow. The
pipeline model (``model/murphi/amc_pipeline.m``) follows one bank cycle by cycle with its queue, the
R, L, M and W stages, the tag and data SRAMs, the sweep engine, the flush buffer and the host. Both
are checked exhaustively with rumur at the smallest size at which requests collide.

``make model`` translates both, compiles them with ``cc -O2 -mcx16``, runs each with four threads
under ``timeout 300`` in ``build/model/``, and fails when a model finds an error or runs out of
time. It then runs each fault switch (see *Fault switches*) and fails unless that run breaks the
expected property. It is not part of CI.

Message model
-------------

One bank holds one line for the two addresses, which share its last set, so they evict each other.
A handshake writes the bank queue, and a fence handshake writes a marker behind the requests already
accepted. The bank issues an access (its SRAM read) and completes it later (lookup, merge, push and
write), with at most two accesses in flight. The arbiter moves the head of the flush buffer into the
output stage, and the host takes flushes at any time. Fence control and the BIST controller step as
the interface specification states. A message that a unit does not expect in its state is an error:
a queue write into a full queue, a push into a full flush buffer, a marker while a sweep runs, a BIST
sweep into a busy bank.

Values are kept modulo 3. Class 0 requests add 1 and class 1 requests take the unsigned minimum with
1, so the result on an address depends on the order of its requests. The model checks:

* data and order: for every address, the host's value with every held flush, line and request
  applied in order equals every accepted request applied in acceptance order, in every state,
* fence: every request of the fenced class that was in the block at the fence handshake is marked,
  and ``fence_done`` with a marked request, line or flush left in the block is an error,
* BIST: the memory test starting while a line is valid is an error,
* no deadlock (no state whose every rule leaves it unchanged), and that from every state a fence
  in progress and a BIST in progress can still end (rumur ``liveness``).

.. list-table:: Size of the message model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Banks
     - 1
     - 4
   * - Addresses, sets, ways
     - 2, 2, 1
     - 2\ :sup:`48`, 256, 2
   * - Classes and opcodes
     - 2 (add, umin)
     - 4 and 8
   * - Request stage and queue
     - one queue entry
     - 2 + 4 entries
   * - Accesses in flight
     - 2
     - 2
   * - Flush buffer, output stage
     - 2, 1
     - 4 to 8, 2

The model leaves out the skid buffer (a handshake writes the queue directly), the second way and the
replacement bit, parity errors, resets and the ring. In an earlier run a second bank that only
sweeps took the search to 29,632,158 states in 145 s without the liveness check. With the check the
proof still had 44 million constraints open 20 s after the search ended, so the model holds one
bank.

Pipeline model
--------------

Each rule is one clock edge with the port inputs of that cycle: no write, a request (address and
attribute) or a fence marker (class) into the queue, and ``flush_ready``. The attribute stands for an
opcode and class pair, (add, class 0) or (xor, class 1). Three addresses share the last of two sets,
so a third address evicts, and the first set is empty, so a request behind a marker can reach the
last set just ahead of the sweep. Every stage reads the registers as they were before the edge, and
the SRAM arrays change only at W.

A partial result is held as the range of request numbers merged into it, counted per address
relative to the next number that the host expects. The host checks that every flush begins where
the last one ended, a merge checks that it extends the newest result of its address, and a drained
bank must owe the host nothing. A lost, repeated or reordered partial result breaks one of these.
Further checks are an error on a flush buffer overflow, on a read and a write at one edge, on two
accesses in M, on a push of a data word that holds no partial result, on two valid ways with one
address, and on a sweep that waits too long.

The host may stall for ever, so fence progress is counted only in the cycles in which the host took a
flush or had none offered. The model fails when a sweep set waits more than eight such cycles.

.. list-table:: Size of the pipeline model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Banks
     - 1
     - 4
   * - Addresses, sets, ways
     - 3, 2, 2
     - 2\ :sup:`48`, 256, 2
   * - Attributes (opcode and class)
     - 2
     - 32
   * - Queue
     - 1
     - 4
   * - Flush buffer, output stage
     - 3, 1
     - 4 to 8, 2
   * - Request numbers
     - modulo 2
     -

The model leaves out the other banks (their share of the arbiter acts as host back-pressure), the
tag initialisation, the sweep of every class for BIST, parity errors and resets. Request numbers
modulo 2 miss a loss of two requests at once, which none of the faults below causes. Earlier
versions with a flush buffer of 4 and a two-entry output stage, or with request numbers modulo 4,
did not end within five minutes, and a queue of two entries took 276 s before the progress count
was added, so the model was cut to the sizes above.

Results
-------

``make model`` on four threads gave the table below. A fault run stops at its first error, and with
four threads the trace found first differs from run to run. The shortest traces, from single-thread
runs without symmetry reduction (``rumur --threads 1 --symmetry-reduction off`` on the switched
copy, with the symmetry reduction kept for the turn run, which took 248 s), are in the last
column.

.. list-table:: make model
   :header-rows: 1
   :widths: 22 10 12 8 14 34

   * - Run
     - Result
     - States
     - Seconds
     - Trace (steps)
     - Property broken, shortest trace
   * - ``amc_messages``
     - passes
     - 4,597,254
     - 50
     -
     -
   * - ``amc_pipeline``
     - passes
     - 5,146,034
     - 41
     -
     -
   * - ``amc_messages-forward``
     - fails
     - 135
     - 0
     - 6
     - push of a data word that holds no partial result, 6
   * - ``amc_messages-credit``
     - fails
     - 1,008
     - 0
     - 13
     - push into a full flush buffer, 12
   * - ``amc_messages-bist``
     - fails
     - 477
     - 0
     - 6
     - memory test over a line that holds a partial result, 6
   * - ``amc_pipeline-forward``
     - fails
     - 814
     - 0
     - 12
     - push of a data word that holds no partial result, 9
   * - ``amc_pipeline-credit``
     - fails
     - 69,480
     - 1
     - 14
     - flush buffer overflow, 14
   * - ``amc_pipeline-turn``
     - fails
     - 9,732,336
     - 78
     - 29
     - sweep starved, 27

Fault switches
~~~~~~~~~~~~~~

Each model has its switches as constants at the top, all false in the normal run. ``make model``
builds a copy with one switch set for each run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Switch
     - Fault
   * - ``FAULT_FORWARD``
     - Sweep pushes and victims take the data word of their own read, not the result of the access
       just ahead (the merge operand and the old result of a takeover keep the forward)
   * - ``FAULT_CREDIT``
     - Room is the number of free entries, without the pushes of accesses in flight
   * - ``FAULT_TURN``
     - On the sweep's turn a request issues when there is room for it but not for the sweep set
   * - ``FAULT_BIST``
     - The memory test follows the drain without the sweep of every class

What the models found
---------------------

Both normal runs pass. Each fault of the design review rows 2, 3, 15 and 17 (see
:doc:`design_review`) gives a counterexample when its switch is set. Besides these, the runs showed
the following.

* A victim is never the way that the access just ahead wrote. That access points the replacement
  bit at the other way, so the victim forward can never be used, and no test can cover it. The
  pipeline model checks this as an invariant. The forward is kept so that M has one rule for every
  use of the old word.
* With the turn rule, a waiting sweep set never waited more than four of the counted cycles at the
  model's size. With the limit at 3 the normal run fails, and at 4 it passes.
* Fence control must wait for the flushes that the output stage holds when the last bank becomes
  clear. With that wait removed, the message model gives ``fence_done`` while a flush of the fenced
  class is still in the output stage (15 steps).
* ``fence_clear`` must fall at the edge that writes the marker. When it ignores a queued marker, a
  fence ends before its sweep has started and the next fence's marker meets a running sweep
  (6 steps).

Rules for the specification
---------------------------

The models fixed the following rules of the design.

#. A bank issues a read only if it issued none in the previous cycle and the access in W writes
   nothing in this cycle. Then only the access issued two cycles earlier can hold an unwritten
   result for the set that is read.
#. When the access in W has the same set as the access in L, L takes the W access's new tag word.
   If the W access is a request, L also registers the way it wrote, and M uses the result register
   for that way in every use: merge operand, flushed old result, victim and sweep push. A sweep
   writes no data word, so after a sweep only the tag word is forwarded.
#. The room of a bank is ``FLUSH_DEPTH`` less the entries held, less 1 for each request and 2 for
   each sweep set in L or M. A request issues with a room of at least 1, a sweep set with at least
   2. A pop in the issue cycle is not counted, and a push never relies on the pop of its own edge.
#. A sweep set pushes its flushed ways at its M edge, way 0 ahead of way 1, so the flush buffer
   takes up to two pushes an edge. Flushes of a bank leave in push order, which is issue order.
#. A marker at the head of the queue leaves it and starts the sweep, without a read slot. The sweep
   starts with the turn. While the sweep and a request both wait, the one whose turn it is issues
   when its room allows and the other waits. A sweep set issue gives the turn to the requests, and a
   request issue while the sweep waits gives it back to the sweep.
#. On a miss a request takes way 0 if it is invalid, then way 1, and else the way named by the
   replacement bit. Every request points the replacement bit at the way it did not use. Sweeps leave
   the bit alone.
#. A class sweep ends at the M edge of its last set, where the bank records how many entries its
   flush buffer holds. ``fence_clear`` is high when no marker is queued, no class sweep runs, and
   that many entries have been popped since.
#. After the markers are written and every bank is clear, fence control records how many flushes
   the output stage holds (less one accepted at that edge) and pulses ``fence_done`` once the host
   has accepted that many more.
#. A BIST start closes both ports at once. The sweep of every class starts when the request stage,
   queues and pipelines are empty and no class sweep runs, and it flushes every valid way. The
   memory test starts when those sweeps have ended, the flush buffers and the output stage are
   empty and the host has accepted every flush. A fence in progress ends normally.

Directed tests
--------------

Each counterexample becomes a directed run of the testbench. Addresses are 8-byte word addresses.
``B0(s)`` is an address of bank 0 in set ``s``: bits [7:0] are ``s``, and bit 8 (or bit 9) is set
when the even (or odd) bits of ``s`` XOR to 1, so both folds give 0. Set 0 of bank 0 also holds
0x500, 0xA00 and 0xF00. Unless a step says otherwise the host keeps ``flush_ready`` high, and every
run ends with a fence of each class and a check of host memory against the requests applied in
acceptance order.

#. Sweep push of the way just written (``amc_pipeline-forward``). In cycle 0 fence class 0 on an
   empty cache. From cycle 1, one request a cycle: add 1, class 0, to ``B0(1)``, ``B0(2)``, up to
   ``B0(255)``. While the turns alternate, the n-th request behind the marker issues two cycles
   ahead of the sweep's read of set n, so the sweep must push the forwarded result. A second run
   starts the stream at ``B0(2)`` to catch an offset of one set. Repeat with add 5 to ``B0(1)`` to ``B0(255)`` before the fence,
   so that each request merges +1 into a line just ahead of the sweep (the design review's case).
   Every address must reach 1 (or 6) at the host, and ``fence_done`` must follow the last flush of
   class 0 accepted before the fence.
#. Credits in flight (``amc_pipeline-credit``, ``amc_messages-credit``). Hold ``flush_ready`` low.
   Send requests to 0x000, one a cycle, alternating add 1 class 0 and xor 1 class 1, so that every
   request after the first flushes the old result. Keep sending until ``req_ready`` stays low for 20
   cycles, then raise ``flush_ready``. No flush may be lost or repeated, and the flushes of 0x000
   must alternate add and xor with value 1. Run at ``FLUSH_DEPTH`` 4, 6 and 8.
#. Sweep starvation (``amc_pipeline-turn``). Send requests to 0x000 alternating add 1 class 0 and
   xor 1 class 1, one a cycle, with ``flush_ready`` high every second cycle. After 20 cycles fence
   class 1 and keep the stream and the host pattern going. ``fence_done`` must pulse while the
   stream goes on. The sweep is estimated at four cycles a set, about 1,030 cycles, and the run
   fails at 2,048.
#. Victims in a full set (``amc_messages-forward``). Add 1 class 0 to 0x000 and to 0x500, then in
   three consecutive cycles add 1 class 0 to 0xA00, 0xF00 and 0x000. Each is a miss whose victim is
   flushed with its own value, and the victim is never the way written just before.
#. BIST over a cached line (``amc_messages-bist``, design review row 17). Fence each class once,
   then add 1 class 0 to 0x000 and write 1 to ``CONTROL`` bit 0 in the next ring frame. The flush of
   0x000 with value 1 must be accepted before the memory test, no request may be accepted until the
   BIST has ended, and after it an add 1 to 0x000 must leave as a flush of 1 at the next fence.
#. Fence and the output stage. Hold ``flush_ready`` low. Add 1 class 0 to 0x000 and 0x500 and xor 1
   class 1 to 0x000, so that the class 0 result of 0x000 sits in the output stage, then fence class
   0. Keep the host stalled for 30 cycles, then raise ``flush_ready``. ``fence_done`` must not
   pulse before both class 0 flushes have been accepted. Then fence class 0 again at once, and its
   ``fence_done`` must follow its own sweep.
