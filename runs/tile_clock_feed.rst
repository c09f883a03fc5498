=====================================================================
Run record: partition clock feeds by chain, and the top's hot spots
=====================================================================

1 Runs
======

Partition route 6 again: ``make port-final THREADS=8`` and ``make
port-views THREADS=8`` from synthesis on an empty build folder, with the
flow of commit 7d1e383 (whose partition stages are those of route 6 and
whose view session is that of section 3), then ``make signoff-port``. It
reproduced route 6 (pin_plan_route): SIGNOFF PASS, 27 checks, setup
+9.879 ps, hold +5.138 ps, 28.834 mW, the figures in ``runs/signoff.csv``.

Placement trials on a copy of the checkout, with the top's synthesized
netlist and the partition's placement views (``VIEW_STAGE=4_place``), each
in a build folder of its own (section 2):

- the base: the top's floorplan, grid and placement stages unchanged;
- trial D: the same with four more placement density limits of 30%
  (section 2.2);
- a clock trial: the tree stage with the chains of section 3 at a buffer
  every 40 um.

Each placed trial was routed globally as the routing stage does (eight
rip-up rounds) and then by the detailed router's pass 0 alone, with
``detailed_route -droute_end_iter 0``, which takes about 30 minutes on
five threads; the pass-0 markers were counted in 30 um squares.

Top route 4: ``make tile-final THREADS=12`` from synthesis at commit
d116a7c (the chains of section 3.2 and the scan input release of section
3.3), on the views of the partition run above (section 4).

2 Where the top's router meets its violations
=============================================

2.1 Nets in the hot squares
---------------------------

Route 3's detailed router left most of its violations at u_port_s's inner
pin strip, in front of the centre square and where it runs on into the e-s
channel, and at the s-w channel's mouth (pin_plan_route, section 5.2). On
the base trial's first global route, the nets whose guides enter four of
those squares were counted by name, bit indices folded:

.. code-block:: text

   square (um)                  nets   most named
   s-w mouth  x 90-120 y 60-90  1,889  local 1,481; forward_flit 99;
                                       staging queue write data 89 and
                                       entry data 54; pb_rd_data 52;
                                       operand_data 38
   s strip    x 120-150 y 90-120 2,528 local 1,862; pb_rd_data 247;
                                       operand_data 82; turn_data 69;
                                       forward_flit 63; staging queue
                                       write data 58
   s strip    x 180-210 y 90-120 1,373 local 1,002; forward_flit 145;
                                       operand_data 71; staging queue
                                       write data 46 and address 24;
                                       turn_data 40
   n strip    x 150-180 y 180-210 1,356 local 974; forward_flit 159;
                                       turn_data 97; pb_rd_data 30

"Local" counts the nets that synthesis and repair named (``_NNNNN_`` and
``netNNNNN``), the logic placed in the square. Besides the switch's
streams, which every strip carries, the south half carries two buses that
the north half does not: the four 128-bit partial-bank read buses
(``pb_rd_data``) into the read-out register of u_tm_out, whose pins stand
on the south edge east of u_port_s, and the staging queues' write data from
the ingest port in the south-west pocket to the macros of staging group 0
in the north-east and south-east pockets. The n strip's square holds no
read-out or staging net among its most named.

2.2 Density limits in front of the strips (trial D)
---------------------------------------------------

Trial D added four placement density limits of 30% for global placement:
a 12 um band of the centre square along each of the n and s strips, and
the parts of the s-w and n-e channels beyond the partitions' sides (x
107.3 to 119.0 um below u_port_w, and x 172.1 to 183.7 um above u_port_e),
which the channel limits of the floorplan do not cover. Pass 0 of the
detailed router:

.. code-block:: text

   base: 41,098 violations after pass 0 in the log; the report's 34,676
   markers (M2 13,361, M3 8,481, M4 5,713) in 30 um squares:
   y 180     8     0    11   188    90   843   114     0     0     0
   y 150  2408   177    43  1592   652  1615   118     0     0     3
   y 120    26     0     0   641  2850  2842    92     0     0    45
   y  90     2     0     0  1679  3896  2064  2066   656   436   477
   y  60    58   129   461  1891     7     0     0   206     0    25
   y  30   106   286  1178  1700     0     0     0    97    35     3
   y   0     0     0   120   907   594   141    60   226    30     0

   trial D: 37,050 violations after pass 0 in the log; the report's 32,992
   markers (M2 13,181, M3 7,864, M4 5,557):
   y 180    28    82    23    52    12   253    82     0     0     0
   y 150  1933   171   116  1073   808  1526    75     0     0     0
   y 120     1     0     0   689  3082  2514   149     0     0    84
   y  90     0     0     0  1012  1240   697  4084  1901   499   671
   y  60    57   148   429  1360     2     0     0   196    64     1
   y  30    72   194  1975  2904    16     0     0   238    64     0
   y   0     0     0   106   555   451   140    17   224    59     0

   (x 0 to 300 um across; the squares from y 210 up hold under 400 each)

The limits cleared the west half of the s strip (x 120 to 180 um, y 90 to
120 um: 5,960 to 1,937) and moved the logic and its violations east into
the e-s channel's mouth (x 180 to 240 um: 2,722 to 5,985) and into the
south-west pocket (x 0 to 120 um, y 30 to 60 um: 3,270 to 5,145).
Placement's own congestion estimate counted 319 markers against the base's
5, the global route 4,592 overflowing edges against 4,219, and wire length
rose by 2.5%. The limits do not take wires out of the south half, so they
were not carried into the flow.
The read-out and staging buses of section 2.1 are the candidates for that:
a place for u_tm_out's read-out register nearer the partitions, or a
staging group whose macros and ingest port share a pocket, each a change
of the floorplan or the RTL that was not tried here.

3 Partition clock feeds
=======================

3.1 The partition's own insertion
---------------------------------

The top's tree reaches each partition pin ahead of its registers' mean by
the partition's own insertion at SS. The view session now measures it on
the routed partition, without the clock port's driving cell, as the top's
feed buffer drives the pin (``views.tcl``):

======= =============== ===========
Corner  Min to max (ps) Mean (ps)
======= =============== ===========
SS      136.0 to 174.8  156.1
TT      100.3 to 128.9  114.6
FF      80.2 to 102.9   91.4
======= =============== ===========

The view's clock tree paths, which the tree stage read before, give 152.6
ps at SS with the late derate, so the two agree within 4 ps. The
partition's own sign-off reads its clock latency about 70 ps later
(223.2 ps), because its SDC drives every input, the clock included, from a
BUFx4.

3.2 Chains from the clock port
------------------------------

Route 3 fed each partition pin from the tree level whose arrival came
nearest its target, by a buffer beside the pin on a long unbuffered wire
from the nearest net of that level; the pins came 330.7 to 367.2 ps
against 348.8 ps at SS. The tree stage now gives each partition pin a chain
of BUFx12f from the clock port, one every 60 um along a path through the
s-w channel, the centre square and the n-e channel, then BUFx4 delay
buffers beside the pin while it is early, and sizes the last buffer to the
target.

The clock trial, on the placement views with a buffer every 40 um, reached
the last buffer's input at 143.6 ps (u_port_w, 155 um), 145.6 ps (u_port_s,
155 um), 195.8 ps (u_port_n, 208 um) and 306.9 ps (u_port_e, 375 um). The
pins themselves read over 500 ps there, because a placement view's clock
pin carries the placed partition's whole unbuffered clock net; that trial
was stopped and the spacing went to 60 um for the longest chain.

3.3 Scan inputs
---------------

Route 3 missed hold by 74.0 ps after its tree at ``u_port_e/scan_in[6]``,
with the pins near their target. The partition's hold requirement at
``scan_in[6]`` is 141.2 ps after its clock pin at SS (its view), and the
top's scan_in ports count from the top's mean arrival: the port budget
takes the mean with the early derate and the partition's hold its pin with
the late one, over about 500 ps of tree on each side, which is the cause
that tile_clock_tree found for the link inputs. The link inputs carry it in
the partition's budget (a minimum of -45 ps); the scan inputs do not. Their
ports stand in the south-west pocket, which has rows, so the tree stage now
releases the scan input nets, held since placement with the link nets, for
its hold repair.

4 Top route 4
=============

4.1 Placement and tree
----------------------

Figures from the stage reports (SS):

======================================= ============================
Figure                                  Top route 4
======================================= ============================
Congestion markers at placement         10 (route 3: 39)
Setup / hold at placement, ideal (ps)   -118.0 / -4.1
Top registers after the trims, SS (ps)  443.3 to 503.3, mean 466.0
Partition insertion (ps)                156.1 (measured), 152.6 (view)
Partition clock pins, SS (ps)           301.8 to 312.1 against 309.9
Chains                                  3 to 7 buffers, 1 to 7 delay
                                        buffers
Setup / hold after the tree (ps)        +22.1 / +4.3 (route 3: +20.1 /
                                        -74.0)
Hold buffers at the tree                908 (route 3: 3,155)
Global-route overflow, first / second   3,981 / 4,056 edges (M6: 2,975
                                        in the first)
Congestion markers, first / second      287 / 198
Setup / hold on the global routes (ps)  -6.8 / -35.2 (route 3: -62.3 /
                                        -72.3)
======================================= ============================

The four pins landed within 8.1 ps of their target, against 18.4 ps for
route 3's feeds. Hold after the tree is positive but under the repair's 10 ps margin at
some endpoints (RSZ-0064). The routes'
overflow is again mostly M6 over the partitions, where the global router
counts about half of the layer's tracks (tile_route, section 2.3).

4.2 Detailed routing
--------------------

The detailed router read 44,519, 22,179, 21,319, 12,277, 9,949, 9,038 and
8,350 violations after passes 0 to 6 (route 3: 43,130 to 7,413), and the
stage ended at its bound. The report's 8,350 lie on M2 (2,546), M3 (2,163),
M4 (1,748), M5 (606) and M6 (522), in the same places as route 3's:

.. code-block:: text

   violations after pass 6 in 30 um squares (x across, y up)
   y 210     0     0     0     0     0     0    10     0     0     0
   y 180     0     0     0     0     0   787     8     0     0     0
   y 150   283    96     0    39     0   392     0     0     0     0
   y 120     0     0     0     0   175    41     0     0     0     0
   y  90     0     0     0   254  1860   956  2001     1     0     0
   y  60     1     1     0  1296     0     0     0     0     0     0
   y  30     0     0     0   119     0     0     0     0     0     0
   y   0     1     0     0     0    29     0     0     0     0     0

The clock chains did not move the routing problem, which section 2 traces
to the nets crossing the south half.

4.3 ECO
-------

Three passes of threshold-voltage swaps (365 for hold, 174 for setup) and
252 for slew left setup at -15.8 ps (TNS -37.5 ps) and 103 hold misses,
worst -36.5 ps at ``u_port_e/rx_flit[138]`` (route 3: -81.4 ps): 17 at
u_port_e's link inputs and 8 at its ``scan_in`` pins, from -26.6 to
-36.5 ps, and one at its ``up_in`` input; 55 at the ingest entry registers
of u_tm_in and 16 at the staging queues, 28 of them beyond -5 ps (worst
-27.4 ps at ``u_tm_in.entry_control[6]_reg/SI``); 6 at the tracker's event
registers (to -22.4 ps). Only u_port_e, whose chain is the longest (375 um, seven buffers), misses at its pins: its routed chain
reaches the pin later than the tree stage's estimate did.

4.4 Sign-off items and own checks
---------------------------------

``signoff run signoff/are_tile.toml --only slack,clocks,electrical --out
build/signoff/are_tile_timing -j 4`` on the final top, with ``make
clock-tree-check`` and ``make flat-timing`` beside it. A full sign-off run
of route 4, and with it the routing, drc, lvs, ir and power items and
check-ir-split, was not made.

.. code-block:: text

   OPEN  slack        35 of 42: setup/func/SS -0.015793 ns, 16 endpoints
                      (u_staging.head_group_reg to a staging queue entry's
                      clock gate ENA); hold/func/SS -0.014591 ns, 5
                      endpoints (scan_in[36] to
                      u_tm_in.entry_control[6]_reg/SI); TT -0.023078 ns
                      (25), FF -0.028869 ns (50), lnk_e_rx_flit[138] to
                      u_port_e/rx_flit[138]; shift the same
   OPEN  electrical   6 of 13: slew/func/SS 183 pins over, worst
                      _32465_/B2 0.5907 ns; TT 83, FF 71; port_buffers:
                      1231 ports meet logic with no buffer or pad between

   FAIL clock_tree are_tile func SS clk_core insertion 613.7 ps skew 167.4 ps
   FAIL clock_tree are_tile func TT clk_core insertion 479.1 ps skew 140.6 ps
   FAIL clock_tree are_tile func FF clk_core insertion 405.8 ps skew 125.3 ps
   PASS clock_tree clk_ring 124.4 ps / 11.1 ps at SS
   FAIL flat_timing func SS setup -157.8 ps (517); PASS hold +6.5 ps
   PASS flat_timing func FF setup +163.6 ps; FAIL hold -24.5 ps (20)
   PASS flat_timing shift SS setup and hold (+6.5 ps)

Against route 3's sign-off run, hold went from -76.9, -65.8 and -55.0 ps
(SS, TT, FF; 42, 51 and 108 endpoints) to -14.6, -23.1 and -28.9 ps (5, 25
and 50), and flat hold at SS now passes. Setup is unchanged at the top
(-15.8 against -16.2 ps), and flat setup at SS is worse (-157.8 against
-139.7 ps). Whole-tile insertion fell from 642.1 to 613.7 ps at SS but
skew stays at 167.4 ps, and at TT it rose from 127.7 to 140.6 ps. The
cause was not traced; the chains are balanced at SS only, and a chain of
buffers may scale from SS to TT unlike the top's tree of buffers, clock
gates and long leaves. The clocks item had not ended when this record was
written.

5 Next
======

- u_port_e's chain: route it on a path with fewer detours, or balance its
  pin on the routed parasitics, and balance the chains at TT as well as SS.
- The nets of section 2.1 that cross the south half: the partial-bank
  read buses into u_tm_out's read-out register and the staging write data
  between the south-west ingest port and staging group 0.
- The top's own tree: 18 levels of buffers before the clock gates and the
  trims, whose spread sets the whole-tile skew.
- A full sign-off run of route 4, or of its successor.
