==========================================================
Run record: workload throughput and staging bank map
==========================================================

1 Run
=====

``signoff run signoff/are_tile.toml --only design,bench`` with the ten
testbench runs, on commit a1e8777 and again on commit 00217c1.

2 Cause
=======

The workload run received and sent about 73% of line rate, below the
specification's 90%.

.. code-block:: text

   FIGURE rx_payload_gbps 408.7
   FIGURE tx_payload_gbps 408.0
   FIGURE ingest_beats_per_cycle 0.586
   FIGURE ingest_stall_cycles 1250

The first staging map put all 16 words of a slice into one bank. A chain's
words arrive back to back on a ring, so the adding lane read one bank for
16 cycles in a row, the lane's read always wins, and the ingest writes to
that bank waited in the two-entry bank queues until ``tm_in_ready`` fell.
The lanes then sat idle between contexts waiting for the next one to be
staged.

In the same runs ``link_flap`` and ``slot_reuse`` stopped on the staging
assertion that an operand read finds its words written. An ABORT compared
the owner of a slot pair that had already been freed by its last read, and
its clear took priority over another context's claim of that pair in the
same cycle.

3 Fix
=====

Word i of slot q now sits in bank (q + i) mod 3, which keeps the two words
of a beat in different banks and (bank, row) unique, and makes a lane
reading a slice visit each bank one cycle in three. The bank is computed
with residue logic on the word index. An ABORT now frees only pairs that
its context still holds, and a claim wins over a clear.

4 Result
========

The table compares the workload run (seed 1) before and after.

============================= ========== ==========
Figure                        Before     After
============================= ========== ==========
rx payload (Gb/s)             408.7      543.5
tx payload (Gb/s)             408.0      542.6
Ingest (beats per cycle)      0.586      0.780
Ingest stall cycles           1,250      178
Runs passing                  8 of 10    10 of 10
Cycle-2 path, ideal (ps)      845        641
============================= ========== ==========

The remaining 178 stall cycles all wait for a free slot pair, which is the
staging occupancy limit; the ingest port is busy in every cycle while data
is offered. The sustained run uses one tile with fast neighbours, so the
full ring delay of a 32-tile line is not exercised.
