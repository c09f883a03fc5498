=====================================================================
Run record: top route 5, port band, leaf clusters and a denser grid
=====================================================================

1 Changes
=========

Route 5 tried four changes in the top's flow, each measured on route 4's
databases first. Three of them are kept: the port band, the leaf clusters
and the global-route adjustments. The denser grid over the partitions and
macros is not, because of what it did at global route (section 3). The
partition is unchanged.

- Port band (2_floorplan, 3_pdn, 4_place). Each partition stands 4.59 um in
  from the core edge, its 2.16 um halo and nine rows, and every link port
  gets one BUFx2 (LVT) in that band beside its pin, with the nets on both
  sides held. The partitions' scan ports get their buffers from
  buffer_ports like the other ports. The die grows from 291.06 um to
  300.24 um a side, and the channels stay at 11.68 to 11.81 um. Sign-off's
  electrical check needs a buffer at every switching port, and route 4 had
  1,231 ports wired straight to partition pins.
- Macro grids (3_pdn, not kept). Each partition gets M6 (0.288 um) and M7 (0.544 um)
  straps at a 2.7 um pitch, each staging macro M6 at 2.7 um, and every gap
  between two bump bundles one more 1.6 um M8 and M9 strap. Sign-off's drop
  analysis feeds a partition at the middle of each of its 0.12 um M5
  straps, so a copy's 41 mA enters along one line and runs along M5 to the
  nearest M6 strap, which gave route 4 its 5.10% and 4.83%.
- Leaf clusters (5_cts). Right after the tree is built, every leaf net with
  a sink more than 20 um from its driver or spread wider than 20 um is
  split into groups of at most 20 sinks within 20 um, each under a buffer
  at its centre; a leaf buffer that drives only those sinks is moved and
  copied rather than followed by another stage. The trims then see compact
  leaves only. In route 4 the tree builder left the staging queues' leaf
  buffers on the first row above u_port_s, up to 151 um from their
  registers, and each trim buffer hung its group on one long wire.
- Global-route adjustments (settings). M2 and M3 are held back by 0.3, M4
  and M5 by 0.2, M6 and M7 not at all. With every track counted, the global
  router filled M4 to M6 almost to the last track at the read-out mux above
  u_port_s's inner pins and at three channel mouths, reported nearly no
  overflow there, and route 4 kept 7,540 of its 8,350 detailed-route
  violations in those squares.

2 Trials on route 4
===================

Each change was first tried alone on a copy of route 4's database in a
build folder of its own. The figures below are those trials'.

============================== ========================== ==========================
Trial                          Route 4                    With the change
============================== ========================== ==========================
Drop, sign-off's script on     5.10% VDD, 4.83% VSS       1.48% VDD, 1.54% VSS
route 4's final layout with
the grid rebuilt
Clock pins over 60 ps at TT,   551 (worst 240.1 ps)       0 (worst 42.0 ps)
placement estimate, 5_cts
Detailed-route violations      15,346                     1,387
after pass 1, nets of the hot
squares only
Ports wired straight to a      1,248                      0
partition pin after placement
============================== ========================== ==========================

The grid was also tried with the partitions' M7 straps at 5.4 um: 2.03% and
1.98%, so the trials kept the 2.7 um pitch. Over the partitions those straps
would cover about 27% of the M6 tracks and 45% of the M7 tracks (7% and
11% before).
In route 4's sign-off, sign-off's clock-pin slew read up to 1.36 times the
placement estimate on compact leaf nets, so the clusters aim at 45 ps
estimated.

3 Route 5
=========

The stages ran at eight threads in a build folder of their own, from
route 4's synthesis netlist, on this commit's scripts with the denser grid
of section 1 in 3_pdn.

=========================== ===================== =====================
Figure                      Route 4               Route 5
=========================== ===================== =====================
Die side                    291.06 um             300.24 um
Setup at placement (SS)     -118.0 ps             -77.1 ps
Setup TNS at placement      -1,771.7 ps           -1,012.4 ps
Hold at placement           -4.1 ps               -4.0 ps
Placement congestion marks  10                    270
Drop at placement (est.)    n/r                   1.48% VDD, 1.67% VSS
                                                  (denser grid)
Setup / hold after tree     +22.1 / +4.3 ps       +8.2 / +10.0 ps
Clock pins over 60 ps at TT n/r                   0 (worst 40.0 ps)
Top clk_core skew, SS / TT  102.4 / n/r ps        118.2 / 99.1 ps
First global route overflow 3,981                 4,880
Setup at first global route -50.8 ps              -294.0 ps
=========================== ===================== =====================

The drop at placement is sign-off's script run on the placed database with
route 4's instance powers, so it is an estimate. Clock-pin slew and skew are
placement estimates of the top's own registers (partition pins excluded).
The placement congestion marks sit at the e-s channel mouth and in the w
port band. The top's skew at SS is 15.8 ps wider than route 4's tree
measured the same way.

The route stage's first global route then showed what the denser grid
costs, and two global routes on copies of route 5's tree, with only the
first part of the route stage, separated its causes.

================================ ========== ============ ============ ==========
Global route on route 5's tree   Grid       Adjustments  Overflow     Setup (SS)
================================ ========== ============ ============ ==========
Route 4 (its own tree)           route 4    none         3,981        -50.8 ps
Route 5                          denser     M2 to M5     4,880        -294.0 ps
Trial                            denser     none         977          -201.7 ps
Trial                            route 4    M2 to M5     609          -131.5 ps
================================ ========== ============ ============ ==========

The worst paths are the staging macros' write data, whose wires took 125 and
221 ps on one net at the first global route: with the partitions' M7
straps at 2.7 um and the macros' M6 straps at 2.7 um, the routes that used
to cross them on M6 and M7 went round. The denser grid is therefore left
out of the flow, and the drop stays as in route 4's sign-off. A grid with
only the free gap straps on M8 and M9 read about 0.6% less on every rail in
the trials, which is not enough alone; the drop has to be taken where it
arises, at the partition's own 0.12 um M5 straps. Route 5's stage run was
stopped after its first global route, and a trial of the adjustments over
the centre square alone was stopped after its global route, since the
global router underflowed the capacity of the gcells under the partitions
(GRT-0113) and reported 44 million tracks on M2 to M5.

The flow as committed was started again from its grid stage. Its
placement reads -111.9 ps of setup at SS (TNS -5,475.2 ps) and -4.5 ps of
hold, against -77.1 ps and -1,012.4 ps with the denser grid; the port-band
trial on route 4's grid read the same -111.9 ps and placed the extra
failing endpoints in the tracker, which the tree stage's repair has not yet
been seen to mend on this floorplan. The trial with route 4's grid and the
adjustments is the nearest global route to the flow as committed: its overflow is 609 against route 4's 3,981, and its
setup of -131.5 ps against -50.8 ps remains to be read path by path. Hold
read -91.5 ps there, before the route stage's repair.

4 Not done
==========

- A whole route stage on the flow as committed (route 4's grid, the band,
  the clusters and the adjustments): its placement and tree were not run
  again without the denser grid, so the table's last row rests on route
  5's tree with the grid rebuilt.
- Detailed routing, the ECO, the final stage and sign-off of route 5.
- The clock-tree check and flat timing, which need the routed netlists.
- DRC of the band's extra M5 strap pair on the east side.
- The e and w port buffers take 53 ps of an e or w link input at SS on the
  placed trial, against the 50 ps that the partition's budget leaves the
  top; flat timing has to show whether the partition's 10 ps of slack
  covers it.

5 Route stage
=============

The route stage ran twice on the committed flow's tree (placement -111.9
ps, tree -17.1 ps and hold +7.2 ps at SS), at eight and then ten threads,
in a build folder of its own. Both runs stopped in the detailed router's
first pass, at about 10%, with the same error on twelve of u_port_s's inner
pins.

.. code-block:: text

   Failed to find a path between pin u_port_s/fwd_out_flit[10] and source aps:
   ( 292 545 4 ) (Idx) / ( 209196 115710 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net forward_flit\[10\] in
   worker of routeBox ( 207480 111720 ) ( 211470 115710 ).

The first run read the partition views without wires (partition_views), the
second the views with SPEF, and it also had the M6 straps cut back over the
partition edges by a trial script on the tree's database, since a VSS strap
lay exactly on u_port_s's inner edge. Their global routes are given below.

============================== ====================== ======================
Figure                         First run (old views)  Second run (new views,
                                                      straps cut)
============================== ====================== ======================
First global route overflow    943                    535
Setup at first global route    -118.5 ps (TNS -2,501) -158.8 ps (TNS -11,220)
Hold at first global route     -58.4 ps               -52.9 ps
Second global route overflow   535                    663
Setup at second global route   -54.3 ps (TNS -412.6)  -31.0 ps (TNS -221.4)
Hold at second global route    -66.4 ps               -66.2 ps
============================== ====================== ======================

The cause is the floorplan. The detailed router works in boxes of seven
gcells (3.99 um) from the die origin, and with the nine-row band u_port_s's
inner edge lies at 111.78 um, 0.06 um above the box edge at 111.72 um. Its
0.192 um M5 pins therefore cross the box edge along their depth, and the
router found no path to them in either box. Counted on the floorplans, 1,182
partition pins cross a box edge this way in route 5 (u_port_s's inner edge
and u_port_e's link edge) and none in route 4, whose nearest pin stood
0.296 um inside a box. Band widths of 10 to 16 rows put the nearest pin
0.138, 0.150, 0.010, 0.067, 0.097 and 0 um inside a box (16 rows: 887 pins
across). The flow now takes eleven rows (die 301.32 um, 0.150 um), and the
floorplan stage fails when a partition pin comes within 0.1 um of a box
edge; on route 5's floorplan it fails with 1,174 pins. The route stage
checks that the global router's gcells are 0.57 um from the origin, as the
floorplan assumed. Global routing's ``-grid_origin`` does not move the
database's gcell grid, which the detailed router reads, so the origin
cannot be used instead.

Route 5 was not routed, and its ECO, final stage and sign-off were not run.
The routing, DRC and LVS figures in the README stay route 4's.
