=====================================================================
Run record: partition ECO 13 and top route 13
=====================================================================

Partition ECO 13 takes route 12's routed partition (commit 76aee93, the
present RTL) through the ECO stage of commit 3f9a5d2 and on to its final
database, views and sign-off. Top route 13 is the top of the present RTL
built from floorplan to its final stage with the flow of commit be68aeb,
in a build folder of its own, on the views of route 12's final partition,
written before ECO 13 changed it.

1 Partition ECO 13
==================

Route 12's ECO only swapped threshold voltages, so that nothing needed
routing again, and sign-off left four items open: 73 pins over the slew
limit on one 94-load net, hold -3.1 ps at FF on scan_in[7], and three
router violations on M4 under the top-edge link pin strip, one of them a
short to VDD (tile_route12). The ECO stage now keeps the swaps and adds
three edits inside incremental global routing (commit 3f9a5d2):

- a net over the slew limit with more than 16 cell loads is split: its
  loads, in order along the longer side of their box, go in groups of at
  most 16 under a BUFx4f of the driver's flavour at each group's centre;
  the driver of a smaller net goes up a drive strength at a time;
- an endpoint still below the hold margin after the swaps gets up to four
  delay cells (HB1xp67) beside it while its setup keeps 40 ps;
- the signal nets named in the route stage's markers lose their wires.

Every unchanged cell is locked while the new ones are legalized with the
placement's padding, the nets of new, resized or moved cells are routed
again, and the detailed router stops after pass 10, reporting any
violation left.

A first version sized the slew net's driver up instead, from BUFx5 to
BUFx24, and the worst slew only went from 468.2 ps to 434.8 ps in the ECO
session: the net's wire, over 41 by 20 um from a driver at one corner,
sets it. It was stopped in detailed routing and not kept.

On route 12's routed database (six threads, beside the top):

================================ ===================== =====================
Figure (ECO session)             Before the ECO        After the ECO
================================ ===================== =====================
Setup / TNS at SS                -35.2 / -466.6 ps     +8.8 / 0.0 ps
Hold (worst corner)              -8.9 ps               +1.5 ps
Pins over the slew limit         73                    0
Router violations                3 (route stage)       1
Cell area                        6,461 um2             6,462 um2
================================ ===================== =====================

The swaps took 3 cells for hold and 97 for setup in the first pass and 1
more for setup in the second. The split put net5154's 93 loads under six
buffers; two delay cells took scan_in[7]'s first register from -2.9 ps to
+8.4 ps of hold with 144.2 ps of setup left; 8 cells were new or resized
and 13 nets were routed again. The incremental router read 277, 227 and
227 violations after passes 0 to 2, 5 after pass 3, 4 after passes 4 and 5,
and 1 after pass 10; passes 0 to 2 each went over the whole partition and
took most of the 84 minutes of the stage. The violation left is the route
stage's marker between net3394 and the VSS via stack of the M5 strap at
x 83.15 um, y 101.50 um; the short of net4009 to VDD and the spacing
marker of net7222 are gone.

A second version also blocked each marker's box, widened by 0.05 um, on
its layer for the ECO's routing, and removed the blockages before the
database was written. Its router left 17 violations after pass 10, all
within 1 um of the three blocked boxes, 16 of them on M4. It was dropped,
and the database of the first version was kept.

2 Sign-off of the partition
===========================

``signoff run signoff/are_port.toml --record -j 6`` on ECO 13's final
database, first with route 12's four pending rows still listed:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row are_port:lvs: remove the row
   FAIL  electrical   13 of 14 items passed   (the same for are_port:electrical)
   FAIL  slack        36 of 37 items passed   (the same for are_port:slack)
   OPEN  routing      5 of 6 items passed
         rules/Metal_Spacing/M4: 1, VSS and net3394 at 83.151 101.502 um
   SIGNOFF FAIL are_port (not signed off): 23 passed; failed: lvs, slack, electrical; open: routing

The three rows that no longer fail were removed, the routing row was
written for the one marker left, and the run was made again and recorded:

.. code-block:: text

   OPEN  routing      5 of 6 items passed
   PASS  slack, electrical, lvs, drc (36 of 121 windows), ir, power, clocks,
         bench, coverage, mutants, gatesim, equiv, rtl and 13 more
   SIGNOFF OPEN are_port (not signed off): 26 passed; open: routing

================================ ===================== =====================
Figure (sign-off)                Route 12              ECO 13
================================ ===================== =====================
Setup at SS                      +8.1 ps               +11.0 ps
Hold at SS / TT / FF             +4.8 / +0.7 / -3.1 ps +9.0 / +11.4 / +2.4 ps
Slew, worst at SS                462.3 ps (73 over)    300.2 ps (0 over)
Routing markers / LVS shorts     3 / 1                 1 / 0
Drop VDD / VSS                   0.280% / 0.452%       0.280% / 0.452%
Power at TT, workload            28.8 mW               28.8 mW
Wire length                      236,760 um            236,846 um
Cells (without taps and fill)    30,551                30,559
================================ ===================== =====================

Hold at FF is now set by rx_flit[106] to its receive register. The run's
figures are in ``runs/signoff.csv``.

Own checks on ECO 13's final database, each passing: SLVT 6.3% (1,926 of
30,559 cells; ``scripts/check_slvt.py``), insertion and skew 260.0 /
68.6 ps at SS, 195.3 / 54.3 ps at TT and 160.1 / 46.9 ps at FF over 7,444
sinks (``make clock-tree-check FLAT_DESIGN=are_port``), and scan shift on
the routed netlist, 8 of 8 chains, 7,442 flops, 0 wrong bits (``make
check-scan-final``).

The views of ECO 13's partition (``make port-views``) differ from route
12's in the timing arcs and by 0.3 ps in the clock insertion (mean
209.8 ps against 209.5 ps at SS), and its abstract differs in the
obstructions of the ECO's new wires.

3 Top route 13
==============

The top was built from its floorplan with the flow of commit be68aeb, at
eight threads, in a build folder of its own whose partition views were
written from route 12's final partition (``make port-views`` of route 12).
ECO 13 changed the partition after those views were written, so this top
holds route 12's partition; built from committed files, ``make
tile-final`` builds the top again on ECO 13's views.

================================ ===================== =====================
Figure                           Route 10 (old RTL)    Route 13
================================ ===================== =====================
Placement setup / TNS at SS      -97.7 / -5,963.8 ps   -80.5 / -1,620.6 ps
Placement hold                   -3.2 ps               -14.6 ps
Tree stage setup / hold          +20.0 / +10.0 ps      +20.0 / +10.0 ps
First global route, before       n/r                   -139.1 / -3,599.1 ps
repair, setup / TNS
Global route setup / TNS at SS   -42.0 / -1,186.4 ps   -91.7 / -2,693.8 ps
after repair
Global route hold after repair   -4.2 ps               -20.0 ps
Global route overflow            836                   1,030 (845 on M6)
Router after passes 0 to 6       clean after pass 6    13,667, 2,696, 1,854,
                                                       130, 75, 70, 70
Extracted routes, before the     n/r                   -218.0 / -33,324.8 ps,
ECO: setup / TNS, hold                                 hold -45.8 ps
================================ ===================== =====================

Placement took about 20 minutes, the tree stage 56 minutes and the route
stage about 2 hours, 57 minutes of it in the detailed router. The tree
stage placed the top's registers between 464.3 and 524.3 ps at SS (mean
482.7 ps) and each partition pin within 9.1 ps of its target of 273.2 ps.

On the extracted routes the worst setup paths all start at
u_tm_in.read_pointer_reg and end at the staging queue registers of bank 2
of both groups, in the south-east and north-west pockets. On the worst
(-218.0 ps), the register's clock comes at 562.7 ps and the capturing
queue register's at 433.0 ps, 129.7 ps earlier; a BUFx3 drives 62.6 fF
with 148.6 ps of wire behind it, a BUFx5 fans out to 68 loads, and the
last BUFx16f reaches the register's D pin over 124.7 ps of wire with
374.1 ps of slew. At global route the same path read -91.7 ps, with
106.5 and 83.7 ps on those two wires and 116 ps between the two clocks.
The router left its 70 violations in two spots on M2 to M7: 36 around x
100 to 120 um, y 60 to 80 um, 32 around x 180 to 200 um, y 120 to 140 um,
and 2 elsewhere.

The ECO stage's first round began on this database: it upsized 20 clock
trim buffers, put a repeater on the partition chains' root net (239 ps of
slew), set the four partition clock pins on a target of 306.8 ps at SS
(the top's registers now averaging 516.3 ps against the tree stage's
482.7 ps; the pins had come at 224.0 to 260.6 ps) with one to three delay
buffers each, upsized drivers in four rounds (58 pins still over the slew
limit after them) and added 89 delay cells for hold, 1,096 new or resized
cells and 2,436 nets in all. Its incremental detailed route stopped on a
pin without an access point after passes 0 and 1 (9,366 and 598
violations); the stage removed that net's wires and started the router
again, which then left 9,888, 1,131, 862, 600, 592, 554 and 547 violations
after passes 0 to 6. On its own extraction the first round's database
read:

================================ =====================
Figure                           ECO, first round
================================ =====================
Setup / TNS at SS                -108.0 / -1,105.6 ps
Hold (worst corner)              -27.4 ps
Router violations                547
Cell area                        60,241 um2
================================ =====================

The worst hold misses left are at tm_out_data[53]_reg and
tm_out_data[94]_reg (-27.4 and -23.4 ps) and at u_port_e's scan inputs
(-14.0 to -5.1 ps). The first repair round then put in 90 repeaters and
22 delay cells (180 new or resized cells, 385 nets to route again) and
had begun its incremental route; that round, the second and the final
stage were not completed, so this top has no ECO database, final
database, GDS, views or sign-off run.

4 Causes and next steps
=======================

- The ingest read pointer's paths decide the top. At global route they
  read -91.7 ps and on the extracted routes -218.0 ps: the tree stage's
  register arrivals (mean 482.7 ps) grew to a mean of 516.3 ps on the
  extracted routes, u_tm_in.read_pointer_reg is among the latest, the
  staging queues of bank 2 are among the earliest, and the path crosses
  the die from the south-west ingest corner to the banks' pockets on
  wires that the global route repair had buffered on the first routes'
  parasitics. Route 10's top, on the RTL before the staging halves, read
  -42.0 ps at global route.
- On that worst path at SS on the extracted routes, the launch clock
  passes a BUFx4 trim buffer of the tree stage (clkbuf_trim_2_3_13) that
  drives 43.9 fF with 149.5 ps of slew, and the BUFx8 leaf buffer after it
  takes 86.7 ps; the capture clock reaches its gated queue register at
  433.0 ps through five delay buffers and a clock-gate copy. The ECO's
  first round sizes such trim buffers up after routing (20 on this
  database); the tree stage puts in every trim buffer as a BUFx4
  (cts_trim_buffer). This comes from one STA session on the route
  stage's database with the ECO's extracted SPEF
  (``report_checks -format full_clock_expanded``).
- The router's two spots of violations lie in the top's own area beside
  the partitions; the tree and route stages of the top, unlike the
  partition's since route 12, legalize without setting the placement
  padding again (a setting of the session).
- The partition's last marker sits beside the VSS via stack of an M5
  strap, at a track that every routing of net3394 has taken.

The top's placement on ECO 13's views (``make tile-place``, six threads)
read -89.7 ps / -2,378.1 ps at SS and hold -14.3 ps; its later stages were
not run.

Not run: the top's ECO to its end, its final stage, ``make tile-views``,
the tile's sign-off, flat timing, the whole-tile clock check, the drop
split and the tile's scan shift; the partition's ``-test`` targets (the
checks did not change).
