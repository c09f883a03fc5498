======================
ARE Tile Design Review
======================

1 Findings
==========

The architecture of the tile was reviewed against the requirements by working
concrete cases through it step by step. Each finding below is such a case
that fails, and its fix is part of the ARE Tile Specification. A serious
finding breaks the function, a throughput or latency target, or freedom from
deadlock. A minor finding has a local cause and a local fix.

The table gives each finding with its failing case, severity, fix or reason
for none, and the testbench run (``+test=NAME``), assertion, protocol model
(``make model``) or flow run that covers it. The cases named within a run are
those of the ARE Tile Specification, section 11.2.

+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| Finding            | Failing case                                   | Severity | Fix or reason for none                   | Covered by                      |
+====================+================================================+==========+==========================================+=================================+
| DR-1 Phase-1       | With one of four entries kept for phase 2,     | Serious  | Fixed. Phase 1 owns the four-entry       | - make model, pipeline mesh     |
| credits            | phase 1 has three credits in a four-cycle loop |          | buffer, phase 2 has its own two entries  |   (early phase-2 flits on both  |
|                    | and reaches 75% of line rate. With shared      |          | and credits, and the credit loop is      |   dimensions), and the copy     |
|                    | entries, early phase-2 flits on rows and       |          | exactly four cycles.                     |   whose phase-2 flits do not    |
|                    | columns can take the last free entries of two  |          |                                          |   wait for release              |
|                    | full phase-1 rings, and neither ring moves.    |          |                                          | - early phase-2 flit case in    |
|                    |                                                |          |                                          |   +test=phase2_wait             |
|                    |                                                |          |                                          | - +test=workload at 90% or      |
|                    |                                                |          |                                          |   more                          |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-2 Queue         | A link credit reserved at issue is held for 13 | Serious  | Fixed. Each partition has a transmit     | - make model, pipeline fill and |
| reservation loop   | to 17 cycles, so three credits give about 18%  |          | queue per class (15 and 2 places) that   |   rate, and the copies with the |
|                    | of line rate.                                  |          | the opposite lane reserves at issue. The |   bubble rule off and with 14   |
|                    |                                                |          | partition estimate grew to about         |   places                        |
|                    |                                                |          | 90 x 90 um.                              | - bubble case in                |
|                    |                                                |          |                                          |   +test=backpressure (no flit   |
|                    |                                                |          |                                          |   lost or duplicated)           |
|                    |                                                |          |                                          | - sustained-rate case in        |
|                    |                                                |          |                                          |   +test=workload                |
|                    |                                                |          |                                          | - placed area at first          |
|                    |                                                |          |                                          |   synthesis                     |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-3 Staging       | With a word-modulo-6 map both phase-1 adders   | Serious  | Fixed. Two bank groups of three banks,   | - are_staging assertion         |
| conflicts          | hit one bank about one cycle in six, and the   |          | each read by one lane only, so the lane  |   (operand read never refused)  |
|                    | loser has already left its buffer with no way  |          | read always wins. Ingest and             | - +test=workload reports        |
|                    | to stall. Ingest gets one word per cycle       |          | partial-bank writes are queued, reserved |   ingest rate and queue         |
|                    | against 1.94 needed.                           |          | at issue where a flit turns or ends.     |   occupancy                     |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-4 Context slot  | A tile that counted only phase-1 sums could    | Serious  | Fixed. States run to COMPLETE and        | - +test=slot_reuse              |
| reuse              | reopen a slot while a late phase-2 flit of the |          | read-back, a slot is reopened only after |   (back-to-back reuse, a stray  |
|                    | old context was still on its way, and the flit |          | every tile freed it, and a flit for a    |   flit for a free slot, drop    |
|                    | added into the new context. Read-back had no   |          | free slot is dropped and counted with    |   counter)                      |
|                    | sign that a result was final.                  |          | its credit returned.                     | - +test=abort_stale (old flits  |
|                    |                                                |          |                                          |   of an aborted and reopened    |
|                    |                                                |          |                                          |   context dropped and counted)  |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-5 Phase 1       | A chain reaches a tile that is still ingesting | Serious  | Fixed. A context becomes STAGED only     | - are_staging assertion (no     |
| before staging     | the context, so the lane reads an unwritten    |          | once every word is written into staging. |   read of an unwritten word)    |
|                    | word or holds the flit and blocks other        |          | START is taken only in STAGED, and       | - +test=workload starts         |
|                    | contexts.                                      |          | originations start only then.            |   contexts as early as the      |
|                    |                                                |          |                                          |   rules allow                   |
|                    |                                                |          |                                          | - +test=staged_write (not       |
|                    |                                                |          |                                          |   STAGED while its last word    |
|                    |                                                |          |                                          |   waits behind lane reads)      |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-6 Tag and bank  | Class, 64 to 80 contexts, chain owner and word | Serious  | Fixed. The class follows from the set    | - +test=workload checks every   |
| use                | index do not fit a 16-bit tag, and two of the  |          | type and the link. The tag is a 7-bit    |   owned element against the     |
|                    | four partial banks are never written.          |          | context and a 9-bit word, and phase-2    |   reference model at            |
|                    |                                                |          | results are written into the opposite    |   TRACKER_CONTEXTS 40, 64 and   |
|                    |                                                |          | bank.                                    |   80                            |
|                    |                                                |          |                                          | - coverage of writes into all   |
|                    |                                                |          |                                          |   four partial banks            |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-7 Core reset    | A neighbour that sent three flits just before  | Serious  | Fixed. Link-up handshake with zero       | - make model, link model (core  |
| and credits        | this tile's core reset never gets their        |          | credits while the peer is down, both     |   reset of either tile in any   |
|                    | credits back. A tile that resets its credits   |          | sides flushed and restarted empty with   |   cycle), and the copies with 3 |
|                    | to full overfills a neighbour that still holds |          | full credits, lost contexts flagged      |   phase-2 credits and with a    |
|                    | old flits.                                     |          | failed.                                  |   2-cycle hold-down             |
|                    |                                                |          |                                          | - one-cycle reset case in       |
|                    |                                                |          |                                          |   +test=core_reset              |
|                    |                                                |          |                                          | - credit overfill case in       |
|                    |                                                |          |                                          |   +test=link_flap               |
|                    |                                                |          |                                          | - an access in the first cycle  |
|                    |                                                |          |                                          |   after the reset or link-up in |
|                    |                                                |          |                                          |   both runs                     |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-8 Configuration | A ring write or ring reset changes the lane    | Serious  | Fixed. The lanes use a core-side copy,   | - +test=ring_reset              |
| under traffic      | roles while flits are in flight, a phase-1 sum |          | loaded only while every context is FREE  | - +test=ring_config (a write    |
|                    | is forwarded instead of turned, and its        |          | or OPEN. A ring reset clears ring        |   during traffic takes effect   |
|                    | context never completes.                       |          | registers 0 to 7 one ring cycle after    |   only when idle)               |
|                    |                                                |          | the load request, so the copy is kept or | - +test=ring_reset_load (ring   |
|                    |                                                |          | at worst takes the whole committed       |   reset during a pending load)  |
|                    |                                                |          | configuration, never cleared or mixed    |                                 |
|                    |                                                |          | registers.                               |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-9 Scan and link | In shift, tx_valid and rx_credit come from     | Minor    | Fixed. The link outputs are held low     | - Scan shift simulation         |
| outputs            | scan flops, and a neighbour in func counts     |          | while scan_en or reset is active.        |   through every chain, with     |
|                    | them.                                          |          |                                          |   the link outputs checked      |
|                    |                                                |          |                                          |   (make check-scan and          |
|                    |                                                |          |                                          |   check-scan-tile)              |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-10 In-place     | Two sub-slices share an operand word, so       | Minor    | Fixed. Results go to the opposite bank,  | - +test=workload element        |
| phase-2 write      | writing a result over its operand would        |          | and the adders add only the sub-slice's  |   checks                        |
|                    | destroy an operand that a later chain still    |          | elements.                                | - +test=fp_special (carried     |
|                    | reads.                                         |          |                                          |   elements bit-exact)           |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-11 Mirrored pin | Mirroring keeps the master's horizontal edges  | Minor    | Fixed in part. Link pins on the top edge | - Top placement, with the wire  |
| groups             | horizontal, so the e and w instances had both  |          | in the right half, inner pins on the     |   length of each interface      |
|                    | pin groups on the wrong edges, with about      |          | bottom edge, spread over all of it since |   measured                      |
|                    | 1,100 wires each over the partition.           |          | partition route 5 (ARE Tile              |                                 |
|                    |                                                |          | Specification, section 9.2), staging     |                                 |
|                    |                                                |          | macros 4, 4, 2 and 2 in the pockets. The |                                 |
|                    |                                                |          | e and w link wires still run about 45 um |                                 |
|                    |                                                |          | over the partition, and their inner pins |                                 |
|                    |                                                |          | sit 40.5 um from the centre square.      |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-12 Operand      | Registering both sides of every boundary adds  | Minor    | Fixed. The translated request is         | - Placed timing at SS of the    |
| request boundary   | a cycle to the operand path. Without a         |          | registered at the centre and drives the  |   request path, from the        |
|                    | register, the path from a partition through    |          | macro pins in the next cycle. The cycle  |   partition to the centre and   |
|                    | the slot translation to a corner pocket up to  |          | is paid for by removing the switch's     |   from the centre to the        |
|                    | 300 um away does not fit one cycle.            |          | stream register, so the forward latency  |   macro pins                    |
|                    |                                                |          | stays 12 cycles.                         |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-13 Start before | A row-first context staged in every tile of    | Serious  | Fixed in this specification by a module  | - +test=phase2_wait (phase-2    |
| the whole mesh     | row 0 is started there while row 1 still       |          | rule. A context is started only after    |   flits for a staged,           |
| staged             | ingests it. About 760 cycles later the phase-2 |          | every tile of the mesh has staged it.    |   unreleased context wait and   |
|                    | flits reach row 1, meet a free slot and are    |          |                                          |   are not dropped)              |
|                    | dropped, so their owners never complete.       |          |                                          |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-14 Free while   | A tile that has written its result and read    | Serious  | Fixed by pass counting. COMPLETE also    | - +test=slot_reuse (the last    |
| sums still pass    | its last operand is read back and freed while  |          | needs the configured number of PASS      |   pass arrives after the        |
|                    | another owner's phase-2 sum is still coming    |          | events (496 + 31 on a full line).        |   result write, and the         |
|                    | back through its passing lane, about 370       |          |                                          |   context stays RELEASED until  |
|                    | cycles later. The sum is dropped and its owner |          |                                          |   it does)                      |
|                    | never completes.                               |          |                                          |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-15 Start stuck  | With START on the ingest data port, the START  | Serious  | Fixed. Commands have their own channel,  | - +test=slot_reuse (START       |
| behind data        | waits behind a beat of the next context, which |          | whose ready is low only in reset.        |   taken while tm_in_ready is    |
|                    | waits for slots that only the started context  |          |                                          |   held low by a waiting beat)   |
|                    | frees, and the line hangs.                     |          |                                          |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-16 Staging      | A tile uses a context's words over about 760   | Serious  | Open. Each group puts the slice pairs    | - +test=slot_reuse (per-slot    |
| reuse over the     | cycles of ring delay. Half of the next context |          | that its phase-1 adder reads first in    |   reuse)                        |
| real ring delay    | reuses the space of slices that some tiles     |          | the half of its slots that the next      | - make -C tests/ring_delay      |
|                    | read last, so it is staged only about 760      |          | context reuses, by the adder's origin    |   sweep (every position, no     |
|                    | cycles later, and a link carries 527 flits in  |          | and read direction. With the full ring   |   line delay, 542.2 Gb/s)       |
|                    | that time, about 69% of line rate.             |          | delay of a 32-tile line (760 cycles) the | - make -C tests/ring_delay      |
|                    |                                                |          | worst position measures 393.0 Gb/s       |   sweep-ring, which fails at    |
|                    |                                                |          | received and sent, 69.8% of the line     |   393.0 Gb/s against            |
|                    |                                                |          | rate, against 506.9 Gb/s, because each   |   506.9 Gb/s, outside CI        |
|                    |                                                |          | staging group starts a context only      |                                 |
|                    |                                                |          | every 732 cycles.                        |                                 |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-17 Context lost | A core reset in one tile loses its part of a   | Serious  | Fixed. ABORT returns a context in any    | - +test=link_flap (failed       |
| by one tile's      | context. A distant tile that saw no link drop  |          | state to FREE and frees its staging, and |   flag, ABORT, slots freed,     |
| reset              | keeps about 300 staged words of that context   |          | the module sends it to every tile after  |   the context reopened and      |
|                    | for good, and its staging for the set type     |          | a failure. It also discards the          |   staged again)                 |
|                    | stops.                                         |          | unwritten beats of the context, ends its | - +test=ingest_abort and        |
|                    |                                                |          | origination jobs and makes its flits in  |   +test=ingest_held (beats      |
|                    |                                                |          | the tile stale, so a reopened context    |   taken before the ABORT        |
|                    |                                                |          | takes none of them.                      |   discarded and counted)        |
|                    |                                                |          |                                          | - +test=abort_origination (no   |
|                    |                                                |          |                                          |   origination later than 13     |
|                    |                                                |          |                                          |   cycles after the ABORT)       |
|                    |                                                |          |                                          | - +test=abort_stale (held flits |
|                    |                                                |          |                                          |   dropped, none added or        |
|                    |                                                |          |                                          |   forwarded after the reopen)   |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+
| DR-18 Phase-2 tag  | The two sub-slices of one operand word have    | Serious  | Fixed. In phase 2, word[4:0] is the      | - +test=phase2_wait (both       |
|                    | different owners but carried the same word     |          | sub-slice and word[8:5] is zero.         |   sub-slices of one word, a     |
|                    | tag, so a tile could take another tile's sum.  |          |                                          |   nonzero word[8:5] dropped     |
|                    |                                                |          |                                          |   and counted)                  |
|                    |                                                |          |                                          | - +test=workload element        |
|                    |                                                |          |                                          |   checks                        |
+--------------------+------------------------------------------------+----------+------------------------------------------+---------------------------------+


DR-16 stays open. In ``+test=ring_delay`` the testbench's neighbours send each
flit when its chain would reach the tile on a line of 32 tiles, so the last sum
of the tile's own slice arrives 760 cycles after START (62 hops of 12 cycles
and 16 words). The beats of each context are sent in the order in which the
tile frees their slots. ``make -C tests/ring_delay sweep-ring`` runs it at all
32 origins with the adders at position o + 1 and at o - 1. Each staging group
then starts a context about every 732 cycles, and the tile receives and sends
393.0 Gb/s at its worst position (origin 0, adders at o - 1) and 408.9 Gb/s at
its best, 69.8% to 72.6% of the line rate, against the specification's
506.9 Gb/s. A context holds its staging slots from ingest until its phase-1
reads, which span the line's delay, and a group has room for one context and
half of the next, so the line delay bounds the start rate. Without line delay
``make -C tests/ring_delay sweep`` reaches 542.2 Gb/s at every position, so the
shortfall comes from the ring delay. The neighbours return every credit at once
and START takes no time in the module, which both favour the design. Both
sweeps run outside the sign-off bench; the first is a landing step, and
``sweep-ring`` fails.
