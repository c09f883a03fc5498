=====================================================================
Run record: route 10, supply spines and a second ECO round
=====================================================================

1 Static drop: where the partitions lose it
===========================================

Route 9's sign-off read 21.6 mV (3.09%) on VDD at u_port_s and 23.2 mV
(3.31%) on VSS at u_port_w, against 2%. Its drop check writes the voltage
of every instance terminal and the current in every resistor of the grid
(build/signoff/are_tile/ir). Read from those files:

- Each partition copy is one node at the middle of its M5 supply pins, and
  its whole current (41.3 mA for u_port_s on VDD) enters along that line,
  about 2.1 mA into each of its 20 VDD pins.
- From the line the current runs along the 0.12 um M5 pin to the nearest
  M6 strap (1.07 um at u_port_s, 1.6 mA), through that crossing's two-cut
  via (11.8 ohm a cut in the check), and then along the M7 straps to the
  nearest M8 strap of its rail (up to 5.9 um, 2 to 3 mA a strap). By the
  check's sheet resistances the pin run costs about 6.7 mV and the via
  about 6.9 mV at u_port_s.
- The top's own cells read at most 14.1 mV, at the staging macro
  u_bank_g0_b1_hi in the north-east corner, whose current enters along the
  middle of its M4 bars in the same way; the cells around it read 8.9 mV.

1.1 Trials on route 9's routed database
---------------------------------------

Each trial drew supply shapes into a copy of route 9's final database (in
a script outside the flow, signal wires left as they were, so the copies
are not clean layouts) and ran ``signoff run signoff/are_tile.toml --only
ir`` on it in a checkout of its own, with the partition's sign-off run and
views of route 8. The figures are the check's own.

============================================ ============ ============
Trial                                        VDD          VSS
============================================ ============ ============
Route 9 as recorded                          3.09%        3.31%
A: M6 straps 0.96 um wide along each         2.02%        2.00%
partition's line (six cuts a crossing),
M8 straps 1.6 um wide 0.3 um from the line
B: M6 straps 0.544 um (four cuts), an M5     2.64%        2.27%
pair along each macro's middle, no M8
C: B with A's M8 straps                      1.87%        1.85%
D: the flow's spines (below), M8 straps      2.19%        2.10%
only where the spacing rules allow
E: D with short M7 straps to the M8 strap    1.87%        1.85%
============================================ ============ ============

A's and C's M8 straps stood nearer the line than the spacing rules allow
(0.6 um from each other, and at u_port_w over a VDD bump strap), so only
D and E are geometry that a flow can build. In A the worst points were the
macros (14.1 and 14.0 mV) and the partitions read 5.0 to 9.1 mV; in B the
partitions without an M8 strap near their line read up to 18.5 mV; in D
u_port_e (VDD) and u_port_w (VSS) read 15.4 and 14.7 mV, their nearest M8
strap of that rail lying 5.4 um from the line behind the bump straps of the
other rail. In E the worst points are the macros u_bank_g0_b1_hi (13.1 mV
on VDD) and u_bank_g1_b1_hi (13.0 mV on VSS), and the partitions read 6.2
to 10.6 mV. A first run of trial A without the partition's sign-off run in
its build read no partition power at all (0.109 W against 0.225 W) and is
left out.

2 The grid stage's spines
=========================

The grid stage (3_pdn.tcl, commits 3f6571c and cfbd8fc) adds, after the
grid generator and the strap cuts at the pin strips:

- along each partition's line, two 0.288 um M6 straps of each rail on the
  M6 tracks, placed where they clear every other supply shape and the
  farther rail's nearest M6 strap lies nearest the line (0.21 to 0.32 um),
  with a via to every M5 pin and M7 strap of the rail that they cross;
- an M8 strap of each rail 1.3 um or more from the line, where the spacing
  rules allow one within 6 um and the rail has no M8 strap within 2.5 um;
- where the rail's nearest M8 strap is still farther than 2.5 um, short M7
  straps every 2.7 um from its M6 straps at the line to that M8 strap (30
  for each of u_port_e VDD, u_port_s VDD and u_port_w VSS);
- along the middle of each staging macro's bars, an M5 strap of each rail
  with a via to every bar and M6 strap of the rail.

The vias are the grid generator's own for the same widths; the stage stops
if one is missing, if a spine finds no clear place, or if fewer than 16
blocks get one.

3 The second ECO round, tried on route 9
========================================

The ECO stage now runs two rounds (commits 3f6571c to bb41d4f). The first
is route 9's ECO (feeds, swaps, upsizing, delay cells), with two changes:
trim buffers with more than 80 ps of slew on their routed nets are upsized
(100 ps before), and a repeater of the chains' own cell goes on the
partition chains' root net before the feeds are set when its slew at the
chains' first buffers is over 150 ps. The second round (eco_repair.tcl)
reads the first round's extracted routes in a session of its own and makes
flavour swaps, repeaters along long signal nets over the slew limit or with
more than 25 ps of wire on a failing setup path (one for every 80 um), and
delay cells at hold misses, then routes the changed nets incrementally.

It was developed on route 9's routed databases in a build folder of its
own, the flow's session reading each result's extraction at SS, TT and FF
(the figures below are that session's, not sign-off's):

========================================================= =============== =============== ==============
Second round on route 9                                   Setup at SS     Hold at FF      Slew pins
========================================================= =============== =============== ==============
Before (route 9's ECO 2, as signed off)                   -50.7 ps (10)   -21.1 ps (103)  58 (sign-off)
First version, on ECO 2's database                        -2.5 ps (1)     -10.0 ps (33)   8
Chain-root repeater here, delay cells beside the drivers  -59.0 ps (74)   -8.1 ps         39
Chain-root repeater here, delay cells at the macro pins   -60.0 ps (75)   -10.8 ps (28)   6
========================================================= =============== =============== ==============

In the first version the repeaters of one net were found by name, which
``insert_buffer`` numbers, and several nets got repeaters in more than one
place; 41 of 59 delay cells at the macro pins were taken out again as
legalization moved them more than 4 um. Delay cells beside a macro pin's
driver drove the whole wire to the pin with up to 654 ps of slew. A
repeater on the chains' root net in the second round, after the feeds were
set, brought u_port_e's pin 82 ps earlier than u_port_w's, and the paths
from u_port_w to u_port_e missed setup by 60 ps; the repeater moved to the
first round, ahead of the feeds.

4 Route 10
==========

The top was run again from the grid stage on route 9's synthesis and
floorplan and on route 8's routed partition (unchanged, its SIGNOFF PASS
standing), with the flow of commit bb41d4f, stage by stage at eight
threads in a checkout and build folder of its own (grid at commit cfbd8fc;
the ECO's later changes came in before the ECO stage began).

================================ ===================== =====================
Figure                           Route 9               Route 10
================================ ===================== =====================
Placement setup at SS            -84.5 ps              -97.7 ps
Placement setup TNS              -5,208.4 ps           -5,963.8 ps
Chain floors (w, s, n, e)        153.9, 159.7,         132.1, 148.5,
                                 175.3, 245.1 ps       169.8, 243.1 ps
Top registers after the trims    449.4 to 508.0 ps     468.6 to 528.5 ps
Top registers' mean              477.1 ps              490.2 ps
Hold buffers                     2,543                 297
Setup / hold at the tree's end   +20.1 / +10.1 ps      +20.0 / +10.0 ps
Setup at first global route      -108.4 ps             -100.9 ps
Setup after its repair           -61.2 ps              -42.0 ps
Detailed router, passes 0 to 6   13,584 to 0           13,741, 2,436, 1,700,
                                                       73, 26, 26, 0
Extracted setup / hold           -115.5 / -34.8 ps     -90.1 / -15.1 ps
================================ ===================== =====================

The tree-stage figures are at SS on placement estimates; the extracted
figures are the ECO session's at SS, TT and FF on the routed database.
Route 9's hold buffers were counted at the tree's end in the same way.

The ECO's first round upsized 18 trim buffers for slew, put one repeater
on the chains' root net (183.8 ps of slew at the first chain buffers) and
then added one delay buffer at u_port_e's pin, two at u_port_n's and
u_port_s's and three at u_port_w's against a target of 292.0 ps; it made
53, 2 and 0 hold swaps and 130, 7 and 0 setup swaps, 202 flavour swaps for
slew, upsized 53, 21, 21 and 16 drivers (55 pins over the limit left in the
session) and placed 9 delay cells. After its incremental route (132, 16,
8, 8 and 0 violations) its extraction read setup -107.0 ps (TNS
-1,161.0 ps) and hold -24.7 ps. The repair round made 483, 10 and 1 hold
swaps and 84, 7 and 1 setup swaps and placed 28 repeaters; its delay cells
at 35 partition input pins failed (RSZ-3017: the nets from the port
buffers to the pins were held). Its incremental route left 4,520, 275,
193, 40, 22, 22 and 0 violations, and its extraction read setup -56.7 ps
(3 endpoints, TNS -86.5 ps), at the enables of copied clock gates of
staging queue group 0 bank 1, and hold -8.2 ps at FF (35 endpoints) at
u_port_n's link inputs, with 4 pins over the slew limit.

5 Sign-off of route 10 with one repair round
============================================

``signoff run signoff/are_tile.toml --record -j 10`` on route 10's final
database (31 minutes), with the pending rows of route 9:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_staging.g_queue_group[0].g_queue_bank[0].
              u_queue.entry_data[225]_reg/D 0.3457 ns (at most 0.32)
         fail slew/func/TT: 4 pins over   fail slew/func/FF: 4 pins over
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.056746 ns (at least 0), beat_context[2]_reg/QN to
              u_staging.g_queue_group[0].g_queue_bank[1].u_queue.g_entry[0].u_entry.
              u_clock_gate.u_icg_copy2/ENA; 3 of 14651 endpoints miss, by 0.08646 ns in all
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row are_tile:ir: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row are_tile:clocks: remove the row
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   SIGNOFF FAIL are_tile (not signed off): 25 passed; failed: ir, clocks;
         open: slack, electrical

The drop passes: 1.87% on VDD (13.1 mV at the staging macro u_bank_g0_b1_hi)
and 1.85% on VSS (13.0 mV at u_bank_g1_b1_hi), against 3.09% and 3.31% on
route 9; the partitions read at most 10.6 mV. The clocks item passes with
port skew, and hold passes at every corner. The verdict is FAIL only for the
two pending rows that nothing fails under any more; they were removed.
Setup misses by 56.7 ps at SS on 3 endpoints, the enables of copied clock
gates behind a net that kept 140 ps of wire, and 4 pins are over the slew
limit (route 9: 58). Power is 225 mW at TT on the workload run.

Own checks on this database:

============================== ===================== =====================
Check                          Route 9, ECO 2        Route 10, one repair
============================== ===================== =====================
clk_core insertion / skew, SS  568.8 / 107.6 ps      599.1 / 132.4 ps
clk_core insertion / skew, TT  464.1 / 116.0 ps      457.9 / 111.7 ps
clk_core insertion / skew, FF  408.7 / 125.9 ps      390.0 / 109.0 ps
Flat setup at SS, func         -80.6 ps (234)        -67.8 ps (259)
Flat hold at FF, func          -21.1 ps (93)         -0.2 ps (1)
Flat hold at SS                +12.1 ps              +3.7 ps
============================== ===================== =====================

At SS the top's sinks span 466.6 to 549.2 ps (mean 504.2 ps) and the
partition copies' registers have means of 555.9 to 579.7 ps: the first
round set their pins on target while the new repeater's nets had no
parasitics, and on the routes every partition came 52 to 76 ps late.

6 A second repair round on route 10
===================================

The repair script was then changed (commit b899b0c): each repair round
first takes delay buffers from the end of a partition's chain again while
its pin is more than 5 ps later than the target on the extracted routes,
searches rings every 2 um out to 30 um around a repeater's place when its
line offers no free ground, and releases held nets at hold endpoints for
their delay cells. It was run once by hand on a copy of route 10's final
ECO database (``ECO_REPAIR_FROM=7_eco_second ECO_REPAIR_TO=7_eco``, six
threads), and the final stage after it (twelve threads). Route 10's final
database is therefore the ECO of commit bb41d4f followed by this round; a
clean ``make tile-final`` at commit b899b0c runs the new script for both
repair rounds, which has not been run from the route stage to the end.

The round took one delay buffer from u_port_e's and u_port_s's pins and
two from u_port_n's and u_port_w's (pins at 335.2 to 358.9 ps against a
target of 289.9 ps, expected at 285.9 to 293.6 ps), made 10, 2 and 1 hold
swaps and 2 setup swaps, placed two repeaters on the net to the copied
clock-gate enables (103 ps of wire, 163 um) and two on a slew net, found no
free ground for the two repeaters of one more slew net (129 um), and placed
11 delay cells (one taken out again). The incremental route left 419, 13,
4, 1, 1 and 0 violations. Its extraction read, in the flow's session:

============================== ===================== =====================
Figure                         One repair round      Two repair rounds
============================== ===================== =====================
Setup at SS                    -56.7 ps (3)          -28.1 ps (1)
Setup TNS at SS                -86.5 ps              -28.1 ps
Worst hold                     -8.2 ps at FF (35)    -0.8 ps (2)
Pins over the slew limit       4                     2
============================== ===================== =====================

7 Sign-off of route 10
======================

``signoff run signoff/are_tile.toml --record -j 12`` on the final database
of section 6 (the checkout at commit b899b0c, 27 minutes), with the pending
rows of ir and clocks removed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_staging.g_queue_group[0].g_queue_bank[0].
              u_queue.entry_data[125]_reg/D 0.3503 ns (at most 0.32),
              u_staging.g_queue_group[0].g_queue_bank[0].u_queue.entry_data[253]_reg/D 0.3503 ns
         fail slew/func/TT: 2 pins over   fail slew/func/FF: 2 pins over
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.028113 ns (at least 0), beat_context[2]_reg/QN to
              u_staging.g_queue_group[0].g_queue_bank[1].u_queue.g_entry[0].u_entry.
              u_clock_gate.u_icg_copy2/ENA; 1 of 14651 endpoints miss, by 0.02811 ns in all
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 193 of the die's 961 windows
   SIGNOFF OPEN are_tile (not signed off): 27 passed; open: slack, electrical

Hold passes at every corner (+2.0 ps at FF, +3.8 ps at SS and +6.8 ps at
TT). The two slew misses are the loads of net16348, 129 um from its driver
(place16348, a BUFx8) over u_port_s, where the repair rounds found no free
ground for a repeater within 30 um of their places. The setup miss is the
path of section 6: the enable net of the copied clock gates now runs
through three repeaters and a BUFx16f that still takes 85 ps with its wire.

Own checks on the final database:

============================== ===================== =====================
Check                          Route 9, ECO 2        Route 10
============================== ===================== =====================
clk_core insertion / skew, SS  568.8 / 107.6 ps      551.4 / 84.7 ps
clk_core insertion / skew, TT  464.1 / 116.0 ps      435.8 / 89.5 ps
clk_core insertion / skew, FF  408.7 / 125.9 ps      374.5 / 93.5 ps
Flat setup at SS, func         -80.6 ps (234)        -58.7 ps (187)
Flat hold at FF, func          -21.1 ps (93)         +2.0 ps
Flat hold at SS                +12.1 ps              +3.8 ps
Drop split VDD / VSS           1.892% / 1.871%       1.747% / 1.721%
SLVT, top                      5.2% of 37,336        5.5% of 37,538
============================== ===================== =====================

The whole-tile insertion and skew pass at every corner (``make
clock-tree-check``). At SS the top's sinks span 466.7 to 549.2 ps and the
partition copies' registers 484.8 to 551.4 ps. Flat timing (``make
flat-timing``) fails on setup at SS only: the worst path runs from
u_port_w's outputs through the centre to u_port_n's turn registers, where
an AO21x1 drives the partition's 19.3 fF input wire with 302.9 ps of slew,
which the partition's view does not show. The drop split (``make
check-ir-split``), SLVT (``scripts/check_slvt.py`` on both final
databases) and the tile's scan shift (the commands of ``make
check-scan-tile`` on the final databases: 40 of 40 chains, 34,884 flops,
0 wrong bits, link outputs low with scan_en high) pass. The landing check (``.ci/run``) passed 6 of 6 from a clean
clone at commit b899b0c with an empty HOME in 21 minutes, beside this
sign-off run.

8 Causes and not done
=====================

- The drop: the current of each partition copy and staging macro enters
  along one line; straps along that line with vias to every pin they
  cross, and short M7 straps to the nearest M8 strap where the bump straps
  leave no room for an M8 strap at the line, took the drop from 3.09% /
  3.31% to 1.87% / 1.85% without a partition run. The worst points are now
  the corner staging macros, with 0.13% to spare.
- The partitions' 0.408 um straps are no longer needed for the drop, and
  the partition keeps its 0.12 um straps.
- The repair round sets late partition pins back, but a repeater put into
  a clock net before the feeds are set is timed without parasitics: the
  first round's pins came 45 to 69 ps late on the routes, and only the
  repair round's check on the extracted routes caught it.
- Repeaters stand only on free ground within 30 um of their place on the
  line; a net whose whole path lies over a partition gets none. A path
  along the partition's edge would serve net16348.
- The enable net of the copied clock gates of queue group 0 bank 1 still
  misses by 28.1 ps after three repeaters; a clock gate copy placed nearer
  its enable logic, or the enable logic duplicated, was not tried.
- Flat timing needs the top's drivers of partition inputs sized for the
  partition's input wire, which the partition's view leaves out.
- Not done: the new repair script (commit b899b0c) has not been run from
  the route stage to the end; the top's floorplan check, the xprop check
  and the partition's checks were not run again, as neither the floorplan
  nor the partition changed.
