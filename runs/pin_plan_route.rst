=====================================================================
Run record: partition and top routed on the spread inner-pin plan
=====================================================================

1 Runs
======

Partition route 5: ``make port-views THREADS=8`` from synthesis, then
``signoff run signoff/are_port.toml --record``, at commit 56243b0, which
carries plan B of the pin plan trial (tile_pin_plan_trial): the 878 inner
pins spread evenly over the partition's bottom edge, the partial bank's two
macros centred in the core's height (from y 10.75 um), and the scan lanes
started at the scan pins' side. Its ECO first kept 2 ps of setup; the
sign-off run of that database failed on setup alone, and the ECO margin went
to 8 ps before the recorded run (section 2).

Partition route 6: the same flow with the rows under the inner pins'
keep-out removed (section 3), ``make port-views THREADS=8`` from the
floorplan, then ``signoff run signoff/are_port.toml --record -j 3``.

Top route 3: ``make tile-final THREADS=12`` from synthesis at commit
85403cb, on the views of partition route 6, with the top's south-west pins
at every second slot, a launch buffer for each clock feed over 30 um from
its tree driver (both from commit 56243b0), the bundled bump straps of
section 4, and the detailed router bounded at pass 6.

A trial of the top's grid stage ran on a copy of the checkout (section 4).

2 Partition route 5
===================

======================================= ==================== ====================
Figure                                  Route 4 (3bea532)    Route 5 (56243b0)
======================================= ==================== ====================
Placement wire length estimate (um)     249,651              246,699
Global-route overflow at placement      0                    0
Setup / hold after the tree (ps)        n/r                  +0.6 / +9.4
Setup / hold on the global routes (ps)  n/r                  -2.3 / +8.8
Detailed-route violations, last pass    0                    0
Setup / hold, flow's final report (ps)  n/r                  +8.3 / +4.7
Sign-off setup at SS (ps)               +2.1                 +2.6
Sign-off hold, worst corner (ps)        +1.7                 +7.9
Sign-off power at TT (mW)               28.7                 28.8
Sign-off wire length (um)               219,058              218,193
Verdict                                 SIGNOFF PASS         SIGNOFF PASS
======================================= ==================== ====================

The first ECO of route 5 kept 2 ps of setup and ended at +2.7 ps in the
flow; sign-off read -3.0 ps at SS on five endpoints, ``rx_flit[78]`` and its
neighbours into ``u_rx.rx_flit_q``. Those inputs are captured straight into
the receive register through seven hold cells, which the -45 ps link
minimum asks for, and the register's clock arrives about 40 ps before the
partition's mean. Sign-off timed that chain 5.7 ps slower than the ECO's
session. The ECO keeps 8 ps of setup since, and the recorded run passes
with +2.6 ps (``runs/signoff.csv`` as of commit 0a3921b).

A trial with a -100 ps link and ``scan_in`` minimum, to give the top's link
hold room, was stopped at the constraints: the same capture chain already
sets the partition's setup at -45 ps, and a lower minimum only adds hold
cells to it. The partition's mean register arrival, measured on the routed
partition without a clock driver, was 168.6 ps against the view's clock-tree
path of 164.7 ps, so the top balances its feeds to the right figure; the
partition's own sign-off reads 236.5 ps since it counts its clock port's
driving cell.

3 Rows under the pin keep-outs
==============================

With the inner pins over the whole bottom edge, the pin keep-out (3.24 um
deep, a placement blockage that keeps cells out of the pins' way) spans the
full width of the core. The floorplan removed the taps that fell inside a
keep-out, so the 12 rows under it had none, and sign-off's early run on the
placed partition (a step of ``make ci``) failed its taps item:

.. code-block:: text

   FAIL  placement    1 of 2 items passed
         fail tapped_rows: 3.6618 % (at most 2), of the rows lie over 30 um
         from a tap, as a row at (1.08, 1.08)

Keeping the taps in the keep-out stopped the placement stage on DPL-0033
(taps inside a blockage). The floorplan now removes every row that lies
wholly under a keep-out (12 rows) before the taps are placed; the rows that
the link pins' keep-out crosses in part keep their taps outside it, as
before. The early run then passed (``PASS placement 2 of 2``).

Partition route 6 is route 5's flow with that change (commit 85403cb), run
from the floorplan at 8 threads. Its recorded sign-off run reads SIGNOFF
PASS, 27 checks passed (``runs/signoff.csv``):

======================================= ==================== ====================
Figure                                  Route 5 (56243b0)    Route 6 (85403cb)
======================================= ==================== ====================
Setup after the tree / global routes    +0.6 / -2.3 ps       +1.5 / -4.5 ps (routed)
Hold after the tree (ps)                +9.4                 +10.0
Detailed-route violations by pass       n/r, 0 at the end    14,183, 1,993, 1,305,
                                                             101, 3, 2, 2, 0
Sign-off setup at SS (ps)               +2.6                 +9.9
Sign-off hold at FF / TT / SS (ps)      +7.9 (worst)         +5.1 / +10.3 / +11.8
Sign-off power at TT (mW)               28.8                 28.8
Sign-off wire length (um)               218,193              217,876
Sign-off static IR drop                 n/r                  0.247%
Sign-off clock latency / skew (ps)      n/r                  223.2 / 32.2
Placed cells, sign-off                  n/r                  29,804
======================================= ==================== ====================

``make clock-tree-check FLAT_DESIGN=are_port`` on route 6 passes: insertion
258.8 ps and skew 44.0 ps at SS, 194.9 ps and 32.7 ps at TT, 160.7 ps and
31.2 ps at FF, over 7,376 sinks.

The routing stage took 80 minutes (eight detailed-route passes), against
40.8 minutes of detailed routing for route 3's five passes; route 5's times
were not kept. The partition's
picture is ``runs/are_port_final.png`` (route 6).

4 Bump straps
=============

Route 2's sign-off read 6.07% of static drop on VDD against 2%, at the
partitions, and up to 3.38% at the top's own cells (tile_route, section 7).
The grid then had one 1.6 um M8 strap and one M9 strap a rail through each
bump row and column, 37 um apart, and one feed point a bump at their
crossing: the bumps' current spread from single points over straps that
carried 4.3% of each layer a rail.

Each bump now has a bundle of three straps a layer under its pad, 4 um apart
(9.6 um across), and its nine crossings are its feed points and the tile's
supply pins. That triples the M8 and M9 metal of the mesh and feeds it over
the pad. A bundle of four straps 3.2 um apart (11.2 um, the widest that the
8 x 8 pattern leaves room for in the 288.9 um core) lost every second strap:
the grid generator left out straps of a bundle 1.6 um or 1.8 um apart
without a message, and the stage's own check stopped on the count (trial on
the top's floorplan, 16 of 32 M9 straps a rail). At 4 um it built all 24
straps a rail on each layer, and the grid checks passed.

The drop itself is read at the top's sign-off (section 5); no IR figure of
the trial was taken.

5 Top route 3
=============

5.1 Placement, tree and global routes
-------------------------------------

The n and s copies' inner pins now run 63.7 um along the centre square's
sides, 40.2 um at most from it. Figures from the stage reports (SS):

======================================= ============================
Figure                                  Top route 3
======================================= ============================
Congestion markers at placement         39 (route 2: 90; trial B: 14)
HPWL after placement (um)               903,607
Setup / hold at placement, ideal (ps)   -104.1 / -4.7
Top registers after the tree, SS (ps)   481.8 to 541.8, mean 501.4
Partition insertion from its view (ps)  152.6
Partition clock pins, SS (ps)           330.7 to 367.2 against 348.8
Setup / hold after the tree (ps)        +20.1 / -74.0
Hold buffers at the tree                3,155 (3,059 and 96)
Global-route overflow, first / second   3,868 / 3,854 edges
                                        (M6: 3,029 in the first)
Congestion markers, first global route  263
Setup / hold on the global routes (ps)  -62.3 / -72.3
Detailed-route violations, pass 0       43,130 (route 2: 61,735)
======================================= ============================

The worst placement path is an ingest input (``tm_in_context[4]`` with its
320 ps budget) into ``beat_row_high``; the tree's setup repair met 20 ps.
The hold left after the tree is at the partitions' ``scan_in`` pins
(worst ``u_port_e/scan_in[6]``, -74.0 ps), which the repair did not mend
within its margin (RSZ-0064). The global router's overflow is again mostly
on M6 over the partitions, where it counts half of M6's tracks (tile_route,
section 2.3); its markers gather over u_port_s and the south-west pocket
(x 90 to 150 um, y 30 to 100 um), where trial B had kept its 14.

5.2 Detailed routing
--------------------

The detailed router read 43,130, 21,917, 20,630, 11,753, 9,507, 8,445 and
7,413 violations after passes 0 to 6 (route 2: 61,735, 41,241, 40,855 and
31,437 after passes 0 to 3), at 10 to 25 minutes a pass on 12 threads, and
the stage ended at its bound with 7,413. Of those, 3,022 are end-of-line
keep-outs, 2,441 shorts, 697 metal spacing, 671 end-of-line spacing and 445
cut spacing; 2,147 lie on M2, 1,994 on M3, 1,440 on M4, 619 on M5 and 498
on M6. They gather at u_port_s's inner pin strip, in front of the centre
square and where it runs on into the s-e channel, and at the s-w channel's
mouth:

.. code-block:: text

   violations after pass 6 in 30 um squares (x across, y up)
   y 270      0     0     0     0     0     0     0     0     0     0
   y 240      0     0     0     0     0     0     0     0     0     0
   y 210      0     0     0     0     0     0    66     0     0     0
   y 180      0     0     0     0     0   499     0     0     0     0
   y 150    327   118     0    45     0   107     0     0     0     0
   y 120      0     0     0     0   271     4     0     0     0     0
   y  90      0     0     0   527  1760   233  1884     1     0     0
   y  60      1     1     8  1395     0     0     0     0     0     0
   y  30      0     0    25    41     0     0     0     0     0     0
   y   0      0     0     0    49    34    17     0     0     0     0

The south-edge square of route 2 (3,932 there) is down to 49 with the
wider ``tm_in_*`` pin spacing. The u_port_n strip, placed the same way on
the centre square's top side, holds 499 at its east end (x 150 to 180 um,
y 180 to 210 um) against about 3,600 at u_port_s, so the pins alone do not
set the count: u_port_s's strip also meets the global router's M6
overflow over that copy (section 5.1). That cause was not traced further in
this record.

5.3 ECO
-------

Extracted, before the ECO, the top read setup -102.7 ps (TNS -8,056.9 ps)
and hold -81.4 ps. Three passes of threshold-voltage swaps (196 for hold,
222 for setup) and 196 swaps for slew left setup at -16.2 ps (TNS -28.6 ps)
and 113 hold misses, worst -81.4 ps at ``u_port_w/scan_in[6]``: 24 at the
partitions' ``scan_in`` pins, 37 at the n and w copies' ``rx_flit`` link
inputs, 39 at staging queue and macro write-data inputs, and the rest at
the tracker and partition credit pins (route 2 after its ECO: -111.1 ps and -126.6 ps). Swaps cannot add
the delay that these hold misses need.

5.4 Sign-off and own checks
---------------------------

``signoff run signoff/are_tile.toml --record -j 6`` on the final top, with
the partition's route 6 run in place, and the own checks on the same
databases:

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, placement, grid,
         bench, coverage, parasitics, corners, macros, gatesim (20 of 20),
         power, exceptions, constrained, sdc
   OPEN  electrical   6 of 13: slew/func/SS 172 pins over, worst
                      place16330/A 0.4865 ns; TT 82, FF 70; port_buffers:
                      1248 ports meet logic with no buffer or pad between
   OPEN  slack        35 of 42: setup/func/SS -0.016166 ns, 5 endpoints
                      (core_reset_n_reg/QN to the configuration copy's clock
                      gate ENA); hold/func/SS -0.076911 ns, 42 endpoints,
                      scan_in[30] to u_port_w/scan_in[6]; TT -0.065794 ns
                      (51); FF -0.055002 ns (108); shift the same
   OPEN  lvs          6 of 7: 232 shorts
   OPEN  ir           0 of 2: drop/VDD 5.1043 % at u_port_e, drop/VSS
                      4.8339 % at u_port_w (576 source points a rail)
   OPEN  clocks       14 of 16: slew/TT 328.01 ps at a staging queue
                      register, 603 of 5392 pins over 60 ps
   OPEN  routing      4 of 39 items passed

   FAIL clock_tree are_tile func SS clk_core insertion 642.1 ps skew 167.7 ps
   FAIL clock_tree are_tile func TT clk_core insertion 495.1 ps skew 127.7 ps
   FAIL clock_tree are_tile func FF clk_core insertion 415.3 ps skew 112.3 ps
   PASS clock_tree clk_ring 123.2 ps / 14.4 ps at SS
   FAIL flat_timing func SS setup -139.7 ps (466), hold -30.7 ps (3)
   PASS flat_timing func FF setup; FAIL hold -33.2 ps (55)
   PASS flat_timing shift SS setup; FAIL hold -30.7 ps (3)

Against route 2's run, setup went from -111 ps to -16 ps, SS hold from
-117 ps to -77 ps, the IR drop from 6.07% to 5.10%, the router's
violations from 31,437 to 7,413 and LVS shorts from 302 to 232, and the
port-skew item of clocks now passes. The IR figure is still the point at
which the analysis draws a partition copy's whole current. The hold misses
sit on nets that run from top ports straight to partition pins, where
neither the tree stage's repair nor the ECO adds delay.

Also passed: rtl (7 of 7) and mutants (2 of 2). The drc item, the last to
run, had not ended 55 minutes into the run when this record was written, so
the run's verdict line and its ``runs/signoff.csv`` figures were not read;
check-ir-split, which reads the run's power table, was not run on route 3.

6 Next
======

- The detailed-route violations at u_port_s's strip and the s-w channel
  mouth, and the M6 overflow over that copy, which the n copy's strip does
  not show to the same degree.
- Hold buffers on the top's ``scan_in`` and link nets, in an ECO with
  incremental global routing that destroys only the touched nets' wires.
- A clock tree with non-default rules on its leaves, for the clock-pin slew
  and the whole-tile skew.

