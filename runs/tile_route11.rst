=====================================================================
Run record: route 11, both levels rebuilt on the mended RTL
=====================================================================

1 Design mends and their tests
==============================

Seven defects were mended in the RTL of both levels before this route.
Each has a bench test that fails on the RTL of commit 1bfec82, before the
mends, and passes on the RTL of this route. The six directed tests were
run one by one at commit 05cdc6b on both RTLs; at 1bfec82 they stop with
the messages below.

========================= ======================================= =============================================
Test                      Mend                                    At 1bfec82
========================= ======================================= =============================================
staged_write              STAGED once every word of the context   context 2 reads STAGED while 59 flits of the
                          is written (tracker drain, registered   burst on bank 0 are still to come, then the
                          write-queue check)                      write queue's assertion
ingest_abort              a beat is judged by its context's       context 4 reads STAGED with 255 beats of the
                          state in its transfer cycle             new incarnation written
ingest_held               an ABORT discards every held beat of    ingest errors 0, expected 1; context 1 reads
                          the context, in the port and the write  STAGED with 255 new beats
                          queues
abort_origination         an ABORT ends a begun origination job   15 originations leave late in the 4-cycle
                                                                  case, all 16 with the next context's words
abort_stale               flits of an aborted context held in     the three held flits are added into the
                          the tile are stale and dropped          reopened context and forwarded
ring_reset_load           a ring reset clears the load request a  the ABORT 3 cycles after the fall loads
                          ring cycle before registers 0 to 7      cleared registers and every up_out falls
========================= ======================================= =============================================

The sign-off bench allows 12 runs, so a run may now name several tests,
which run one after another from power-on with consecutive seeds. The six
tests run as ``+test=staged_write,ingest_abort,ingest_held +seed=21`` and
``+test=abort_origination,abort_stale,ring_reset_load +seed=24`` at both
levels. On the RTL of 1bfec82 both combined runs fail.

2 Throughput at every line position
===================================

``make -C tests/ring_delay sweep`` runs the bench's line tile at all 32
origins, with the phase-1 adders at position o + 1 (reading down from the
origin) and at o - 1 (reading up), without line delay, and fails if any
position is below 506.9 Gb/s received or sent. ``sweep-ring`` does the
same over the 760-cycle ring delay of a 32-tile line.

Before the mend the next context of a group staged its slices 0 to 15 in
the slots of the running context's slices 16 to 31, which for origins 14
to 30 hold the slices that the adder reads last. Each group now registers
one bit for each slice pair, which puts the 8 pairs that its phase-1
adder reads first in the upper half, whose slots the next context reuses
(ARE Tile Bank Map, section 1.3). A first version added a rotation to
the slice pair in every slot lookup. Its placement (section 3) missed
setup by 237 ps on the tile-memory input path to the write queues, so the
half is now a registered bit that the lookup selects.

================================== ======================= =======================
Sweep, seed 1                      Before (commit 542a270) After (commit f29930b)
================================== ======================= =======================
Worst position, no line delay      491.3 Gb/s received and 542.2 Gb/s received,
                                   sent (origin 16)        542.3 Gb/s sent
Positions below 506.9 Gb/s         32 of 64                0 of 64
Worst position, ring delay         not run                 393.0 Gb/s (origin 0,
                                                           adders at o - 1)
Best position, ring delay          not run                 411.6 Gb/s
================================== ======================= =======================

Before the mend the bench could not set the adders at o - 1, so its 64
runs are the 32 downward positions twice. Seeds 2 and 3 give the same
worst position without line delay. The sign-off workload run (default
configuration) reads 533.1 Gb/s received and 533.0 Gb/s sent (542.1 and
541.1 before the mend). Over the ring delay every position still misses,
because a context holds its slots from ingest until its phase-1 reads,
which span the line's delay, and each group starts a context only about
every 732 cycles (design review DR-16).

3 Floorplans
============

The mends add about 600 generic cells to the partition, whose floorplan
keeps the 53% start, so its die grows from 106.11 to 107.46 um (cell and
macro area 5,854.3 um2, core 105.30 um) and the top's from 301.32 to
304.56 um. The top's floorplan check that keeps every partition pin inside
one detailed-route box then failed on the first trial:

.. code-block:: text

   Error: 2_floorplan.tcl, 853 886 partition pins within 0.10 um of a
   detailed-route box edge, such as u_port_w/cfg_add_phase, ...

All 886 inner pins of u_port_w lay across the box edge at y = 71.82 um.
The floorplan now moves each copy in y by the least multiple of 9 nm, at
most 0.25 um, that clears its pins (commit 7313848). u_port_w moved by
-0.162 um, its channel to u_port_n widened from 11.745 to 11.907 um, and
the stage passed with every partition and macro pin reached.

Two placement trials of the top ran on the placed partition's views
(``PORT_VIEW_STAGE=4_place``), in a build of their own:

=============================== ======================= =======================
Figure at placement, SS         Rotation added in the   Halves as registered
                                lookup (commit 7313848) bits (commit f29930b)
=============================== ======================= =======================
Setup WNS                       -237.0 ps               -114.2 ps
Setup TNS                       -10,487.7 ps            -2,755.3 ps
Worst endpoints                 write-queue push and    write-queue push
                                tm_in entry registers   (-114.2 ps), beat row
                                                        registers (-74.3 ps),
                                                        the halves (-57.1 ps)
Cells (with taps)               32,044                  31,989
=============================== ======================= =======================

The worst path of the second trial starts at ``tm_in_beat[1]`` behind the
320 ps input delay, whose input buffer drives 27.0 fF with 172 ps of slew,
and runs through the slot lookup into the write queues. The halves'
registers miss because their inputs come from the configuration copy
across the die; they change only while the group is empty. Neither trial
went on to the tree stage here, whose timing repair took route 10's
placement from -97.7 ps to +20.0 ps.

4 Partition, route 11
=====================

``make port-final port-views THREADS=8`` ran from an empty build folder
on the mended partition RTL (commit 15deb72; the partition's RTL and flow
did not change after it). Its figures up to global route:

=============================== ======================= =======================
Figure                          Route 8                 Route 11
=============================== ======================= =======================
Die side                        106.11 um               107.46 um
Cells at placement, with taps   n/r                     26,841
Setup at SS, placement          n/r                     +23.5 ps
Setup at SS, tree               n/r                     -14.3 ps (TNS -48.9)
Setup at SS, global route       n/r                     -19.9 ps (TNS -57.3)
Global-route overflow           0                       0
Cells at global route           n/r                     30,644
=============================== ======================= =======================

Detailed routing, run to its default of 64 passes, left 16,279 violations
after the first pass, 880 after the fourth, 23 after the 17th and 7 after
the 30th. From the 36th to the 43rd pass 6 stayed: five shorts (one on M3,
four on M4) and one M4 spacing. Route 8's partition had none after its
eighth pass. The 44th pass had run for over 20 minutes when the run was
stopped at 14:48, to land the session, so no routed database or router
report was written and the six were not located. The next run should end
detailed routing at a bounded pass count, so that the router's report shows
where they lie.

5 Function checks
=================

``signoff run ... --only lock,design,bench,coverage,mutants`` at both
levels on the final RTL and bench (commit 0b93a4b):

============================ ======================== ========================
Item                         are_port                 are_tile
============================ ======================== ========================
Bench runs (12)              all pass                 all pass
Lines / branches covered     99.2% / 97.4%            99.5% / 98.3%
Mutants, all draw            27 of 30 (bar 26)        25 of 30 (bar 26)
Mutants, control draw        17 of 20                 18 of 20
============================ ======================== ========================

The mutant draw follows the RTL, so the mends brought new survivors at both
levels. The bench gained, beside the six tests of section 1: a swapped
configuration with contexts 24 to 31, a link drop with both phase-2
credits held, context 1's release held until its result is written, an
early phase-2 flit of context 20, turned sums held in the turn pool under
ABORTs of a near key, and port S alternating its two classes after both
credit kinds were withheld. Each was seen to catch its mutant in a bench
built on the single mutation. The tile's five survivors are listed with
their reasons in ``signoff/pending``. The forward read direction of the
staging halves is not reached by the sign-off bench (its configurations
put the adders at origin - 1), only by the line sweep.

6 CI
====

``.ci/run`` passed 7 of 7 steps from a clean clone at commit 88d0255 with
an empty HOME in 23 minutes, beside the partition's detailed route, and
again at commit 7afee6d in 22 minutes. The tile's bench step reads OPEN on
its pending mutants row.

7 Not run
=========

- The partition's ECO, final stage, views and sign-off, and the whole top
  flow on the routed partition, so neither level of the present RTL has a
  sign-off run. No ECO script or patch was written for these mends: the
  re-layout replaces route 8 and route 10 as a whole.
- ``make tile-views`` on a routed tile. The target was seen to stop with
  ``build/are_tile/8_final.odb build/are_tile/8_final.spef missing``.
- Flat timing, the whole-tile clock check, the IR-drop split, the SLVT
  count and the scan checks on the present RTL. ``make check-xprop`` was
  run on it and reads no unknown control output in 6,729 samples, and its
  failing input (the copy without the ``tm_in_cmd_ready`` reset) still
  fails with 63. ``make check-scan check-scan-test`` was run on the placed
  partition of route 11: all 8 chains shift (7,442 flops, 0 wrong bits),
  and the copy with one chain opened fails, as it must.
