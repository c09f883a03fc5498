===================================================================
Run record: are_tile placement, ingest, read cycle and reset nets
===================================================================

1 Run
=====

``make tile-place THREADS=8`` after the tracker and floorplan changes of
commit 4ee884a, with the partition views of the placed partition.

2 Cause
=======

Four families were left at -90.1 ps WNS.

.. code-block:: text

   ingest head_group -> beat registers        -90.1 ps  (28 endpoints)
   staging read (NW bank) -> operand register -71.3 ps  (11 endpoints)
   W operand request -> centre register       -22.6 ps  (3 endpoints)
   tm_out bank_wait -> context                -23.1 ps  (27 endpoints)

The ingest buffer chose its next head after the late beat-take decision,
about 600 ps of logic, then ran 50 um down the s-w channel. The N read
register sat beside N's pins, so the read cycle ran from the NW macro through
the SW bank mux to the centre and back to N. The reset synchronizers showed
689 ps of slew because synthesis drove 15 tie pins across the die from one
TIEHI cell, and repair_design leaves tie nets alone.

3 Fix
=====

The ingest buffer computes both possible next heads in advance and the late
decision only selects between them. Each group's operand read registers are
placed in a box beside its bank mux (group 1 in the SW pocket, group 0 in
NE) and held through global placement, so the long hop to a far partition
falls in the next cycle, which has 239.5 ps to spare. A fence made global
placement diverge (GPL-0305), and moving the registers after global
placement left the mux logic behind (-260 ps). Tie fan-out is repaired
before repair_design.

4 Result
========

The table gives the figures at SS with ideal clocks.

====================================== =========== ===========
Figure                                 Before      After
====================================== =========== ===========
WNS (ps)                               -90.1       -24.2
TNS (ps)                               -2,160      -56.1
Failing endpoints                      69          8
Hold at FF (ps)                        -19.2       -19.2
Worst slew (ps)                        689         351
Overflowing gcells (estimate)          5           76
====================================== =========== ===========

Still failing: the staging queue's write data into a group-0 macro
(-24.2 ps), the w-to-e stream (-10.5 to -2.6 ps) and an ingest register
loop (-1.4 ps). Overflow rose where the operand nets leave the register
boxes (south end of the s-w channel and the east side of the centre square),
so the box positions need tuning before routing. The partition views used
here predate the partition's last placement, so the top must be placed
again on the final views.
