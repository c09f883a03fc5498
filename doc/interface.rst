==================
ARE Tile Interface
==================

1 Ports and conventions
=======================

The tile ``are_tile`` connects to its four neighbours through the link ports
``lnk_n_``, ``lnk_e_``, ``lnk_s_`` and ``lnk_w_``, to the tile memory through
the ingest port ``tm_in_`` and the read-back port ``tm_out_``, and to the
configuration ring through ``ring_``. Each of the four ``are_port`` partitions
serves one link and connects to the top through registered streams, credits
and requests.

Cycles are ``clk_core`` cycles unless a port is on ``clk_ring``. A signal "in
cycle n" is the value on the port during cycle n, and a register "loads in
cycle n" when it takes the value at the clock edge that ends cycle n. Every
input of the tile is registered before use, and every output is a register
output.

A valid/ready channel transfers in each cycle in which valid and ready are
both high. The sender holds valid and the payload until the transfer and never
waits for ready before raising valid. Every ready of the tile is a register
output and does not depend on valid or the payload of the same cycle.

2 Top-level ports
=================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports follow.

================ === ===== ======== ==============================================
Name             Dir Width Clock    Description
================ === ===== ======== ==============================================
clk_core         in  1              core clock, 0.909 ns, 10 ns in ``shift``
clk_ring         in  1              ring clock, 10 ns, asynchronous to clk_core
rst_core_n       in  1     async    core reset, active low
rst_ring_n       in  1     async    ring reset, active low
scan_en          in  1     both     high in mode ``shift``
scan_in          in  40    both     chain inputs, bits 8i+7:8i for partition i
                                    (N, E, S, W), bits 38:32 for the top's core
                                    chains and bit 39 for the ring chain
scan_out         out 40    both     chain outputs, numbered as scan_in
================ === ===== ======== ==============================================

2.2 Link ports
--------------

Each of the four links has the ports below, with X one of n, e, s and w. All
are on ``clk_core``.

================== === ===== ==================================================
Name               Dir Width Description
================== === ===== ==================================================
lnk_X_rx_flit      in  144   flit from the neighbour
lnk_X_rx_valid     in  1     rx_flit holds a flit
lnk_X_rx_credit    out 2     credit returned to the neighbour, bit 0 phase 1,
                             bit 1 phase 2
lnk_X_tx_flit      out 144   flit to the neighbour
lnk_X_tx_valid     out 1     tx_flit holds a flit
lnk_X_tx_credit    in  2     credit from the neighbour, bit 0 phase 1, bit 1
                             phase 2
lnk_X_up_out       out 1     this side of the link is up
lnk_X_up_in        in  1     the neighbour's side is up
================== === ===== ==================================================

2.3 Ingest ports
----------------

The ingest port has a data channel and a separate command channel. Both are on
``clk_core``.

================== === ===== ==================================================
Name               Dir Width Description
================== === ===== ==================================================
tm_in_valid        in  1     beat valid
tm_in_ready        out 1     beat accepted when high with valid
tm_in_context      in  7     context of the beat
tm_in_beat         in  8     beat number b, 0 to 255 (section 5.1)
tm_in_data         in  256   two words of the tile's gradient chunk
tm_in_cmd_valid    in  1     command valid
tm_in_cmd_ready    out 1     command accepted when high with valid
tm_in_cmd_op       in  2     0 OPEN, 1 START, 2 ABORT
tm_in_cmd_context  in  7     context of the command
================== === ===== ==================================================

2.4 Read-back ports
-------------------

The read-back port has a request channel and a response channel, both on
``clk_core``.

================== === ===== ==================================================
Name               Dir Width Description
================== === ===== ==================================================
tm_out_req_valid   in  1     request valid
tm_out_req_ready   out 1     request accepted when high with valid
tm_out_req_op      in  1     0 RESULT, 1 STATUS
tm_out_req_context in  7     context of the request
tm_out_valid       out 1     response valid
tm_out_ready       in  1     response taken when high with valid
tm_out_data        out 256   response (section 6.2)
================== === ===== ==================================================

2.5 Ring ports
--------------

The ring ports are on ``clk_ring``.

================== === ===== ==================================================
Name               Dir Width Description
================== === ===== ==================================================
ring_in_valid      in  1     ring_in_data holds a message
ring_in_data       in  32    message from the previous tile (section 7.1)
ring_out_valid     out 1     ring_out_data holds a message
ring_out_data      out 32    message to the next tile
================== === ===== ==================================================

3 Partition ports
=================

The partition ``are_port`` has no parameters. All its ports are on its clock
``clk``, which is ``clk_core`` in ``func``. Outputs are register outputs, and
inputs are registered before use. The operand request reaches a register at
the centre of the top through the slot translation in the next cycle, and
that register drives the staging macros one cycle later.

3.1 Clock, reset, index and scan
--------------------------------

The ports below carry the clock, reset, index and scan.

=================== === ===== =================================================
Name                Dir Width Description
=================== === ===== =================================================
clk                 in  1     clk_core
reset               in  1     synchronous, active high, from the top's core
                              reset synchronizer
cfg_index           in  2     partition index, tied at the top (N 0, E 1, S 2,
                              W 3)
scan_en             in  1     high in mode ``shift``
scan_in             in  8     chain inputs
scan_out            out 8     chain outputs, tied low in RTL and stitched in
                              the flow
=================== === ===== =================================================

3.2 Link
--------

The link ports are wired to the top's ``lnk_X_`` ports of the same name
through one buffer each, and section 4 applies to them.

=================== === ===== =================================================
Name                Dir Width Description
=================== === ===== =================================================
rx_flit             in  144   flit from the neighbour
rx_valid            in  1     flit valid
rx_credit           out 2     credit to the neighbour, bit 0 phase 1, bit 1
                              phase 2
tx_flit             out 144   flit to the neighbour
tx_valid            out 1     flit valid
tx_credit           in  2     credit from the neighbour
up_out              out 1     this side up
up_in               in  1     neighbour's side up
=================== === ===== =================================================

3.3 Streams and turned sums
---------------------------

The stream to the switch is 150 bits, and the stream from the switch carries
forwarded flits and results from the opposite partition.

=================== === ===== =================================================
Name                Dir Width Description
=================== === ===== =================================================
fwd_out_valid       out 1     stream word valid
fwd_out_op          out 2     0 TX (forward), 1 TURN, 2 RESULT
fwd_out_target      out 2     partition whose bank takes a TURN
                              (``turn_target``), 0 for TX and RESULT
fwd_out_class       out 1     0 phase 1, 1 phase 2
fwd_out_flit        out 144   the flit
fwd_in_valid        in  1     stream word valid
fwd_in_op           in  2     0 TX or 2 RESULT
fwd_in_class        in  1     0 phase 1, 1 phase 2
fwd_in_flit         in  144   the flit
turn_in_valid       in  1     turned sum valid
turn_in_context     in  7     context of the sum
turn_in_word        in  4     word in the owned slice
turn_in_data        in  128   the sum
=================== === ===== =================================================

3.4 Queue credits
-----------------

Each reserved place in a transmit queue or a bank pool is returned by a
one-cycle credit pulse.

=================== === ===== =================================================
Name                Dir Width Description
=================== === ===== =================================================
fwd_out_credit      out 2     a place of this partition's transmit queue of
                              class c was freed (bit c), to the opposite lane
fwd_in_credit       in  2     the same pulses from the opposite partition
turn_credit_out     out 1     a place of this bank's turn pool was freed
turn_credit_in      in  4     bit i is partition i's turn_credit_out
result_credit_out   out 1     a place of this bank's result pool was freed
result_credit_in    in  1     the opposite partition's result_credit_out
=================== === ===== =================================================

3.5 Operand and partial-bank read-back
--------------------------------------

The operand request reads staging, and the read-back request reads this
partition's partial bank.

=================== === ===== =================================================
Name                Dir Width Description
=================== === ===== =================================================
opd_req_valid       out 1     staging read request
opd_req_context     out 7     context of the word
opd_req_word        out 9     word index (slice and word)
opd_data            in  128   the staging word, three cycles after the request
pb_rd_req_valid     in  1     read-back request valid
pb_rd_req_ready     out 1     read-back request accepted when high with valid
pb_rd_req_address   in  8     partial-bank address
pb_rd_data_valid    out 1     read-back data valid
pb_rd_data          out 128   read-back data
=================== === ===== =================================================

3.6 Tracker and configuration
-----------------------------

The tracker ports carry events to the tracker, and its state, jobs and ABORT
strobe back. The configuration ports are static levels from the core-side
copy.

===================== === ======== ==============================================
Name                  Dir Width    Description
===================== === ======== ==============================================
trk_event_valid       out 1        one event per issued flit or origination
trk_event_kind        out 2        0 READ_STAGING, 1 READ_OPERAND, 2 PASS
trk_event_context     out 7        context of the event
trk_write_valid       out 1        one per bank write of a TURN or RESULT
trk_write_kind        out 1        0 TURN, 1 RESULT
trk_write_context     out 7        context of the write
trk_drop              out 1        one pulse per dropped or discarded flit,
                                   at most one per cycle (section 8.5)
trk_link_up           out 1        level, the link is up
trk_staged            in  CONTEXTS bit c high when context c is STAGED or later
trk_release           in  CONTEXTS bit c high when context c is RELEASED or
                                   COMPLETE
trk_origin_valid      in  1        origination job valid
trk_origin_context    in  7        context of the job
trk_origin_ready      out 1        job accepted when high with valid
trk_abort_valid       in  1        one-cycle pulse, an ABORT takes effect
trk_abort_context     in  7        context of the ABORT
cfg_link_enable       in  1        the link may come up
cfg_add_phase         in  1        0 adds phase 1, 1 adds phase 2
cfg_position          in  5        owned slice or sub-slice on this line
cfg_origin            in  5        slice or sub-slice whose chains this lane
                                   originates
cfg_turn_target       in  2        partition whose bank takes this lane's
                                   turned sums
===================== === ======== ==============================================

CONTEXTS stands for ``TRACKER_CONTEXTS``.

4 Flit and link protocol
========================

4.1 Flit format
---------------

The flit layout is the same on every link, stream and queue. The word index
is read by phase as given in the ARE Tile Specification, section 2.3, and the
phase follows from bit 0 of the context and the link dimension (section 2.1
there).

========= ==================================================================
Bits      Field
========= ==================================================================
31:0      element 0 (FP32)
63:32     element 1
95:64     element 2
127:96    element 3
136:128   word index
143:137   context
========= ==================================================================

4.2 Credits
-----------

A sender has 4 phase-1 and 2 phase-2 credits when the link comes up (section
4.3), and never sends without a credit of the flit's class. The handshake runs
as follows:

1. ``tx_valid`` is high in cycle 0 and uses one credit of the flit's class.
2. The receiver's input register holds the flit in cycle 1, and the flit can
   leave its buffer in that cycle at the earliest.
3. In the cycle after the flit leaves its buffer, ``rx_credit`` of its class is
   high for one cycle.
4. The sender's input register holds the credit in the next cycle, and the
   credit can launch a flit that is on ``tx_valid`` one cycle later.

A credit used in cycle 0 can therefore be used again in cycle 4 at the
earliest. The flit in the receive register bypasses the buffer only when the
buffer of its class is empty. A dropped flit frees its entry, so its credit is
returned in the same way.

4.3 Link-up
-----------

``up_out`` is low in core reset, while ``scan_en`` is high, while
``link_enable`` of the lane is 0, and in the hold-down after a core reset
(section 9). When a load sets ``link_enable``, ``up_out`` rises before COMMIT
reads 0 again. The link is up when ``up_out`` and the registered ``up_in`` are
both high. The ``up_in`` register resets to 0. A transmitter launches only
while the link is up, and a receiver accepts flits only while it is up. A flit
is launched in the cycle before it is on ``tx_valid``, so ``tx_valid`` can be
high in the first cycle in which the registered ``up_in`` is low. The
neighbour is down then and discards it.

The credit counters are zero unless the link is up, and they load 4 and 2 at
the end of the first cycle in which it is up. While the registered ``up_in``
is low, the transmitter empties its transmit queues. Their flits are
discarded, and their places are returned to the lane. The receiver discards
arriving flits and empties its buffers, without returning credits for them.
They are not counted as drops. A credit that arrives while the registered
``up_in`` is low is a protocol error, which the equal pipeline depth of both
tiles rules out. A link going down sets the failed flag of the contexts in
flight (ARE Tile Specification, section 3.1).

In the partition, ``tx_valid``, ``rx_credit`` and ``up_out`` are each a
register ANDed with the inverse of ``scan_en``, so they fall in the first
cycle in which ``scan_en`` is high. In reset they go low one cycle after the
partition's internal reset register is set. ``scan_en`` holds the link outputs
low while it is high and does not restart the link. A core reset follows scan
shift before functional use. After ``reset`` is released, ``up_out`` rises in
the ninth cycle when ``link_enable`` is 1.

4.4 Order
---------

The transmitter alternates between its two class queues when both hold a flit,
so the order between the classes on a link is free. Within a class the order
of flits is kept from the receiving port to the opposite transmitting port.

5 Ingest
========

5.1 Beats
---------

A beat carries two words of one context. Beat b (m = b[7:4], i = b[3:0])
carries the word {m, 0, i} in ``tm_in_data[127:0]`` and the word {m, 1, i} in
``tm_in_data[255:128]``, which are word i of slices 2m and 2m + 1. The two
words always fall in different staging banks. Element e of a word lies in its
bits 32e + 31 to 32e. The place of every word is given in the ARE Tile Bank
Map.

A beat is judged by the state of its context in the cycle in which it is
transferred, which is the state that the commands transferred before it have
produced (section 5.2). The verdict is kept while the beat waits in the port.
A beat for a context that is not OPEN is accepted, dropped and counted as an
ingest error. A beat for an OPEN context is written through the per-bank write
queues. The port holds two beats that have been taken and not yet written, and
``tm_in_ready`` is low while both places are full. A beat waits while its
slots are held by unread words of an older context, or while a write queue
that it needs is full. ``tm_in_ready`` is low in core reset.

The context becomes STAGED once 256 beats have been accepted for it and every
one of their words has been written into staging. It reads OPEN until then.
The write queues are checked through a register, so the state changes at the
end of the second cycle after the cycle in which the last word is written.
At the earliest, this is the end of the fourth cycle after the transfer of
the last beat.

5.2 Commands
------------

Commands are accepted in every cycle outside core reset. They never wait for
data or staging space. Their effect follows.

====== ==== =========================== ======================================
Op     Code Accepted in state           Effect
====== ==== =========================== ======================================
OPEN   0    FREE                        OPEN, if no other context of its
                                        partial-bank region (equal modulo 16)
                                        is not FREE. Otherwise refused and
                                        counted.
START  1    STAGED                      STARTED, the phase-1 origination job
                                        is queued
ABORT  2    any                         FREE, staging slots freed, beats
                                        not yet written discarded,
                                        origination jobs ended, flits held in
                                        the tile discarded (ARE Tile
                                        Specification, section 3.1)
====== ==== =========================== ======================================

A command in any other state, a command with code 3 and a command for a
context not below ``TRACKER_CONTEXTS`` are ignored and counted as command
errors.

A command transferred in cycle t applies to the beats transferred in cycle
t + 1 and later. A beat transferred in the same cycle as the OPEN of its
context is dropped and counted. An ABORT discards every beat of its context
that was taken before it or in its cycle and is not yet fully written, in the
port or in the write queues. Each such beat is counted once as an ingest
error, also when one of its two words has already been written.

6 Read-back
===========

6.1 Requests
------------

Each request gets exactly one response, and responses come in request order.
``tm_out_valid`` and ``tm_out_data`` are held until ``tm_out_ready`` is high.
The time from request to response is not fixed, because the read of the
partial bank waits for the lane's reads and the write queue.
``tm_out_req_ready`` is low in core reset and can fall while responses wait
for ``tm_out_ready``.

A RESULT request for a COMPLETE context returns the result word with result
valid set, and the context becomes FREE. For a context in any other state it
returns a zero payload with result valid clear and changes nothing. A STATUS
request returns the counters and the header of the requested context. A
request for a context not below ``TRACKER_CONTEXTS`` returns state FREE and a
zero payload for RESULT.

6.2 Response format
-------------------

The response layout follows. Bits not listed are zero.

========== ==================================================================
Bits       Field
========== ==================================================================
255        op of the request (0 RESULT, 1 STATUS)
254:248    context
247:245    state code before the request took effect (section 3.1 of the
           ARE Tile Specification)
244        failed flag
243        result valid, set only in a RESULT response that returns the result
127:0      RESULT: result word. STATUS: counters.
========== ==================================================================

In the result word, elements 2k[0] and 2k[0] + 1 are the tile's final sums,
where k is the ``position`` of the lane that adds the context's phase 2. The
other two elements carry the originating tile's operand unchanged and are not
part of the result.

The STATUS counters are 16 bits wide, saturate at 65,535 and are cleared only
by a core reset. The drop counter of lane X counts the flits that the lane
drops at the head of its receive buffers and the stale flits of an aborted
context that partition X discards from its transmit queues and partial-bank
pools (ARE Tile Specification, section 3.1). The ingest error counter counts
the dropped beats (section 5.1) and the beats discarded by an ABORT (section
5.2).

========== ==================================================================
Bits       Counter
========== ==================================================================
15:0       flits dropped by lane N
31:16      flits dropped by lane E
47:32      flits dropped by lane S
63:48      flits dropped by lane W
79:64      command errors
95:80      ingest errors
127:96     zero
========== ==================================================================

7 Configuration ring
====================

7.1 Message format
------------------

A message is one 32-bit word with ``ring_in_valid`` high. Its fields follow.

========== =========== =====================================================
Bits       Field       Values
========== =========== =====================================================
31:30      op          0 none, 1 write, 2 read, 3 response
29:20      hops        tiles still to pass before the target
19:16      register    0 to 15
15:0       value       write data, or the value returned
========== =========== =====================================================

A write or read with hops not zero is forwarded with hops decremented. With
hops zero it is executed in this tile and replaced by a response with op 3,
hops 0, the same register and the register's value after the write, or the
value read. Responses and messages with op 0 are forwarded unchanged. The
output is registered, so a message takes one ``clk_ring`` cycle through a
tile.

7.2 Register map
----------------

The ring registers are 16 bits wide and reset to zero by a ring reset. Reads
return the ring registers, not the core-side copy.

======== ================ ========================================================
Register Name             Contents
======== ================ ========================================================
0 to 3   LANE_CONTROL     lanes N, E, S, W, fields below
4 to 7   LANE_PASS        lanes N, E, S, W, bits 9:0 ``pass_count``, others 0
8        COMMIT           a write requests a load of the core-side copy, a read
                          returns bit 0 as load pending
9 to 15  reserved         read as zero, writes ignored
======== ================ ========================================================

The fields of LANE_CONTROL follow.

======== ================ ========================================================
Bits     Field            Meaning
======== ================ ========================================================
0        link_enable      the link may come up
1        add_phase        0 adds the link's phase-1 class, 1 its phase-2 class
6:2      position         slice (phase-1 adder) or sub-slice (phase-2 adder)
                          that this tile owns on the lane's line
11:7     origin           slice or sub-slice whose chains this lane originates
13:12    turn_target      partition whose bank takes this lane's turned sums
15:14    reserved         read as zero
======== ================ ========================================================

On a full 32-tile line, ``pass_count`` is 496 for the lane that passes a
phase-1 class and 31 for the lane that passes a phase-2 class.

7.3 Load
--------

A write to COMMIT raises a load request, which crosses into ``clk_core``
through ``are_sync``. The core copies registers 0 to 7 in one cycle, at the
first cycle in which every context is FREE or OPEN, and acknowledges through
``are_sync``. The request then falls and load pending clears. Writes to
registers 0 to 7 and to COMMIT are ignored while a load is pending, and their
responses show the unchanged value. A core reset alone keeps the copy and lets
a pending load complete after the reset. A ring reset alone clears the
registers and the pending request. The copy keeps its configuration, or, in
the worst case, the core completes the pending load with the whole committed
configuration. The copy never takes cleared or partly cleared registers. A
core reset and a ring reset that overlap by at least two ``clk_core`` cycles
clear the copy, so every link is disabled.

8 Partition handshakes
======================

8.1 Operand
-----------

A request on ``opd_req_*`` in cycle t is answered by ``opd_data`` in cycle
t + 3. Every request is served, because each staging group has one reader
and its read wins over ingest writes. The top translates the context and word
into group, bank and row by the staging map and registers them at the centre
before they reach the macros. The lane's own partial-bank operand read is
delayed inside the partition to the same timing.

8.2 Streams, turns and results
------------------------------

The switch routes each stream word without a register. A TX or RESULT word on
``fwd_out_*`` in cycle t appears on ``fwd_in_*`` of the opposite partition in
the same cycle. A TURN word appears on ``turn_in_*`` of partition
``fwd_out_target`` in the same cycle. A turned sum carries the context from
tag bits 15:9 and the word from tag bits 3:0. The streams have no ready,
because every word holds a reserved place at its destination.

A TX word enters the transmit queue of its class. A RESULT word is written
into the partial bank at {1, context} through the result pool. A turned sum is
written at {0, context[3:1], word} through the turn pool.

A flit that is in the lane pipeline when an ABORT of its context reaches the
partition, or that issues in that cycle, still goes to the place reserved for
it, but its word carries context 127 (``CONTEXT_DISCARD`` in ``are_pkg``),
which is never below ``TRACKER_CONTEXTS``. A word of the aborted context that
is on the switch or in the receiving partition's input register at that time
left the lane unmarked, so the receiving partition compares it with the ABORT
and with its copy one cycle later. The destination marks both kinds of word stale. A stale
word leaves its queue or pool at the head, without a launch or a bank write,
returns its place by the usual credit pulse and is counted as a drop.

8.3 Queue credits
-----------------

A place is reserved at issue and returned by a one-cycle pulse when it is
freed. The switch routes each pulse without a register, so a pulse on
``fwd_out_credit``, ``turn_credit_out`` or ``result_credit_out`` in cycle t
is on the matching input of the reserving partition in the same cycle. After
reset every partition counts full pools, as the table shows.

=================================== ======= ==========================
Pool                                Places  Credit input
=================================== ======= ==========================
phase-1 transmit queue (opposite)   15      fwd_in_credit[0]
phase-2 transmit queue (opposite)   2       fwd_in_credit[1]
turn pool (target bank)             8       turn_credit_in[target]
result pool (opposite bank)         2       result_credit_in
=================================== ======= ==========================

A place discarded when its link goes down is returned by a pulse as well.

8.4 Partial-bank read-back
--------------------------

A read-back request is transferred when ``pb_rd_req_valid`` and
``pb_rd_req_ready`` are both high. One request can be outstanding, and
``pb_rd_req_ready`` is offered at most every other cycle. The read waits until
the write queue is empty and the lane makes no operand read. Its data appears
on ``pb_rd_data`` with ``pb_rd_data_valid`` high for one cycle, two cycles
after the SRAM read, so a request transferred in cycle t is answered in cycle
t + 4 at the earliest. The data has no ready, so the top takes every response.

8.5 Tracker
-----------

Events and writes are registered pulses, at most one of each per cycle and
partition. ``trk_event_*`` are registered at issue (cycle 1 in the ARE Tile
Specification, section 5), and so is ``trk_drop`` for a flit dropped at the
head of a receive buffer. ``trk_write_valid`` is not raised for a stale word
that leaves a pool without a bank write. ``trk_staged`` and ``trk_release``
are levels and are registered at the partition input, so a change reaches the
lane one cycle later. A phase-2 flit at the head of its buffer that finds its
context not released is tried again one cycle after the lane sees the release.

The tracker takes one drop per cycle and partition, but a head drop and the
discards of both transmit queues and the partial bank can meet in one cycle.
The partition keeps the surplus in a drop backlog of 8 bits and raises
``trk_drop`` in every cycle while the backlog is not zero. The backlog
saturates at 255, and drops beyond it are not counted.

``trk_abort_valid`` is high for one cycle, in the cycle in which an ABORT takes
effect in the tracker (cycle t + 1 for an ABORT transferred in cycle t), with
the context on ``trk_abort_context``. The same strobe goes to all four
partitions. Each partition registers it at its input and keeps a second copy
one cycle later for the stream words of section 8.2. The lanes, receive
buffers, transmit queues and partial bank therefore act on it in cycle t + 2.

An origination job is transferred when ``trk_origin_valid`` and
``trk_origin_ready`` are both high, and ``trk_origin_ready`` is offered at
most every other cycle. The partition originates 16 flits for a job when its
``add_phase`` is 0 and one flit when it is 1, unless an ABORT of the context
ends the job first.

9 Reset behaviour
=================

Each port behaves in reset as the table shows. No port accepts a transfer
while the logic behind it is in reset.

+----------------------------------+--------------------------------+----------------------------------------------+
| Ports                            | In reset                       | After reset                                  |
+==================================+================================+==============================================+
| lnk_X_tx_valid, lnk_X_rx_credit, | Low in core reset and while    | up_out stays low in the first 7 cycles in    |
| lnk_X_up_out                     | scan_en is high (section 4.3)  | which the readies are high and rises in the  |
|                                  |                                | eighth if link_enable is set, and the link   |
|                                  |                                | comes up with full credits                   |
+----------------------------------+--------------------------------+----------------------------------------------+
| lnk_X_rx_flit, lnk_X_rx_valid    | Flits discarded in core reset  | Flits accepted once the link is up           |
+----------------------------------+--------------------------------+----------------------------------------------+
| tm_in_ready, tm_in_cmd_ready     | Low in core reset              | High from the first cycle after the core     |
|                                  |                                | reset ends, and a transfer in that cycle is  |
|                                  |                                | taken                                        |
+----------------------------------+--------------------------------+----------------------------------------------+
| tm_out_req_ready                 | Low in core reset              | High from the first cycle after the core     |
|                                  |                                | reset ends, and a request in that cycle is   |
|                                  |                                | taken                                        |
+----------------------------------+--------------------------------+----------------------------------------------+
| tm_out_valid                     | Low in core reset, pending     | Responses only to requests taken after the   |
|                                  | responses discarded            | reset                                        |
+----------------------------------+--------------------------------+----------------------------------------------+
| ring_out_valid, ring_out_data    | Low in ring reset, ring input  | The ring logic leaves reset at the second    |
|                                  | ignored                        | clk_ring edge after rst_ring_n rises,        |
|                                  |                                | through its synchronizer. Messages up to     |
|                                  |                                | that edge are ignored, and the first message |
|                                  |                                | after it is handled normally                 |
+----------------------------------+--------------------------------+----------------------------------------------+
| scan_out                         | Not reset                      | Shifts in mode shift                         |
+----------------------------------+--------------------------------+----------------------------------------------+

A core reset does not disturb the ring ports, and a ring reset does not
disturb the core ports.

10 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as the
table shows.

+------------------------------------+--------------------------------------------------------------------+
| Requests                           | Outcome                                                            |
+====================================+====================================================================+
| Ingest write and lane read on one  | The lane read is served. The word waits in the bank's write queue, |
| staging bank                       | and a beat that needs a full queue waits in the ingest port        |
|                                    | (section 5.1).                                                     |
+------------------------------------+--------------------------------------------------------------------+
| Turned sum, result and read-back   | The lane's operand read goes first, then the write queue (turn and |
| on one partial bank                | result pools in arrival order, a turn first when both arrive in    |
|                                    | one cycle), then read-back.                                        |
+------------------------------------+--------------------------------------------------------------------+
| Two contexts on one tracker slot   | An OPEN of a context that is not FREE is ignored and counted as a  |
|                                    | command error.                                                     |
+------------------------------------+--------------------------------------------------------------------+
| Two contexts on one partial-bank   | An OPEN while another context of the region (equal modulo 16) is   |
| region                             | not FREE is refused and counted as a command error.                |
+------------------------------------+--------------------------------------------------------------------+
| Ring write during traffic          | The ring register changes at once. The core-side copy changes only |
|                                    | at the next load, which waits until every context is FREE or OPEN. |
+------------------------------------+--------------------------------------------------------------------+
| Flit for a free slot               | The flit is dropped, its credit is returned and the drop counter   |
|                                    | of its lane is incremented.                                        |
+------------------------------------+--------------------------------------------------------------------+
| Flit of an aborted context held in | An ABORT transferred in cycle t marks the flit stale in cycle      |
| the tile                           | t + 2. From then on it is never added, turned, written or          |
|                                    | forwarded, also after the context is reopened and staged again,    |
|                                    | and it is dropped or discarded and counted where it is held        |
|                                    | (sections 6.2 and 8.2). No origination of the context issues after |
|                                    | cycle t + 2. The marks of stored entries take effect at the end of |
|                                    | cycle t + 2, so in that cycle each port can still launch one flit  |
|                                    | of the context, which is on tx_flit in cycle t + 3, and each       |
|                                    | partial bank can still write one of its turned sums or results.    |
+------------------------------------+--------------------------------------------------------------------+
| Two classes at one transmit port   | The classes alternate when both hold a flit. Within a class the    |
|                                    | order is kept.                                                     |
+------------------------------------+--------------------------------------------------------------------+
| Incoming flit and origination in   | They alternate, although the protocol allows any order.            |
| one lane                           |                                                                    |
+------------------------------------+--------------------------------------------------------------------+
| Command in a wrong state           | Ignored and counted as a command error.                            |
+------------------------------------+--------------------------------------------------------------------+
| Command and beat of one context in | The command applies to beats from the next cycle, so the beat is   |
| one cycle                          | judged by the state before the command (section 5.1). After an     |
|                                    | OPEN the beat is dropped, and an ABORT discards it as a beat not   |
|                                    | yet written (section 5.2). Either way it is counted once as an     |
|                                    | ingest error.                                                      |
+------------------------------------+--------------------------------------------------------------------+
| Beat whose slots an older context  | The beat waits in the ingest port until the older context's words  |
| holds                              | in those slots have been read.                                     |
+------------------------------------+--------------------------------------------------------------------+
| ABORT and RESULT request of one    | The order is free. The response shows either the result, or a FREE |
| context                            | context with result valid clear.                                   |
+------------------------------------+--------------------------------------------------------------------+
| Two RESULT requests of one         | The first returns the result and frees the context. The second     |
| COMPLETE context                   | finds it FREE.                                                     |
+------------------------------------+--------------------------------------------------------------------+
| Load and START                     | They never meet. START needs a STAGED context, and no load takes   |
|                                    | place while any context is STAGED or later.                        |
+------------------------------------+--------------------------------------------------------------------+
| Load and the 256th beat of a       | Either order. A load taken while the context is OPEN can disable a |
| context                            | link after it is STAGED, and the context then gets the failed      |
|                                    | flag.                                                              |
+------------------------------------+--------------------------------------------------------------------+
| Link down with flits in a transmit | The flits are discarded and their places returned. The contexts    |
| queue                              | that were STAGED, STARTED or RELEASED get the failed flag.         |
+------------------------------------+--------------------------------------------------------------------+
