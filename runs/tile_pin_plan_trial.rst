=======================================================
Run record: are_tile placement against moved inner pins
=======================================================

1 Question
==========

The detailed router's report after its last pass of route 2 (tile_route)
lists 28,293 violations (its log counted 31,437), and they are not spread
over the die. In
10 um squares, one square at the south edge (x 100 to 110 um, y 0 to 10 um)
holds 3,932 of them, and the squares in front of u_port_s's inner pins, where
the channel between u_port_s and u_port_e meets the centre square (x 140 to
210 um, y 100 to 130 um), hold 16,966. The nets named most there are the
forward stream and the turned sums of the switch (``forward_flit``: 2,339,
``turn_data``: 1,840 in the 20 x 20 um square at x 170, y 100).

.. code-block:: text

   violations of the route 2 report in 30 um squares (x across, y up)
   y 270      0     0     0     0     0     0     0     0     0     0
   y 240      0     0     0     0     0     0     2    21     0     0
   y 210      0     0     0     0     0     0    24    28     0     0
   y 180      0     0     0    22    21    18     0     0     0     0
   y 150    241    37     0   230   434   180     1     0     0     0
   y 120      0     0     0     2  1408  4042   282     0     0     1
   y  90      0     0     0   902  1437  6116  6141   108     1     0
   y  60      0   185   813  1218     0     0     0     0     0     0
   y  30      0     0    86    49     0     0     0    10     0     0
   y   0      0     0     1  4204    15     9     0     4     0     0

The partition has 878 inner pins on its bottom edge between x 15.46 and
53.02 um, 23 pins a micron on M3 and M5 at two tracks. On the top, the n and
s copies put about 26 um of that strip in the dead-end channels between n and
w and between s and e, and only 11.7 um in front of the centre square, so
about 600 wires of each strip leave through a 12 um channel mouth. The
question was whether moving the strip, which needs a new partition run,
would clear these places, judged at the top's placement before the partition
is implemented.

The south-edge square is a different cause: 256 ``tm_in_*`` pins and the
scan pins stand there at two tracks, between the south-west staging macros
and u_port_s.

2 Runs
======

Two copies of the checkout at 9b97a03, each with its own build folder, the
top's synthesized netlist and the partition's route 3 views, with the
partition's abstract replaced by a copy whose inner pins were moved by
``scripts/trial_inner_pins.py``. The top's floorplan, grid and placement
stages then ran unchanged (4 threads each), and placement's congestion
estimate (global routing with 10 rip-up rounds) was read. The pins keep the
partition floorplan's order, first pattern at the low end.

======== =========================================== ====================
Trial    Inner pins on the partition's bottom edge   Command
======== =========================================== ====================
A        x 41.3 to 104.5 um (14 pins a micron)       ``... 41.3 104.5 2``
B        x 1.5 to 104.5 um (8.5 pins a micron)       ``... 1.5 104.5 2``
======== =========================================== ====================

In A the n and s strips stand wholly in front of the centre square, and the
e and w strips move further into their pockets. In B every copy's strip runs
the length of its edge, and the n and s strips reach 39.8 um into the
channels. Either plan needs the partition's macros raised off its bottom
edge, since they stand at x 87 to 104 um there now.

3 Result
========

============================= ============ ============ ============
Figure at placement           Route 2      Trial A      Trial B
============================= ============ ============ ============
Congestion markers            90           32           14
Overflow, sum over markers    134          32           14
Setup WNS, ideal clocks (ps)  -212.4       -136.2       -70.2
Setup TNS (ps)                -1,908.7     -9,260.3     -7,606.3
Hold WNS (ps)                 -15.1        -14.2        -14.0
HPWL after placement (um)     880,499      922,397      901,259
Design area (um2)             58,027       58,049       58,038
============================= ============ ============ ============

The markers of route 2 lie in front of u_port_s's strip (x 180 to 210 um,
y 90 to 150 um: 83 of the 134 overflow) and along the south-west pocket
(x 90 to 150 um, y 30 to 90 um). In both trials the first group is gone; in
B only 14 single-track overflows over u_port_s remain (x 120 to 150 um,
y 30 to 60 um). The tracker ports grow longest in both trials (mean 163.5
and 168.2 um against 134.4 um), which raises the setup TNS while the worst
path improves.

The trials ran no clock tree and no routing, and the placement estimate
does not model the pin access that the detailed router failed at; they show
that the overflow at the strip's mouth follows from where the strip stands,
not that the detailed router would converge.

4 Decision
==========

Plan B goes into the next partition run: the inner pins spread over the
partition's bottom edge, the bank's two macros raised off that edge, and
the top's south-edge pins (``tm_in_*``, scan) at a wider spacing. It changes
the partition's floorplan and therefore the views, so the partition and then
the top run again from their floorplans. Not made in this record: no
partition or top run with the new plan exists yet.
