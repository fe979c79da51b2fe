Cavern-RF interface
===================

Cavern-RF takes decoded warp instructions from the decoder, holds one per warp, and issues up to two of them per
cycle with their source operands read from a 64 KB register file. This page gives what is seen at the ports and in
the ring registers, cycle by cycle, fully enough to build a checking model from. Sizes and the floorplan are in the
plan.

Cycles are counted at rising edges of ``clk``. An input "in cycle n" is sampled at edge n. A registered output "in
cycle n" changes just after edge n-1 and is steady up to edge n. Warps are numbered 0 to 15 and registers 0 to 31.
Lane ``4s + l`` of the 32 lanes belongs to slice ``s`` as its local lane ``l``.

Ports
-----

All ports except the resets and ``ring_*`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz or slower, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``dec_valid``
     - in
     - 1
     - an operation is offered on ``dec_op``
   * - ``dec_ready``
     - out
     - 1
     - the input queue takes the operation in this cycle
   * - ``dec_op``
     - in
     - 96
     - decoded operation, format below
   * - ``dec_free``
     - out
     - 16
     - bit w set: the decoder may send an operation for warp w
   * - ``sbr_valid``
     - in
     - 2
     - release port i releases a pending register
   * - ``sbr_warp``
     - in
     - 8
     - warp of release port i in ``[4i+3:4i]``
   * - ``sbr_reg``
     - in
     - 10
     - register of release port i in ``[5i+4:5i]``
   * - ``dsp_stall``
     - in
     - 1
     - the execution pipes ask the issue to stop
   * - ``iss_valid``
     - out
     - 2
     - slot k carries an issued instruction whose operands are on ``opd_data`` in this cycle
   * - ``iss_warp``
     - out
     - 8
     - warp of slot k in ``[4k+3:4k]``
   * - ``iss_op``
     - out
     - 192
     - the 96-bit operation of slot k in ``[96k+95:96k]``, as received
   * - ``wb_valid``
     - in
     - 16
     - writeback port ``i = 2s + p`` (slice s, result port p) writes in this cycle
   * - ``wb_warp``
     - in
     - 64
     - warp of port i in ``[4i+3:4i]``
   * - ``wb_reg``
     - in
     - 80
     - register of port i in ``[5i+4:5i]``
   * - ``wb_mask``
     - in
     - 64
     - lane mask of port i in ``[4i+3:4i]``, bit l for local lane l
   * - ``wb_data``
     - in
     - 2048
     - data of port i in ``[128i+127:128i]``, local lane l in bits ``[32l+31:32l]``
   * - ``opd_data``
     - out
     - 6144
     - operand j of slice s in ``[768s+128j+127:768s+128j]``, local lane l in bits ``[32l+31:32l]`` of it
   * - ``ring_in``
     - in
     - 8
     - ring byte from the host, on ``ring_clk``
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_in`` holds a byte
   * - ``ring_out``
     - out
     - 8
     - ring byte to the host, on ``ring_clk``
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_out`` holds a byte
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 29
     - scan chain inputs
   * - ``scan_out``
     - out
     - 29
     - scan chain outputs

Operand index j is 0, 1, 2 for sources A, B, C of slot 0 and 3, 4, 5 for sources A, B, C of slot 1. Scan chain
``3s + c`` (c = 0, 1, 2) runs through slice s. Chains 24 to 27 run through the scheduler's ``clk`` registers and chain
28 through the ``ring_clk`` registers. In RTL simulation ``scan_out`` is 0.

Operation format
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``warp``
     - warp number
   * - 4
     - ``dst_en``
     - the operation writes register ``dst``
   * - 9:5
     - ``dst``
     - destination register
   * - 10
     - ``a_en``
     - source A is read
   * - 15:11
     - ``a``
     - source A register
   * - 16
     - ``a_reuse``
     - source A is flagged for reuse
   * - 17, 22:18, 23
     - ``b_en``, ``b``, ``b_reuse``
     - source B, as A
   * - 24, 29:25, 30
     - ``c_en``, ``c``, ``c_reuse``
     - source C, as A
   * - 95:31
     - payload
     - not interpreted; returned on ``iss_op``

A reuse flag on a source whose enable is 0 is ignored.

Register mapping
----------------

Register r of warp w lives in bank ``(r + w) mod 4`` at entry ``8w + r/4`` (integer division) in every slice. Each
bank has two macros of 128 entries by 64 bits: local lanes 0 and 1 in the low macro, 2 and 3 in the high one.

Normal operation
----------------

Input queue
^^^^^^^^^^^

A transfer happens in cycle n when ``dec_valid`` and ``dec_ready`` are both 1. The operation joins a two-entry queue.
``dec_ready`` in cycle n+1 is 1 when the queue holds at most one operation after edge n, and is 0 at any time while
the core is in reset. The head of the queue moves into its warp's buffer at edge n if that buffer was empty during
cycle n. An operation taken in cycle n therefore reaches its buffer at edge n+1 at the earliest, and only the head
moves.

``dec_free[w]`` clears at every edge that accepts an operation for warp w and sets at every edge that issues one, the
clear winning when both meet. After an operation presented against the rule (below) the bit can read 1 while that
operation still waits. It is 1 for every warp after reset.

The decoder cannot use the ``dec_free`` of the cycle in which it sends. The bits are settled only 501 ps into the
1,111 ps cycle (the 610 ps output budget), and ``dec_valid`` must arrive by 500 ps. The decoder therefore works from
the bits of the previous cycle, under this rule: a new operation for warp w may be presented in cycle n+1 only if
``dec_free[w]`` was 1 in cycle n and no transfer for warp w took place in cycle n. An operation that is presented and
not taken stays presented, unchanged, until it is taken, and is new only in its first cycle. A decoder that keeps
to the rule never leaves an operation at the queue head waiting for a full buffer, and ``dec_ready`` stays 1 outside
reset.

For example, an operation for warp 5 is taken in cycle n, in which ``dec_free[5]`` still reads 1. In cycle n+1 the
decoder sees that 1, and it is the transfer in cycle n that keeps it from sending for warp 5 again. If the operation
issues at edge m, the bit reads 1 from cycle m+1, and the next operation for warp 5 can be presented in cycle m+2.

An operation presented against the rule is still taken when ``dec_ready`` is 1, and waits at the queue head until the
buffer of its warp is free. Operations behind it wait too, and ``dec_ready`` falls once the queue is full.

Scoreboard
^^^^^^^^^^

The scoreboard holds a pending bit for each warp and register. Issuing an operation with ``dst_en`` sets the pending
bit of (warp, ``dst``) at the issue edge. A release on port i in cycle n clears the pending bit of
(``sbr_warp`` i, ``sbr_reg`` i) at edge n+1. Releasing a register that is not pending changes nothing, and both ports
may name the same register. A release must come in the same cycle as the last of the eight slices' writebacks of
that register or later. A release and an issue that meet on one pending bit at the same edge leave it set. The
execution pipes are not cleared by a core reset, and section Core reset gives how long ``rst_n`` must be held for
them.

Selection
^^^^^^^^^

A warp is ready in cycle n when its buffer holds an operation, its bit in ``WARP_EN`` is 1, and none of the enabled
sources and the destination (if ``dst_en``) of that operation is pending, all as they stand in cycle n. The age of a
buffered operation is the edge at which it entered its buffer, so no two have the same age. In each cycle in which
the scheduler is free to issue, it takes the oldest ready warp as the first pick and the next oldest ready warp as
the second.

The scheduler is free to issue in cycle n when the registered stall (``dsp_stall`` of cycle n-1) is 0 and no extra
read of a multi-read operation is waiting (below).

For each source of an operation of warp w that names register r, the bank is ``(r + w) mod 4``. The source is a hit
when a valid reuse latch of that bank holds the tag (w, r), with the tags as they stand in the cycle of selection.
Two enabled sources of one operation that name the same register make one read. The reads of an operation in bank b
are its distinct registers in bank b that are not hits.

* An operation fits alone when it has at most one read in every bank.
* The pair fits when both fit alone and no bank has a read from both.

The outcome of the selection:

.. list-table::
   :header-rows: 1

   * - case
     - issue
   * - no ready warp
     - nothing
   * - first pick fits alone, a second pick exists, the pair fits, ``FORCE_SINGLE`` is 0 or the stepping is A0
     - dual issue: first in slot 0, second in slot 1
   * - first pick fits alone, otherwise
     - single issue of the first pick in slot 0
   * - first pick does not fit alone
     - multi-read issue of the first pick in slot 0

An issue happens at edge n for a selection in cycle n. At that edge the issued warps leave their buffers, their
``dec_free`` bits are set, their destinations become pending and the reuse latches are updated.

Multi-read operations
^^^^^^^^^^^^^^^^^^^^^

An operation that reads one bank two or three times is sent as K bundles, K being its largest number of reads in one
bank. Bundle k carries the k-th read of every bank, taking the operation's distinct missing registers in source
order A, B, C. The first bundle goes out at the issue edge and each further bundle at the next edge at which the
scheduler is not stalled. Nothing else issues until the last bundle has gone. Sources served by a latch load their
operand register with the first bundle. Each operand register loads with the bundle that carries its read, and
``iss_valid`` comes with the last bundle only.

Reuse latches
^^^^^^^^^^^^^

Every bank has ``REUSE_PER_BANK`` latches (3 in this design). A latch holds a tag (valid, warp, register) in the
scheduler and 128 bits in every slice. At each issue, for the one or two issued operations together, the latches
change in this order:

1. A source with a reuse flag that hits marks its latch most recently used. No latch loads for it.
2. A source with a reuse flag that misses loads a latch of its bank with its tag: the least recently used latch of
   that bank that no source of this issue hits. If every latch of the bank is hit by this issue, nothing loads and
   the bank's tags stay as they are. A bank loads at most one latch per issue, so where two flagged sources of a
   multi-read operation miss in one bank the first in order A, B, C loads and the other does not, even when step 3
   drops the first one's load. The loaded latch becomes most recently used.
3. An issued operation with ``dst_en`` invalidates every latch whose tag is (its warp, ``dst``), including one that
   a source of the same operation hits and step 1 marked. A load of step 2 whose register is such a destination is
   dropped, in whichever bundle it would come: the latch it would have taken keeps its tag and data, the slices
   load nothing into it, and the least recently used order is left as after step 1.

A hit without a reuse flag changes nothing. Where several flagged sources of one issue hit latches of one bank, they
mark them most recently used in the order slot 0 A, B, C, then slot 1 A, B, C, so the last one is the most recent. The data of a loaded latch comes from the bank read of the bundle that
carries that source, and is written at the same edge as the operand registers of that bundle. Core reset
invalidates every tag and sets each bank's order to latch 0 least recently used.

Operand timing
^^^^^^^^^^^^^^

For a bundle that goes out at edge n and is not stalled at edge n+1:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - n
     - issue register loaded (the issue edge for a first bundle)
   * - n+1
     - bundle taken into every slice's input registers
   * - n+2
     - bank read addresses sampled by the macros
   * - n+3
     - operand registers and latches loaded
   * - cycle n+4
     - ``opd_data`` holds the operands; ``iss_valid``, ``iss_warp`` and ``iss_op`` describe them, for a last bundle

An operand register keeps its value when its source is not enabled, when its slot is not issued, and in every
stalled cycle, so ``opd_data`` changes only at edges where a bundle loads it. Operand registers are not reset.

Dispatch stall
^^^^^^^^^^^^^^

``dsp_stall`` is registered at edge n. While the registered value is 1 in cycle n+1:

* the scheduler issues nothing and the issue register keeps its bundle (a pair, a single operation, or the next
  bundle of a multi-read operation);
* the bundle is sent to the slices marked stalled, and they load no operand register.

A bundle takes effect at the first edge at which it is taken into the slices unstalled. If ``dsp_stall`` is 1 in
cycle n, ``iss_valid`` can still be 1 in cycles n+1, n+2 and n+3, and is 0 from cycle n+4 for as long as the stall
lasts. The execution pipes must therefore raise ``dsp_stall`` at least four cycles before the first cycle in which
they can take no operands. If ``dsp_stall`` falls in cycle e (0 at edge e), the held bundle takes effect and its
operands appear in cycle e+4, and selection resumes in cycle e+1.

In stepping A0 the slices reload the latches that a stalled bundle loads, with the same data, in every stalled cycle.
In B0 they do not. The two steppings give the same values at every port.

Writeback
^^^^^^^^^

A writeback on port i = 2s + p in cycle n is registered in slice s at edge n and written at edge n+1 to bank
``(wb_reg + wb_warp) mod 4``, entry ``8 wb_warp + wb_reg/4``, in the local lanes whose mask bit is 1. Other lanes of
that entry keep their values. A read and a write of one entry at the same edge read the old value.

The two result ports of a slice must not write one bank in the same cycle. If they do, port 0 is written, port 1 is
dropped, and the slice's sticky collision bit is set at edge n+1. The bit is read through the ring. A collision and
a clear at the same edge leave the bit set.

A writeback is written whether or not its register is pending. Writebacks do not update the reuse latches, so a
latch that holds the register keeps its old data until an issue invalidates or reloads it.

A release in the same cycle as its writeback lets a waiting reader issue at edge n+2 at the earliest, so the read
address reaches the bank at edge n+4, three edges after the write.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writebacks of one slice to one bank in one cycle
     - port 0 is written, port 1 is dropped, the slice's collision bit is set
   * - writebacks of different slices in one cycle
     - independent
   * - a read and a write of one entry at the same edge
     - the read returns the old value
   * - a release and its writeback in the same cycle
     - allowed; the dependent read reaches the bank three edges after the write
   * - a release before its writeback
     - not allowed; the dependent read may return the old value
   * - both release ports name one register
     - the bit is cleared once
   * - a new operation presented against the decoder's rule (Input queue)
     - taken, and waits at the queue head for the buffer (head-of-line blocking)
   * - such a transfer at the edge that issues the same warp
     - ``dec_free`` of that warp is cleared (the transfer wins)
   * - ``dsp_stall`` against a multi-read operation
     - bundles not yet taken effect wait; operand registers already loaded keep their values
   * - two flagged sources of one multi-read operation missing in one bank
     - the first in A, B, C order loads the latch
   * - an operation reading and writing the same flagged register, on a hit or a miss, in any bundle
     - a latch holding the register is invalidated, nothing loads
   * - a flagged miss in a bank whose latches are all hit by the same issue
     - nothing loads and no tag changes, also while a stall repeats the bundle
   * - a writeback or release of an operation issued before a core reset
     - not allowed from the cycle in which ``rst_n`` rises (Core reset)
   * - ring access during a core reset
     - served; ``STATUS.CORE_RESET`` reads 1
   * - ring access during a ring reset
     - bytes are dropped and no reply is sent

Ring
----

The ring carries 3-byte frames on ``ring_clk``: a header, then data bits 7:0, then data bits 15:8. A byte is taken at
each rising ``ring_clk`` edge at which ``ring_in_valid`` is 1, and the bytes of a frame need not be consecutive.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7
     - 1 to write, 0 to read
   * - 6:3
     - node: 0 for the scheduler, 1 to 8 for slices 0 to 7
   * - 2:0
     - register

Every frame gets a reply of three consecutive bytes on ``ring_out`` with ``ring_out_valid``: the header as received,
then the 16-bit data, low byte first. A read returns the register's value; a write returns the data written. A frame
for a node above 8 returns its own data unchanged. The first reply byte comes within 16 ``ring_clk`` cycles of the
frame's last byte, and replies keep the order of the frames. A register that a node does not have reads 0 and
ignores writes. Write-only registers read 0.

Scheduler node (node 0)
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - meaning
   * - 0
     - ``CTRL``
     - read/write
     - 0
     - bit 0 ``FORCE_SINGLE``: in B0, masks the second pick, so every issue is single; in A0, stored with no effect;
       bits 15:1 read 0 and ignore writes
   * - 1
     - ``WARP_EN``
     - read/write
     - 0xFFFF
     - bit w set: warp w may be selected
   * - 2
     - ``STATUS``
     - read
     - --
     - bit 0 ``CORE_RESET``: the core is in reset; bit 1 ``SNAP_BUSY``: a snapshot is under way
   * - 3
     - ``SNAP``
     - write
     - --
     - any write takes a snapshot of the two counters
   * - 4
     - ``ISSUE_COUNT``
     - read
     - 0
     - operations issued, modulo 2\ :sup:`16`, at the last snapshot
   * - 5
     - ``DUAL_COUNT``
     - read
     - 0
     - dual issues, modulo 2\ :sup:`16`, at the last snapshot

``FORCE_SINGLE`` reaches the scheduler through a two-flop synchronizer, within four ``clk`` cycles after the reply to
its write. ``WARP_EN`` reaches it through a handshake that repeats without end, so a new value takes effect within
eight ``ring_clk`` cycles after the reply. The scheduler's copy of ``WARP_EN`` is not touched by a core reset, so the
configuration holds across it. A snapshot captures both counters at one ``clk`` edge between the last byte of the
``SNAP`` frame and four ``ring_clk`` cycles later, and completes within eight ``ring_clk`` cycles.
``STATUS.SNAP_BUSY`` reads 1 from the ``SNAP`` write until the copies are loaded, and ``ISSUE_COUNT`` and
``DUAL_COUNT`` change only then. A ``SNAP`` written before the copies of one under way are loaded is merged into it,
so the copies can come from a capture before the later frame. A ring reset also ends a snapshot under way. The
counters count on ``clk`` at the issue edge (a multi-read operation once) and are cleared by core reset.
``ISSUE_COUNT`` and ``DUAL_COUNT`` keep the last snapshot through a core reset and are cleared by a ring reset.
``CORE_RESET`` shows the core's reset, from the fall of ``rst_n`` to edge a+1 (section Core reset), as it stood within
one ``ring_clk`` cycle of the frame's last byte.

Slice nodes (nodes 1 to 8)
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - meaning
   * - 0
     - ``STATUS``
     - read
     - bit 0 ``COLLISION``: the slice's sticky collision bit
   * - 1
     - ``CLEAR``
     - write
     - writing bit 0 as 1 clears ``COLLISION``

A set or cleared collision bit shows in ``STATUS`` within eight ``ring_clk`` cycles. A ``CLEAR`` takes effect at one
``clk`` edge before the first byte of its reply. A ring reset clears every slice's collision bit.

Resets
------

Core reset
^^^^^^^^^^

``rst_n`` is synchronized by two flops in the spine head that clear as soon as ``rst_n`` falls and release at the
second rising edge after it rises. Let edge c be the first edge after ``rst_n`` falls, and edge a the first edge
after it rises. A reset pulse may fall and rise between two edges, and then c and a are the same edge.

.. list-table::
   :header-rows: 1

   * - what
     - while in reset
     - first cycle out of reset
   * - ``dec_ready``
     - 0 from the moment ``rst_n`` falls
     - cycle a+2
   * - queue, buffers, scoreboard, age, latch tags, issue register, ``iss_valid``
     - emptied at edge c and every later edge up to a+1
     - a transfer in cycle a+2 is taken
   * - ``dec_free``
     - all ones from edge c
     - --
   * - releases, ``dsp_stall``
     - ignored at edges c to a+1
     - cycle a+2
   * - writebacks
     - taken up to cycle c+2, dropped in cycles c+3 to a+4
     - cycle a+5
   * - collision bits, counters
     - cleared
     - --
   * - register file, ring registers
     - kept
     - --
   * - operand registers
     - kept, except that bundles already in the slices still load them at edges c+1 and c+2 (with ``iss_valid``
       0)
     - --

The slices take the core reset through three register stages, two in the spine and one in the slice, which is why
writebacks are dropped three edges later than the spine head's state is cleared. An operation taken in cycle a+2
issues at edge a+4 and reaches the slices at edge a+5, when they are already out of reset.

The execution and load/store pipes are not cleared by ``rst_n``, and a writeback or release carries nothing that
tells the core which side of a reset its operation was issued on. ``rst_n`` must therefore stay 0 until the pipes
have drained or discarded every writeback and release of the operations issued before the reset. None of them may be
presented in cycle a or later. A pulse that falls and rises between two edges leaves no cycle for draining, so the
pipes must discard that work at once. Without this rule a late release would clear the pending bit of a new writer
of the same register, and its reader would issue early and read the old value. A late writeback could overwrite the
new writer's result.

Ring reset
^^^^^^^^^^

``ring_rst_n`` is synchronized by two flops on ``ring_clk`` in the same way. While the ring is in reset, bytes on
``ring_in`` are dropped, a partly received frame is lost and frames inside the ring are lost. ``ring_out_valid`` is 0
from the first ``ring_clk`` edge after ``ring_rst_n`` falls, and a reply under way is cut. ``CTRL`` and ``WARP_EN``
return to their reset values, and the scheduler uses them from eight ``ring_clk`` cycles after ``ring_rst_n`` rises at
the latest, while it keeps issuing. Every slice's collision bit is cleared. The first byte taken is the one at the
second ``ring_clk`` edge after ``ring_rst_n`` rises.

Power-up
^^^^^^^^

Both resets are asserted at power-up. The ring reset must end at least 16 ``ring_clk`` cycles before the core reset
ends, so that the scheduler's copy of ``WARP_EN`` holds the reset value when the first operation can be selected.

Steppings
---------

.. list-table::
   :header-rows: 1

   * - behaviour
     - A0
     - B0
   * - ``CTRL.FORCE_SINGLE``
     - stored and read back, no effect
     - masks the second pick
   * - latch loads in stalled cycles
     - reloaded with the same data
     - not reloaded
