=====================================================================
Run record: top grid over the partitions, and wider partition straps
=====================================================================

1 Cause
=======

Sign-off's drop analysis hangs each partition copy's current on the middle
of each of its M5 supply pins, straps of 0.12 um every 5.4 um, so the whole
current of a copy enters along one line across it. Route 4's sign-off read
5.10% on VDD at u_port_e and 4.83% on VSS at u_port_w, against 2%. In
copies of sign-off's drop script, cutting one layer's resistance tenfold
took the worst VDD figure to 1.95% for M5, and to 4.70% and 4.02% for M6 and
M7, so the run along the partition's M5 straps to the nearest M6 strap is
the main term.

One M6 strap pair along the line of injection in each partition did not
help (4.75% and 4.94%): the current then had to spread from that one pair
through the top's M6 and M7.

2 Trials
========

Every trial rebuilt the top's supply wiring on a copy of a database with a
variant of the grid stage's commands and ran sign-off's drop scripts on it,
with the instance powers of that database. The figures are estimates. The
wider partition straps were tried by widening the partition's supply pins
in the copy's abstract, without a partition run.

========================================== ============ ============ ==========
Grid (route 4's final layout)              VDD          VSS          M6 signal
                                                                     segments
                                                                     overlapped
========================================== ============ ============ ==========
Route 4's grid                             5.10%        4.83%        0
Partition straps 0.48 um                   3.12%        2.71%        0
The same with a gap strap on M8 and M9     2.91%        2.46%        1
The same with M6 at 5.4 um over the        1.74%        1.99%        551
partitions and staging macros
M6 and M7 at 2.7 um (route 5's trial)      1.48%        1.54%        1,427 (and
                                                                     2,332 on M7)
========================================== ============ ============ ==========

On route 5's tree (die 300.24 um), with the bump array of that die, the
grid of the last row but one read as follows.

========================================== ============ ============
Grid (route 5's tree)                      VDD          VSS
========================================== ============ ============
M6 at 5.4 um, gap straps, 0.12 um straps   2.93%        3.15%
The same with 0.408 um partition straps    1.82%        1.95%
The same with the M6 straps cut back over  1.82%        1.95%
the partition edges
========================================== ============ ============

With 0.408 um straps the worst points are the corner staging macros
(u_bank_g0_b1_hi 1.82% on VDD, u_bank_g1_b1_hi 1.95% on VSS), and the
partitions read at most 1.67%. A global route of route 5's tree with this
grid read 907 overflowing edges and -58.4 ps of setup at SS, against 943
and -118.5 ps with the committed grid, so the added M6 straps cost no
routing there.

The partition's M5 width must be an odd multiple of 24 nm and at most
480 nm in the kit's rules, and the grid generator takes widths of 0.024 um
plus a multiple of 0.096 um, so 0.408 um is the widest strap both allow.

3 Partition with 0.408 um straps
================================

The partition was run from its floorplan with 0.408 um straps (and no other
change) in a build folder of its own at four threads. Up to the tree it
matched route 6: setup +0.4 ps and hold +10.0 ps after the tree, against
+1.5 ps and +10.0 ps. Its detailed router had more to repair.

=========================== ========== ==========
Detailed-route violations   Route 6    0.408 um
=========================== ========== ==========
After pass 0                14,183     18,247
After pass 1                1,993      4,721
After pass 2                1,305      4,410
=========================== ========== ==========

The run was stopped after pass 2 to free the machine, so it was neither
finished nor signed off. The wider straps take 16% of the partition's M5
tracks against 6%, and the router converges more slowly with them.

A second run added a step that draws every input buffer back to within
12 um of its pin after placement (379 buffers moved), to keep the top's
drivers off the partition's long input wires (partition_views, section 2).
Its tree read +0.2 ps and +10.0 ps, and its router's first pass left 18,685
violations. It was stopped there to free the machine.

4 Changes
=========

- The top's grid stage gives each partition and staging macro a grid of its
  own with M6 straps between the core straps (5.4 um), adds a gap strap on
  M8 and M9 between bump bundles, and cuts M6 straps back within 1 um of a
  partition's horizontal edges (commit a806ad0).
- The partition's straps stay at 0.12 um until a partition run with wider
  straps is routed and signed off.

5 Not done
==========

- No top run has been routed with the new grid. Its DRC, in particular the
  M6 straps' vias and the cut straps' ends, is unchecked.
- The drop figures are estimates from databases before routing, with the
  instance powers of those databases.
- The staging macros sit at 1.82% and 1.95% with the wider partition
  straps, which leaves little margin to the 2% limit.
