======================
ARE Tile Specification
======================

1 Design
========

The all-reduce engine (ARE) is one tile of a 32 x 32 wafer-scale training
mesh, with one engine in each of the 1,024 tiles. It receives partial sums on
four links, adds the tile's own gradient operand, forwards the sums to the
opposite link and keeps the slices that the tile owns. Row and column
reduce-scatter run at the same time, because half the chunk sets go row-first
and half column-first.

The tile is built from one hardened port partition, placed four times (one per
edge), and a top level. A partition contains the link receiver with its
two-class elastic buffer, four pipelined FP32 adders, the transmitter for
traffic forwarded from the opposite port and a partial bank. The top contains
the staging buffer for the tile's own gradient chunks with its bank crossbar,
the stream switch at the centre, the phase tracker, the tile-memory ports and
the configuration ring. The process is ASAP7. Setup is signed off at SS
(0.63 V, 100 C) with OCV, and hold at SS and FF. The design holds about 97,000
placed instances (about 20,000 cells in each partition and 17,000 in the top)
and 20 ``fakeram_256x64`` macros.

The names below are fixed, because the sign-off limits and the flow use them.

================== ===========================================================
Item               Name
================== ===========================================================
Top level          ``are_tile``
Partition          ``are_port``, instances ``u_port_n``, ``u_port_e``,
                   ``u_port_s``, ``u_port_w``
Core clock         ``clk_core``, 0.909 ns (1.1 GHz)
Ring clock         ``clk_ring``, 10 ns, asynchronous to ``clk_core``
Resets             ``rst_core_n``, ``rst_ring_n``, active low, one per domain
Modes              ``func`` and ``shift``
Sizing parameter   ``TRACKER_CONTEXTS`` in ``are_pkg``, 40 (40 to 80 accepted)
================== ===========================================================

The partitions are indexed N = 0, E = 1, S = 2 and W = 3, and the partition
opposite index i is i XOR 2. N and S carry the column links (dimension 1), E
and W the row links (dimension 0). The partition takes no parameter from the
top. Its index arrives on ``cfg_index``, tied at the top, and every width that
depends on ``TRACKER_CONTEXTS`` comes from ``are_pkg``.

The units are listed below, hardest first. SRAMs, clock gates and
synchronizers sit only behind the wrappers ``are_sram``, ``are_clock_gate``,
``are_sync`` and ``are_reset_sync``.

==================== ========= ================================================
Unit                 Level     Function
==================== ========= ================================================
``are_fp32_add``     partition binary32 add, three stages, element mask, four
                               per lane
``are_link_rx``      partition receive register, link-up, two-class credits,
                               phase-1 and phase-2 buffers
``are_lane``         partition tag decode, add or pass, operand request, issue
                               with queue reservations, matched-delay flit path
``are_link_tx``      partition per-class transmit queues, link credits
``are_partial_bank`` partition 256 x 128 from two macros, write queue with turn
                               and result pools, read-back
``are_staging``      top       two bank groups of three 256 x 128 banks from
                               twelve macros, ingest write queues
``are_xbar``         top       bank mux and crossbar to the lanes, registered
                               in the read cycle
``are_switch``       top       the four 150-bit streams, forwarding, turns and
                               results
``are_tracker``      top       ``TRACKER_CONTEXTS`` contexts, states, counts,
                               release vector
``are_tm_in``        top       ingest data and command channels
``are_tm_out``       top       read-back of results and status
``are_ring``         top       configuration ring on ``clk_ring`` and load
                               handshake into the core-side copy
==================== ========= ================================================

The ports, formats and registers are specified in the ARE Tile Interface
document. The placement of every word in memory is given in the ARE Tile Bank
Map.

2 Reduction scheme
==================

2.1 Rings and classes
---------------------

Each mesh row and each mesh column is run as a ring. The module loops every
edge tile's outward link back into the same tile, so a line of 32 tiles forms
a ring of 64 positions and a flit passes each tile of its line twice, once in
each direction. A ring position is the lane that receives the flit.

A context is one chunk set in flight. Bit 0 of its number gives its set
type, 0 for row-first (R) and 1 for column-first (C). On a link of dimension
d, a flit of context c is in phase 1 when c[0] equals d and in phase 2
otherwise. This gives the four classes in the following table.

===== ============ ===== =====================
Class Set type     Phase Links
===== ============ ===== =====================
R1    row-first    1     row (E and W)
C2    column-first 2     row (E and W)
C1    column-first 1     column (N and S)
R2    row-first    2     column (N and S)
===== ============ ===== =====================

On each line one lane of the tile adds the line's phase-1 class and passes its
phase-2 class, and the opposite lane does the reverse. The role is set per
lane by ``add_phase`` (0 adds phase 1, 1 adds phase 2). The roles alternate
along the ring, so each class is added at every other position, which is once
in every tile. All four lanes are identical hardware. Their roles come from
the configuration (section 7.4), which follows from the tile's coordinates.

2.2 Slices and chains
---------------------

A context holds 512 words of 128 bits in each tile, as 32 slices of 16 words.
In phase 1 each tile of a line owns one slice, given by its ``position``. A
chain reduces one word of a slice. It is originated by the owner's ring
successor with the successor's own operand, is added to at every other ring
position and ends at the owner, which adds its own operand. Phase-1 operands
come from staging.

A phase-1 sum that ends here is turned at the centre into the partial bank of
the lane that adds the same context's phase 2 (the lane's ``turn_target``),
where it becomes a phase-2 operand. The row position of a tile depends only on
its column, and the column position only on its row. After phase 1, every tile
of a column therefore holds the row sum of the same slice of a row-first
context, and every tile of a row the column sum of the same slice of a
column-first context.

Phase 2 reduces that owned slice along the other dimension. Its 64 elements
form 32 sub-slices of two elements, and each tile of the line owns one. A
phase-2 chain carries a whole operand word. Each adder adds only the two
elements of its sub-slice and carries the other two unchanged. A phase-2 sum
that ends here continues on the stream to the opposite partition, which writes
it into its own partial bank as the result. In the end each tile holds two
final elements of each context, which is its share of 2,048 elements over
1,024 tiles.

Each lane role uses its own partial bank as the following table shows, so two
banks hold phase-2 operands and two hold results.

============================ ================ =================================
Lane                         Adds, passes     Partial bank holds
============================ ================ =================================
row lane, ``add_phase`` 0    R1, passes C2    results of C contexts
row lane, ``add_phase`` 1    C2, passes R1    phase-2 operands of C contexts
column lane, ``add_phase`` 0 C1, passes R2    results of R contexts
column lane, ``add_phase`` 1 R2, passes C1    phase-2 operands of R contexts
============================ ================ =================================

2.3 Flit and tag
----------------

A flit is 144 bits. It carries four FP32 elements and a 16-bit tag made of a
7-bit context and a 9-bit word index, laid out as given in the ARE Tile
Interface, section 4.1. The word index is read by phase, as the following
table shows.

======= ========================================================================
Phase   Word index
======= ========================================================================
1       word[8:4] is the slice (0 to 31), word[3:0] the word in the slice
2       word[4:0] is the sub-slice k (0 to 31), word[8:5] must be zero
======= ========================================================================

Sub-slice k covers elements 2k[0] and 2k[0]+1 of word k[4:1] of the owned
slice. The slice itself is implied by the line. A phase-2 flit with a nonzero
word[8:5] is dropped and counted as an error.

2.4 Lane operation
------------------

The flit at the head of a receive buffer is handled as the table shows. A lane
issues at most one flit per cycle.

+--------------------------------+----------------------------------------------+---------------+
| Flit at the head               | Action                                       | Tracker event |
+================================+==============================================+===============+
| Context FREE or OPEN when the  | Dropped, credit returned, drop counter of    | none          |
| flit arrives or at the head,   | the lane incremented                         |               |
| context aborted since the flit |                                              |               |
| arrived, context not below     |                                              |               |
| TRACKER_CONTEXTS, or phase 2   |                                              |               |
| with word[8:5] nonzero         |                                              |               |
+--------------------------------+----------------------------------------------+---------------+
| Passed class                   | Forwarded unchanged to the opposite port     | PASS          |
+--------------------------------+----------------------------------------------+---------------+
| Phase 1, added, slice is not   | Staging operand added to all four elements,  | READ_STAGING  |
| the lane's position            | sum forwarded                                |               |
+--------------------------------+----------------------------------------------+---------------+
| Phase 1, added, slice is the   | Sum turned into the turn_target bank at      | READ_STAGING  |
| lane's position                | {0, c[3:1], word[3:0]}                       |               |
+--------------------------------+----------------------------------------------+---------------+
| Phase 2, added, k is not the   | Waits for release, operand elements 2k[0]    | READ_OPERAND  |
| lane's position                | and 2k[0]+1 added, sum forwarded             |               |
+--------------------------------+----------------------------------------------+---------------+
| Phase 2, added, k is the       | Waits for release, elements added, result    | READ_OPERAND  |
| lane's position                | written into the opposite bank at            |               |
|                                | {1, c[6:0]}                                  |               |
+--------------------------------+----------------------------------------------+---------------+

A phase-1 adder originates 16 flits for each started context, with tags
{c, ``origin``, i} for i = 0 to 15 in order and the staging words as data. A
phase-2 adder originates one flit for each released context, with tag
{c, 0000, ``origin``} and the whole operand word at {0, c[3:1], origin[4:1]}
as data. Originations add nothing. Each one is a READ_STAGING or READ_OPERAND
event. When an incoming flit and an origination can both issue, they
alternate. Phase-1 flits never wait behind phase-2 flits, and within one class
a lane keeps order. The add and pass paths have the same depth.

2.5 Arithmetic
--------------

The adders implement IEEE-754 binary32 addition with round to nearest even,
and subnormal inputs and results are kept. Any NaN input gives 7FC00000, as
does the sum of +inf and -inf. An exact zero sum of operands with opposite
signs is +0, and (-0) + (-0) is -0. An element that is not added is copied
bit for bit.

3 Contexts
==========

3.1 States
----------

The tracker keeps a state, a failed flag and event counts for each of the
``TRACKER_CONTEXTS`` contexts. The states and their transitions are listed
below.

========= ===== ============================================== ================================
State     Code  Entered when                                   Left when
========= ===== ============================================== ================================
FREE      0     reset, ABORT, or the result is read back       OPEN
OPEN      1     OPEN in FREE, the partial-bank region is free  256 beats accepted and written
STAGED    2     every word of the context is in staging        START
STARTED   3     START in STAGED (queues the phase-1            16 TURN writes counted
                originations)
RELEASED  4     STARTED and 16 TURN writes counted (queues     every count of section 3.2
                the phase-2 origination)                       reached
COMPLETE  5     every count of section 3.2 reached             result read back
========= ===== ============================================== ================================

A context stays OPEN after its 256th beat until its last words have left the
write queues (ARE Tile Interface, section 5.1), so its flits are dropped as for
any OPEN context until then. Counts are cleared at OPEN and run from STAGED
on, because flits can arrive from neighbours that started the context earlier.
The lanes see a context as staged in every state from STAGED to COMPLETE, and
as released in RELEASED and COMPLETE.

ABORT returns a context in any state to FREE and frees its staging slots. It
discards the beats of the context that are not yet written (ARE Tile
Interface, section 5.2) and its queued origination jobs, and it ends a job
that a lane has begun. Every flit of the context that the tile holds when the
ABORT reaches the partitions is marked stale, in the receive buffers, the lane
pipeline, the transmit queues and the partial-bank pools. A stale flit is never
added, turned, written or forwarded, even after the context has been reopened
and staged again. It is dropped or discarded where it is held and counted as a
drop of that partition. The cycles in which the ABORT takes effect at the
ports are given in the ARE Tile Interface, section 10.

When a link goes down, every context that is STAGED, STARTED or RELEASED gets
its failed flag. A context that becomes STAGED within three cycles after a
link goes down can also get the flag. The flag is reported in the read-back
header and is cleared when the context becomes FREE.

3.2 Completion and pass counting
--------------------------------

A context is COMPLETE when it is RELEASED and every count in the table has
been reached. The figures are those of a full 32-tile line (section 10.1).

================ ======== ======================================================
Count            Value    Source
================ ======== ======================================================
READ_STAGING     512      496 adds and 16 originations in the phase-1 adder
TURN writes      16       sums of the owned slice ending here
READ_OPERAND     32       31 adds and 1 origination in the phase-2 adder
RESULT writes    1        the owned sub-slice's sum
PASS             527      ``pass_count`` of the two passing lanes (496 + 31)
================ ======== ======================================================

The PASS count is needed because sums owned by other tiles still cross this
tile after its own part is done. A phase-2 sum that leaves a tile released
late can come back through another tile's passing lane about 31 hops (about
370 cycles) after that tile wrote its result and read its last operand. With
pass counting the context cannot complete, be read back and be freed while
such a flit is still on its way.

3.3 Module rules
----------------

The tile relies on the module to keep these rules:

1. Every edge tile's outward link is looped back into the same tile, and the
   lane configuration follows from the tile's coordinates as stated in
   section 2.2.
2. A context is opened in every tile before its data is sent, and each of its
   256 beats is sent exactly once to each tile.
3. The beats of a group's contexts are sent in the order in which the contexts
   were opened. Otherwise the beats of a later context can wait for slots that
   an earlier, unstaged context needs.
4. A context is not opened while another context of its partial-bank region
   (equal modulo 16) is not FREE in that tile. Such an OPEN is refused and
   counted.
5. A context is started only after every tile of the mesh has staged it, not
   only the tiles of one line. Phase-2 flits reach the tiles of other lines
   about 760 cycles after the start, and a tile that has not staged the
   context drops them.
6. A context number is reopened only after every tile has freed it.
7. After any tile reports a context failed, ABORT is sent for it to every
   tile, and the context number is reopened only after every tile has taken
   the ABORT.

4 Flow control
==============

Four rules keep the mesh free of deadlock and at line rate.

1. Each link has two flow-control classes with separate storage and credits.
   Phase 1 owns the four-entry elastic buffer and phase 2 has its own
   two-entry buffer, so a phase-2 flit waiting for release never holds
   phase-1 storage.
2. The credit loop of a link is exactly four cycles. Four phase-1 credits
   therefore carry one flit per cycle (section 10.2).
3. A flit leaves its receive buffer only when it holds a place in the
   transmit queue of its class in the opposite partition, or a place in the
   turn or result pool of the partial bank that it is written into. Nothing on
   its path stalls after that.
4. An origination needs two free places of its class in the opposite transmit
   queue, and a forwarded flit needs one (bubble rule), so no ring fills
   completely.

The transmitter of a port alternates between its two class queues when both
hold a flit. Within a class the order is kept.

5 Pipeline and latency
======================

A flit registered at one port must leave the opposite port within 13 cycles
when there is no contention. Partition outputs and inputs are registered. The
operand request is registered once more at the centre, after its slot
translation, and the stream crosses the centre without a register.

The budget is given below. Cycle n means that the step is registered at the
end of cycle n, and the flit is on ``rx_flit`` in cycle 0.

====== ============================ ===============================================
Cycle  Place                        Step
====== ============================ ===============================================
0      receive register             flit loaded
1      lane                         tag decode and issue, operand request
                                    registered at the partition output
2      centre                       slot translation and group select, request
                                    registered
3      staging                      SRAM address and enable captured at the macro
4      staging, crossbar            SRAM read, bank mux, crossbar, registered
5      lane                         operand registered at the partition input
6 to 8 adders                       three adder stages
9      lane                         stream registered at the partition output
10     switch, opposite partition   stream routed, registered at the partition
                                    input
11     transmit                     transmit output register loaded
====== ============================ ===============================================

The flit is on ``tx_flit`` of the opposite port in cycle 12, so the forward
latency is 12 cycles against the bound of 13. One cycle is left for a further
adder or wire stage. The pass path has the same depth, and the partition's own
partial-bank operand read is delayed to the same timing.

6 Memories
==========

Only ``fakeram_256x64`` is used (16.72 x 42.0 um, 139 signal pins on the left
edge in M4, single port, no write mask). Its Liberty model is typical only,
with 218 ps from clock to output and 50 ps setup and hold. Timing is closed
with a 10% derate on it (240 ps), and every figure that rests on this model is
an estimate. The memory set is built from the installed kit without the
withdrawn 256 x 128 shape, so any reference to that shape fails at link. Each
logical bank pairs two macros on one address, holding the low and high 64
bits. The simulation model is the project's own, because the kit's model ORs
writes into the array.

The memories are listed below, 20 macros in all.

======================= ====== ============= ============= =====================
Memory                  Macros Logical banks Words of 128  Reader
======================= ====== ============= ============= =====================
staging group 0 (R)     6      3             768           the lane that adds R1
staging group 1 (C)     6      3             768           the lane that adds C1
partial bank (each)     2      1             256           its lane, read-back
======================= ====== ============= ============= =====================

Each staging group has exactly one reader, which makes at most one read per
cycle and always wins, so the fixed pipeline never stalls on a bank. Ingest
words wait in a write queue per bank. In a partial bank the lane's operand
read comes first, then the write queue (turn and result pools in arrival
order), then read-back. The maps are given in the ARE Tile Bank Map.

7 Clocks, resets and timing
===========================

7.1 Clocks
----------

The clocks of each mode are listed below.

=========== ====== ========== ===============================================
Clock       Mode   Period     Reaches
=========== ====== ========== ===============================================
clk_core    func   0.909 ns   partitions, staging macros, top logic
clk_ring    func   10 ns      the configuration ring only, asynchronous
both        shift  10 ns      every scan flop, ``scan_en`` high
=========== ====== ========== ===============================================

``clk_core`` enters at the south edge and is balanced at the top to the four
partition clock pins, the twelve staging macros and the top's flops. The
insertion delay must be at most 600 ps to every flop and macro, with skew
within 100 ps over the whole tile, the partitions' own trees included. This is
required because neighbouring tiles time their link registers to the same
arrival. The planned split is 250 ps for the top trunk, 250 ps for the
partition tree and 100 ps of margin. Clock gates are ICG cells with their test
enable on ``scan_en``.

7.2 Resets
----------

Each reset asserts asynchronously at its pin, is synchronized into its own
domain by ``are_reset_sync`` and is applied synchronously. A reset pulse
lasts at least one cycle of its domain's clock (0.909 ns for ``rst_core_n``,
10 ns for ``rst_ring_n``). A shorter ring reset that ends just before a
``clk_ring`` edge can clear the load request and leave ring registers 0 to 7
holding the committed configuration instead of zero; the core-side copy is
then unchanged. ASAP7 scan flops have no asynchronous reset.
The partition receives the core reset as a synchronous input and registers it
before use. A reset of one domain alone does what the table shows.

============== =================================================================
Reset          Effect
============== =================================================================
core alone     ``up_out`` low, lanes, switch, queues, tracker, counters and
               credits flushed, every context FREE, configuration copy kept
ring alone     ring registers and a pending load cleared, traffic unaffected,
               core-side copy kept or at worst loaded with the whole committed
               configuration
both together  also clears the core-side copy, so every link is disabled
               (overlap as in the ARE Tile Interface, section 7.3)
============== =================================================================

A ring reset clears the load request at its first ``clk_ring`` edge, and ring
registers 0 to 7 once the request has been low for one ``clk_ring`` cycle.
The core can still see the request for up to three ``clk_core`` cycles after
it falls (two synchronizer stages and the load decision, about 2.7 ns against
the 10 ns ring cycle), and a load in that time copies registers 0 to 7 while
they still hold the committed configuration. The worst case of a ring reset during a pending load is
therefore a load of the whole committed configuration, and the copy never
takes cleared or partly cleared registers.

No port accepts a transfer while the logic behind it is in reset. The link
outputs ``tx_valid``, ``rx_credit`` and ``up_out`` are held low in reset and
while ``scan_en`` is high. After a core reset ``up_out`` is held low for the
hold-down given in the ARE Tile Interface, section 9. The behaviour of each
port is given in that document.

7.3 Timing targets
------------------

The timing targets are listed below. Port budgets count from the mean clock
arrival.

============================= ==================================================
Target                        Value
============================= ==================================================
setup                         SS with 5% OCV
hold                          SS and FF
clock uncertainty             30 ps setup, 8 ps hold
link ports (``lnk_``)         450 ps in and out, 429 ps left inside
tile-memory ports (``tm_``)   320 ps in and out, 559 ps left inside
ring ports (``ring_``)        4 ns
scan ports in ``shift``       4 ns
SLVT cells                    at most 28%
============================= ==================================================

The SRAM read cycle (cycle 4 in section 5) leaves about 550 ps after the
derated clock to output for the bank mux, the crossbar and the wire to the
read register. In cycle 2 the operand request runs from the partition's output
register through the slot translation and group select to the request
register at the centre. In cycle 3 that register drives the address and enable
up to 300 um to the macros in the corner pockets. The placed timing of both
paths at SS is checked. The stream runs from one partition's output register
through the switch to another partition's input register in one cycle.

7.4 Configuration
-----------------

The lanes read a core-side copy of the configuration. The copy is loaded from
the ring registers through a four-phase handshake only while every context is
FREE or OPEN, so a ring write or a ring reset never changes a lane's role
under traffic. The fields of each lane are ``link_enable``,
``add_phase``, ``position``, ``origin``, ``turn_target`` and ``pass_count``.
Their encoding is given in the ARE Tile Interface document.

8 Test
======

The design has full scan, with chains kept inside one clock domain. Each
partition has eight chains. The top has seven ``clk_core`` chains and one
``clk_ring`` chain, so the tile has 40 scan inputs and 40 scan outputs. Scan
shift runs at 100 MHz in mode ``shift``. In ``shift`` the link outputs are
held low, so a neighbour in ``func`` never counts a scan pattern as a flit or
a credit.

9 Floorplan
===========

9.1 Outline
-----------

An ASAP7 partition may be mirrored but never rotated, because the FinFET gates
keep one direction across the die. Four square partitions centred on their
edges would overlap at the corners, so they are placed as a pinwheel around a
central square. The first estimates are a partition of about 90 x 90 um and a
die of about 234 x 234 um, both at 53% starting utilization. They rest on
about 20,000 cells and 4,300 flops per partition and are fixed from the first
synthesis. The die is square at the mesh pitch and is frozen with the RTL.

Each partition is shifted along its edge by a quarter of its side P, 22.5 um.
This puts the centre of the right half of its top edge, where the link pins
sit, on the centre line of the die edge. The partition then clears the next
one by a channel c when the die side is 2.5 P + 2c, which is 234 um for
P = 90 um and c = 4.5 um. The centre square is 0.5 P + 2c = 54 um wide, and
the corner pockets are 49.5 x 94.5 um. Channels are at most 12 um. The
first-estimate places follow.

========== =========== =============== ===============
Instance   Orientation x (um)          y (um)
========== =========== =============== ===============
u_port_n   R0          49.5 to 139.5   144 to 234
u_port_e   MX          144 to 234      94.5 to 184.5
u_port_s   R180        94.5 to 184.5   0 to 90
u_port_w   MY          0 to 90         49.5 to 139.5
========== =========== =============== ===============

The first synthesis replaced these estimates. A partition holds about 25,900
placed cells and 7,374 flops (run record tile_place_operand_path), so its
outline at 53% is 106.11 um square. The channels are widened to 11.7 to
11.8 um, so that repeaters can be placed in them, and each partition stands a
port band of 5.13 um in from the core edge. The pinwheel then needs a core of
298.93 um and the die is 301.32 um square, against 259.63 um by area alone.
The top's own cells and macros fill 30.1% of the area outside the partitions
at placement, below the 53% starting target, because the pinwheel and not the
top's area sets the die.

Every top-level port that switches must meet a buffer or a pad, and a link
port would otherwise meet a partition pin. The port band holds these buffers
between each partition's outer edge and the die edge. It is the partition
halo of 2.16 um and eleven rows of 0.27 um. The n and s links bring 296 pins out
on 12.6 um of edge, and nine rows hold a BUFx2 with its placement padding
(0.378 um) for each of them within 25 um at half density. In the e and w
bands the rows run across the band and are about 2.5 um long, and each row
holds the buffers of the two or three pins level with it. The bands add
10.26 um to the die side. Nine rows would be enough for the buffers, but
they left u_port_s's inner pins across the edge of one of the detailed
router's boxes of seven gcells (3.99 um), where the router found no path to
them. With eleven rows every partition pin lies at least 0.15 um inside a
box, which the floorplan stage checks. The placed outlines follow.

========== =========== ================== ==================
Instance   Orientation x (um)             y (um)
========== =========== ================== ==================
u_port_n   R0          71.136 to 177.246  189.000 to 295.110
u_port_e   MX          188.928 to 295.038 124.132 to 230.242
u_port_s   R180        124.128 to 230.238 6.210 to 112.320
u_port_w   MY          6.228 to 112.338   71.077 to 177.187
========== =========== ================== ==================

In the placed top the n and s inner pins reach 11.7 um into the centre
square, and the e and w link pins lie 26.5 to 39.2 um from their die edges.

The centre square (x and y from 112.3 to 189.0 um as placed) holds the switch, the operand
request registers, the crossbar and its read registers. The four corner
pockets hold the staging macros, the tracker, the tile-memory ports and the
ring logic. Each link's pins are centred on its own die edge. The tile-memory
ports and the ring sit on the south edge beside the south link, in the two
south pockets.

9.2 Pins
--------

The partition master has its link pins on its top edge in the right half and
its inner pins on its bottom edge in the left half. Mirroring keeps
horizontal edges horizontal, so each instance carries both groups on
horizontal edges, as the following table shows.

========== ================================ ========================================
Instance   Link pins                        Inner pins
========== ================================ ========================================
u_port_n   y 234, x 94.5 to 139.5           y 144, x 49.5 to 94.5
u_port_e   y 94.5, x 189 to 234             y 184.5, x 144 to 189
u_port_s   y 0, x 94.5 to 139.5             y 90, x 139.5 to 184.5
u_port_w   y 139.5, x 0 to 45               y 49.5, x 45 to 90
========== ================================ ========================================

The right half of the n and s top edges is centred on x = 117 um, so their
link pins lie on the die edge, centred on it. Their inner pins lie on the line
of the centre square's top and bottom sides, along the n-w and s-e channels,
and reach 4.5 um into the centre square. The n and s inner wires therefore
reach the centre square within 40.5 um, along the channel or over the
neighbouring partition on M6 and M7.

Mirroring cannot turn an edge by 90 degrees, so e and w have their link pins on
a horizontal edge, within 45 um of their die edge and 22.5 um from the link's
centre line. Their link wires run about 45 um over the partition on M6 and
M7. The e and w inner pins land at the pocket end of the n-e and s-w
channels, 40.5 um from the centre square, and their wires also cross a
partition on M6 and M7. Putting the inner pins in the right half instead
would place the n and s pins directly on the centre square but move the e and
w pins 45 um further out, to the outer corners. The wire length of each
interface is measured at top placement.

The table gives the planned half-edge strips. In the implementation the inner
pins are spread over the whole bottom edge of the partition (about 8.5 pins a
micron), and the partial bank stands off that edge. Packed into the left half
at 23 pins a micron, about 600 wires of each n and s strip left through a
12 um channel mouth, and the top's detailed router did not converge there. A
placement of the top against spread pins had 14 congestion markers in place
of 90 (run record of the pin plan trial).

9.3 Macros
----------

The twelve staging macros are placed four, four, two and two in the corner
pockets, four in each of two opposite pockets and two in each of the others,
with their pins toward the centre square. Each partition places its own two
partial-bank macros.

9.4 Routing and power
---------------------

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry the
power grid from the bump feed points, which are the power sources of the top.
Static IR drop must be at most 3% per rail. Because the drops of the two
levels add, the limit is shared as 2% for the top and 1% for the partition.
Each macro counts 4 mW, which is 80 mW for the 20 macros.

10 Sizes and margins
====================

10.1 Chunk geometry
-------------------

The 9-bit word index gives 512 words per context and tile. The 32 slices of 16
words give one slice to each tile of a 32-tile line, and the 5-bit sub-slice
index gives one sub-slice to each tile in phase 2.

A line forms a ring of 64 positions, and a chain runs from the owner's
successor to the owner over 62 hops. It reads staging once in every tile and
passes 31 passing lanes. In each tile the phase-1 adder therefore reads
512 words, which are 496 adds of arriving flits and 16 originations, so every
staged word is read exactly once. Each passing position is skipped by the 16
chains of one slice, so a passing lane carries 512 - 16 = 496 phase-1 flits per
context. Phase 2 has 32 chains of one flit each, which gives 31 adds and
1 origination in each tile and 31 flits through each passing lane. Every
operand word is read twice, once for each of its sub-slices.

Each link direction carries 512 x 62 / 64 = 496 phase-1 flits of one set type
and 32 x 62 / 64 = 31 phase-2 flits of the other, 527 flits per pair of
contexts. A hop takes 12 cycles without contention, so a chain crosses its line
in about 760 cycles.

10.2 Credit loops
-----------------

In the link handshake (ARE Tile Interface, section 4.2), a credit used with a
flit in cycle 0 is returned by the receiver in cycle 2, reaches the sender's
input register in cycle 3 and launches the next flit in cycle 4. The loop is
four cycles, so four phase-1 credits keep one flit per cycle on the link.
Phase 2 has two credits, which allow half the line rate, and it needs 31 of
527 flits (5.9%).

10.3 Transmit queue
-------------------

A place in the opposite transmit queue is reserved at issue and returned by a
one-cycle credit pulse when the flit leaves the queue. The pulse is registered
at the partition output, crosses the switch without a register, and is
registered at the reserving partition's input and in the lane's place counter.
The loop is traced below.

====== ================================================================
Cycle  Step
====== ================================================================
1      flit issued, place reserved
11     flit leaves the queue into the transmit output register
12     credit pulse at the opposite partition's output
13     credit pulse in the lane's partition input register
14     place counter loaded, place counted free
15     place reserved again
====== ================================================================

A place is held for 14 cycles, so 14 phase-1 places let a lane forward one
flit per cycle without a stall. An origination needs one place more than a
forwarded flit (bubble rule, section 4), so the phase-1 queue has 15 places
(``TXQ_P1_DEPTH``) and originations also issue back to back. With 14 places
the pipeline model finds a run of originations stalled (section 11.1). The
phase-2 queue has two places, enough for 2 / 14 = 14% of the line rate
against the 5.9% needed, and the bubble rule lets an origination use it only
when both are free.

10.4 Turn pool
--------------

A turned sum holds a place in the turn pool of the target bank from issue
until its bank write. That loop is also 14 cycles (issue in cycle 1, bank write
in cycle 11, credit pulse through the same three registers). The 16 sums that
end in a tile belong to the 16 chains of its slice. The successor originates
them between forwarded flits, one every second cycle, and order is kept along
the line, so they arrive about two cycles apart. Seven places cover the
14-cycle loop at that rate, and the pool has eight, one to spare.

A sum that finds the pool full waits at the head of the elastic buffer and
stops the link behind it. The design values below count the stall cycles per
context at the owning lane, against the 527 cycles that each link direction
needs per pair of contexts.

========== ========================== ==========================
Pool       Sums 2 cycles apart        Sums back to back
========== ========================== ==========================
8 places   0                          6 (1.1%)
6 places   4 (0.8%)                   16 (3.0%)
4 places   18 (3.4%)                  30 (5.7%)
2 places   70 (13.3%)                 84 (15.9%)
========== ========================== ==========================

The result pool has two places, because a bank takes one result per context.

10.5 Partial bank
-----------------

A partial bank holds 256 words. The lower 128 form 8 operand regions of 16
words, one owned slice each. A context uses region c[3:1] in the bank of its
set type's phase-2 adder, since that bank holds only one set type. Contexts
equal modulo 16 share a region, so at most 8 contexts of each set type hold
operands in a tile at once. This is more than staging allows in flight
(section 10.6). The upper 128 words hold one result word per context number,
which covers the 7-bit context for any accepted ``TRACKER_CONTEXTS``. The
operand bank takes 16 turn writes and 32 operand reads per context, and the
result bank one result write and one read-back.

10.6 Staging
------------

Each group has three banks of 256 words, which are 48 slots of 16 words. A
context needs 32 slots, two thirds of the group. Each slice s first takes a
place p = 16 u + s[3:0], whose half u is bit 3 of s[4:1] + h (4 bits), so the
two slices of a beat keep one pair. Context c uses third j = (c >> 1) mod 3 for places 0 to 15 and
the next third for places 16 to 31, so the contexts of a group, which step by
2, rotate through the thirds. The next context of a group can stage its places
16 to 31 in the third that the context before last has left. It stages its
places 0 to 15 slot by slot as the current context's places 16 to 31 are read,
because a slot is free again after its 16th read. A group therefore holds one
context in use and half of the next one.

The rotation h follows the ``origin`` o and ``position`` of the group's
phase-1 adder, and is 0 for a group without one. An adder at position o + 1
reads a context's slices in line order from o down to o + 1, and then
h = ~((o - 1) >> 1) (4 bits). Any other adder reads from o up to o - 1, and
then h = (8 - ((o + 1) >> 1)) mod 16. Either way the 16 slices read first lie
at places 16 to 31 (the ARE Tile Bank Map, section 1.3), so the next context
stages as early at every origin as at origin 31. The half of each pair is
registered from the core-side copy and held while the group has a context
that is not FREE or being opened, so every beat and read of a context use one
map.

Slot q = (16 j + p) mod 48 of place p takes rows 16 (q div 3) to
16 (q div 3) + 15, and word i of the slice lies in bank (j + p + i) mod 3,
which is (q + i) mod 3. Consecutive words of a slice therefore rotate over the
three banks, so a chain whose 16 words arrive back to back reads each bank one
cycle in three and leaves the other two cycles to the write queue. An ingest
beat writes word i of slices 2m and 2m + 1, which lie in adjacent slots and so
in two different banks.

10.7 Throughput and ingest
--------------------------

The line rate is 4 ports x 128 bits x 1.1 GHz = 563.2 Gb/s of FP32 payload in
each direction. The sustained workload must reach 90% of it, 506.9 Gb/s, with
ingest running. Throughput is stated for 64 contexts.

The phase-1 adder issues 496 arriving flits and 16 originations in phase 1 and
31 passed flits in phase 2, 543 issues for 527 link flits. At one issue per
cycle a link can reach at most 527 / 543 = 97.1% of the line rate, which is
above the 90% target.

Ingest delivers 256 bits per cycle, two words. At the line rate the two groups
consume 2 x 512 words per 527 cycles, 1.94 words per cycle. At the 90% target
they consume 1.75 words per cycle, 87% of the ingest port, so the port can
stand still for only 13% of the time. A beat that waits for its slots holds
the port for both groups, and the workload run reports the ingest rate. A
staging bank serves about 0.29 lane reads and 0.29 ingest writes per cycle at
the target, and the write queues absorb bursts of one group's beats.

11 Verification
===============

A reference model of the tile at flit level, bit-exact in FP32, gives the
expected values of the self-checking testbench. The testbench drives the four
links as neighbour tiles, ingest, read-back and the ring. It measures the
forward latency without contention and the sustained payload with ingest
running, and its workload gives the activity for power. The runs and checks
that cover each finding of the design review are listed in the ARE Tile
Design Review.

11.1 Protocol model
-------------------

Two Murphi models of the protocol are checked with rumur by ``make model``.
The link model holds one link direction with both classes, link-up, and a core
reset of either tile in any cycle. The pipeline model holds one tile with both
lines looped back at its own ports and steps the four lanes cycle by cycle
through the 10 stages from issue, the 3 credit-return registers and the link
registers. Its state contains the credit counters, the transmit-queue and
write-queue places and the release bits. The runs and their state counts are
listed below.

============== ================================================== =========
Run            Size                                               States
============== ================================================== =========
link           one direction, two classes, reset of either tile   25,702
pipeline mesh  2 contexts, 2 words per phase on both lines, early 1,165,893
               phase-2 flits on both dimensions (the DR-1 case)
pipeline fill  row line, 12 chains of 3 adds, phase-1 queue cut   562
               to 2 places so that the ring can fill
pipeline rate  row line, 16 originations back to back             147
============== ================================================== =========

The link run takes 1 s and the mesh run 78 s. The link model checks that the
receive buffer never overflows, that the sender's credits never exceed the
buffer and equal it while the link is up, and that no flit or credit from
before a reset is accepted. It also checks that no flit is lost, duplicated or
reordered, that the link restarts empty, and that four credits carry one flit
per cycle. The pipeline model checks that every queue place has exactly one
owner, that every operand is added exactly once, that no phase-2 add reads a
sum that has not been written, that order within a class is kept, and that the
tile never deadlocks.

Each check is seen to fail on a broken copy of a model, and
``make model-broken`` requires every copy to stop with its own failure. The
copies are listed below.

========================================== ====================================
Broken copy                                Failure reported
========================================== ====================================
3 phase-2 credits for 2 entries (link)     credits exceed the receive buffer
hold-down of 2 cycles (link)               stale flit accepted after link-up
originations need one place, bubble rule   deadlock
off (fill)
phase-1 queue of 14 places (rate)          phase-1 transmit queue too shallow
phase-2 flits do not wait for release      phase-2 operand read before its
(mesh)                                     phase-1 sum
========================================== ====================================

The models settled the following rules, which the design follows:

1. A credit counter is zero unless ``up_out`` and the registered ``up_in`` are
   both high, and it loads full at the end of the first cycle in which both
   are high. The registered ``up_in`` resets to 0.
2. A credit that arrives while the registered ``up_in`` is low is a protocol
   error. The pipelines of the two tiles have equal depth, which rules it out.
3. The hold-down of ``up_out`` after reset must be at least 3 cycles. The
   design's hold-down, and what ``scan_en`` does to the link, are given in the
   ARE Tile Interface, sections 9 and 4.3.
4. The receive input register bypasses the buffer only when the buffer of its
   class is empty.
5. A flit that turns or ends reserves only a write-queue place.
6. A flit that reaches the opposite partition is launched in the same cycle
   when its queue is empty and a credit is free. Its place returns through
   three registers, which gives the 14-cycle loop and 15 phase-1 places
   (section 10.3).
7. The issue order between the classes and the originations of a lane is free,
   and the transmitter alternates the classes.

The pipeline tile stands for a line of mirror-image tiles, so only the
neighbour's release is an independent input. Links are always up in the
pipeline model. Slot reuse and flits for free slots, staging and ingest,
read-back, the ring configuration, loss reporting and data values are not
modelled. The fill and rate sizes cover the row line only. A mesh size with
the phase-2 buffers full at the same time was run by hand in 205 s. It is left
out of ``make model`` because it is too close to the limit of 5 minutes per
run.

11.2 Cases from the models
--------------------------

Each failure of a broken model is repeated as a testbench case at the tile
ports, inside the run named. The cases are listed below.

+--------------------------+----------------------------------------+----------------------------------------+
| Case                     | Stimulus at the ports                  | Expected result                        |
+==========================+========================================+========================================+
| Credit overfill after    | ``up_in`` of one port lowered and      | At most 4 phase-1 and 2 phase-2 flits  |
| link-up                  | raised with flits in flight, and no    | on ``tx_valid`` of that port until the |
| (``+test=link_flap``)    | ``tx_credit`` returned after the link  | first credit is returned               |
|                          | is up again                            |                                        |
+--------------------------+----------------------------------------+----------------------------------------+
| One-cycle reset in       | ``rst_core_n`` low for one cycle while | The flits before ``up_out`` rises are  |
| mid-traffic              | every link carries traffic. A          | dropped with no ``rx_credit``. The     |
| (``+test=core_reset``)   | neighbour drives a flit in every cycle | transfer in the first up cycle is      |
|                          | until ``up_out`` rises                 | accepted                               |
+--------------------------+----------------------------------------+----------------------------------------+
| Bubble with credits      | Outgoing phase-1 ``tx_credit`` of one  | The started context does not           |
| withheld                 | port withheld until one queue place is | originate, the forwarded flit issues   |
| (``+test=backpressure``) | left, then START of a context that the | and returns its ``rx_credit``, and all |
|                          | lane originates and one more phase-1   | flits drain in order when the credits  |
|                          | flit to forward                        | return                                 |
+--------------------------+----------------------------------------+----------------------------------------+
| Sustained rate           | Workload with every credit returned    | ``tx_valid`` of every port is high for |
| (``+test=workload``)     | promptly                               | 16 or more consecutive cycles          |
+--------------------------+----------------------------------------+----------------------------------------+
| Early phase-2 flit       | A phase-2 flit of a staged context     | No phase-2 ``rx_credit`` for it before |
| (``+test=phase2_wait``)  | that is not released, at the lane that | the context is released, while         |
|                          | adds phase 2, with phase-1 flits on    | phase-1 ``rx_credit`` keeps one flit   |
|                          | the same port in every cycle           | per cycle                              |
+--------------------------+----------------------------------------+----------------------------------------+
