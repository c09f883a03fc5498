=====================================================================
Run record: top route 6, first stages of the committed flow
=====================================================================

1 Run
=====

The top's stages from the floorplan to the route stage ran at ten threads
on commit bbed850's flow in a build folder of its own, with route 5's
synthesis netlist and route 6's partition with its views written from SPEF
(partition_views). The flow has the eleven-row port band (die 301.32 um),
the M6 straps over the partitions and macros, the cut-back straps at the
partition edges, and the tree aimed at the partition's 213.7 ps insertion.
The run was still in the detailed router's pass 1 when this record was
written, and it ends with the session.

2 Figures
=========

The table compares route 6 with route 5's first route stage, which ran on
the old views and the nine-row band.

=============================== ===================== =====================
Figure                          Route 5               Route 6
=============================== ===================== =====================
Die side                        300.24 um             301.32 um
Setup / hold at placement (SS)  -111.9 / -4.5 ps      -88.6 / -7.4 ps
Setup TNS at placement          -5,475.2 ps           -3,541.8 ps
Setup / hold after the tree     -17.1 / +7.2 ps       -48.4 / +10.0 ps
First global route overflow     943                   661
Setup at first global route     -118.5 ps             -92.8 ps
Second global route overflow    535                   814
Setup / hold at second route    -54.3 / -66.4 ps      -63.3 / -74.2 ps
Detailed router after pass 0    stopped (DRT-0255)    16,606 violations
=============================== ===================== =====================

Route 4's detailed router left 44,519 violations after pass 0. The tree
stage put the top's registers at 533.4 to 593.3 ps at SS (mean 546.5 ps),
and each partition pin within 6.5 ps of its 332.8 ps target, so that the
copies' registers sit on the top's mean with the 213.7 ps insertion. The
figures after the tree are read with the views written from SPEF, which
route 5's were not, so the two columns differ in their timing models as
well as in their layouts.

3 Not done
==========

- The detailed routing passes after pass 0, the ECO with its clock-feed
  step, the final stage and sign-off.
- The DRC of the new grid, and the drop on a routed layout.
- The partition with wider straps (tile_grid_partition_straps).
