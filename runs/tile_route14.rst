=====================================================================
Run record: top route 14
=====================================================================

Top route 14 builds the top of the present RTL from its placement to its
final database, views and sign-off, on the views of ECO 13's routed
partition (tile_route13), at fourteen threads in the main build folder.
The placement is that of ``make tile-place`` on ECO 13's views (commit
7fd84e7: -89.7 / -2,378.1 ps at SS, hold -14.3 ps); the later stages ran
with the flow of commit 82a3c1d.

1 Flow changes
==============

Route 13 left three causes in the top's flow (tile_route13, section 4):
trim buffers of the tree stage put in as BUFx4 whatever they drive, stages
after placement legalizing without the placement padding, which is a
setting of the session and not of the database, and an ECO whose rounds
each pass over the whole die in detailed routing.

- The route stage (``6_route.tcl``), the ECO's first round (``7_eco.tcl``)
  and its repair round (``eco_repair.tcl``) set the placement padding
  again before they legalize. The route stage's first legalization thus
  spaces every cell that the tree stage put in (commit fcd9f53).
- The ECO runs its first round alone; its database and extraction become
  the stage's (commit 82a3c1d). The repair round stays in
  ``eco_repair.tcl`` and runs for each name listed in
  ``eco_repair_rounds``, which is empty. Route 13's first round took 90
  minutes at eight threads, half of it in a detailed route that stopped on
  a pin without an access point and was started again.

2 Tree stage with load-sized trims (withdrawn)
==============================================

Commit fcd9f53 also sized each trim buffer of the tree stage for its
load: BUFx4, BUFx6f, BUFx8 or BUFx12f, the first whose output slew on the
placement's wires stayed within 50 ps, and set the placement padding in
the tree stage too. The tree stage ran once so (14 threads, 61 minutes):

================================ ===================== =====================
Figure (tree stage, SS)          Route 13              Load-sized trims
================================ ===================== =====================
Trims sized up, passes 1 / 2     none                  12 / 27
Registers after the second pass  464.3 to 524.3 ps     446.8 to 484.0 ps
Registers after the chains       464.3 to 524.3 ps     447.6 to 659.0 ps
Setup / TNS                      +20.0 / 0.0 ps        -13.4 / -16.9 ps
Hold                             +10.0 ps              +10.0 ps
================================ ===================== =====================

The second pass drew the registers closer together, but in the third pass
one branch under a leaf buffer of the register tree
(clkbuf_leaf_6_clk_core_regs) stayed below the floor in every one of the
eight rounds and took a new BUFx4 trim in each, and once the partition
chains were built its registers came at up to 659.0 ps, 195 ps after the
mean, so the clock report read 437.3 ps of skew. One STA session on that
database showed that a ninth trim moves the registers by 26 ps, so the
arrivals are read afresh after each round; why the branch read early in
every round was not found. The stage was stopped in the route stage that
followed, and the tree stage went back to its route 13 form (commit
4fbada3). The ECO's first round already sizes up trims whose routed slew
is over 80 ps.

3 Route 14
==========

The stages after placement ran with ``make tile-final THREADS=14`` from
the tree stage on: tree 66 minutes, route 91 minutes (46 of them in the
detailed router), ECO 60 minutes, final stage 5 minutes.

================================ ===================== =====================
Figure (SS unless named)         Route 13              Route 14
================================ ===================== =====================
Tree stage setup / hold          +20.0 / +10.0 ps      +20.0 / +10.0 ps
Top registers after the tree     464.3 to 524.3 ps,    451.0 to 510.5 ps,
                                 mean 482.7 ps         mean 473.7 ps
Global route before repair,      -139.1 / -3,599.1 ps, -126.4 / -10,262.9 ps,
setup / TNS, hold                hold -15.8 ps         hold -28.0 ps
Global route after repair,       -91.7 / -2,693.8 ps,  -109.7 / -940.4 ps,
setup / TNS, hold                hold -20.0 ps         hold -30.9 ps
Global route overflow            1,030 (845 on M6)     961 (810 on M6)
Router after passes 0 to 6       13,667, 2,696, 1,854, 14,062, 2,443, 2,084,
                                 130, 75, 70, 70       237, 121, 115, 97
Extracted routes before the ECO  -218.0 ps             -134.7 ps
ECO first round: setup / TNS     -108.0 / -1,105.6 ps  -99.5 / -1,232.3 ps
ECO first round: hold            -27.4 ps              -21.3 ps
ECO router violations            547                   579
================================ ===================== =====================

The tree stage reached each partition clock pin within 4.8 ps of its
target of 263.9 ps. The route stage's report (``6_route.rpt``) repeats the
global route's estimate, since its session times no extracted wires; the
figure before the ECO comes from one STA session on the route stage's
database with the ECO's own extraction (``7_eco_before.spef``).

On that extraction the worst path runs from the ingest valid input
``tm_in_valid`` (input delay 320 ps) to the enable of a copied clock gate
of ingest entry 1, over a BUFx16f that drives 24.0 fF through 191.5 ps of
wire. The ingest read pointer's paths to the staging queues, which led on
route 13's extraction, are not the worst on this one.

The ECO's first round sized up 18 trim buffers, put a repeater on the
partition chains' root net (197.7 ps of slew), and set the four partition
clock pins on a target of 293.6 ps at SS (the top's registers averaging
503.4 ps on the routes; the pins had come at 228.4 to 257.2 ps) with one
to three delay buffers each. It swapped 196 cells for hold and 222 for
setup in its first pass, 26 and 25 in the second and 4 and 3 in the third,
and 310 drivers for slew; four upsizing rounds left 55 pins over the slew
limit. It placed 30 delay cells for hold and took out the 12 that
legalization moved more than 4 um: 779 new or resized cells and 1,767 nets
routed again. The incremental detailed route stopped once on a pin without
an access point (``u_tm_in.entry_data[468]_reg/SI``, after pass 1 with 628
violations); the stage removed that net's wires and routed again: 11,690,
1,174, 878, 603, 582, 580 and 579 violations after passes 0 to 6.

The 579 violations are 178 shorts, 184 end-of-line keep-outs, 67 spacing,
66 cut spacing, 45 rechecks, 33 end-of-line spacing and 6 cut shorts. 119
lie within 20 um of u_port_w's lower inner corner (x 100 to 120 um, y 60 to
80 um), where the route stage had left 75 of its 97 and route 13's 36 of
its 70; that box holds 767 cells, 194 of them scan flops. Route 13's second spot, beside u_port_e at x 180 to
200 um, y 120 to 140 um, holds the route stage's next 18. Most of the rest
lie in the centre between the partitions (x 120 to 200 um, y 100 to
140 um), where the ECO put in its cells.

The final stage's report, on its own extraction after fill, reads
-99.5 / -1,260.4 ps of setup and -34.6 ps of hold.

The layout picture is ``are_tile_final.png``.

4 Sign-off
==========

``signoff run signoff/are_tile.toml --record -j 12`` on the final
database, with the pending rows of route 10 for slack and electrical and
a new row for routing written before the run from the ECO's router
report:

.. code-block:: text

   PASS  lock, size, design, structure, bench, equiv, crossings, coverage,
         gatesim (24 of 24), parasitics, placement, corners, grid, macros,
         power, rtl, clocks, constrained, sdc, drc (193 of 961 windows), goals
   OPEN  electrical   7 of 13: slew/func/SS 58 pins over, worst place19079/A 0.6272 ns
   OPEN  slack        37 of 42: setup/func/SS -0.099486 ns, u_port_w/pb_rd_data[94] to
                      tm_out_data[94]_reg/D, 74 of 14925 endpoints; hold/func/FF -0.022954 ns,
                      scan_in[11] to u_port_e/scan_in[3], 24 endpoints
   OPEN  mutants      1 of 2: all 25 of 30 caught (83.3%, at least 85)
   OPEN  routing      4 of 17: 29 violations, all at 110.5 to 113.0 um, 71.4 to 72.9 um
   FAIL  lvs          6 of 7: 4 shorts
   FAIL  ir           0 of 2: drop/VDD 2.1777 %, drop/VSS 2.0797 % (at most 2)
   OPEN  levels       0 of 1: are_port's report says OPEN
   SIGNOFF FAIL are_tile (not signed off): 22 passed; failed: ir, lvs;
         open: mutants, routing, slack, electrical, levels

The rows for slack and electrical were written again with the run's
figures, and rows were added for LVS and IR drop, which failed without a
row; the run was not made again.

================================ ===================== =====================
Figure (sign-off)                Route 10 (old RTL)    Route 14
================================ ===================== =====================
Setup at SS                      -28.1 ps, 1 endpoint  -99.5 ps, 74 endpoints
Hold at FF / TT                  passes                -23.0 / -2.7 ps
Slew, pins over at SS            2 (worst 350.3 ps)    58 (worst 627.2 ps)
Drop VDD / VSS                   1.87% / 1.85%         2.18% / 2.08%
Routing / LVS shorts             clean / 0             29 / 4
================================ ===================== =====================

The worst setup path runs from u_port_w's pb_rd_data[94] output to the
tile-memory output register tm_out_data[94]_reg. The hold misses are all
at u_port_e's scan inputs, fed from the top's scan_in ports; the ECO's
first round listed them among the 25 hold misses that it left. The slew misses are led by the scan
enable of the copied clock gates of staging queue group 0 bank 0, about
600 ps at every corner; the ECO's first round only resizes drivers. The
drop's worst points are the corner staging macros, as on route 10.

5 Own checks
============

Each on the final database, after the sign-off run:

- Flat timing over both levels (``make flat-timing``, four threads):
  setup -105.8 ps at SS on 441 endpoints (TNS -13,528.3 ps) in func, from
  u_port_w's pb_rd_data[94]_reg to tm_out_data[94]_reg; hold -14.5 ps at
  FF on 13 endpoints in func and shift, from the tm_in_valid input to the
  clock-gating check of a copied clock gate of ingest entry 1; setup at
  FF, shift at SS and hold at SS pass. Fails (route 10: -58.7 ps).
- Whole-tile insertion and skew (``make clock-tree-check``): clk_core
  603.3 / 141.4 ps at SS, 464.7 / 113.6 ps at TT and 398.5 / 109.5 ps at
  FF over 35,172 sinks; clk_ring 154.9 / 42.0 ps at SS. Fails at every
  corner on skew and at SS on insertion (route 10: 551.4 / 84.7 ps).
- SLVT share (``make check-slvt-final``): top 5.9% (2,221 of 37,877
  cells), partition 6.3%. Passes.
- Tile scan shift (``make check-scan-tile
  SCAN_TILE_DB=build/are_tile/8_final.odb``): 40 of 40 chains, 35,282
  flops, 0 wrong bits, link outputs low in shift. Passes.
- Views (``make tile-views``): the abstract and the SS, TT and FF views
  were written.
- Drop split (``make check-ir-split``): The top's own share 2.012% on VDD (over its 2% at the staging macro u_bank_g0_b1_hi) and 1.927% on VSS, the partition fed as u_port_n 0.336% and 0.496%; the worst sums, 2.012% and 1.927%, lie in the top and pass the 3% limit.

6 Causes and next steps
=======================

- Sign-off's 29 routing violations and the 4 LVS shorts lie within 3 um
  of u_port_w's lower inner corner (x 110.5 to 113.0 um, y 71.4 to
  72.9 um), where the launch nets of the clock feeds of staging macros
  u_bank_g1_b0 and u_bank_g1_b1 cross forward_flit, pb_rd_data and trim
  nets. The router left its most violations there in routes 13 and 14,
  with or without the placement padding, so the cause lies in the
  floorplan or the cells placed at that corner, not in the padding.
- The ECO's single round leaves the long-net slew misses and the
  partition scan-input hold misses; the repair round, which places
  repeaters and delay cells on the first round's routes, costs another
  whole-die incremental route.
- The incremental route of the first round stopped once on a pin without
  an access point, as in route 13, which cost about half an hour.
- The tree stage with load-sized trims read early arrivals for one branch
  in every round of its third pass; the cause was not found.

Not run: ``make check-floorplan`` and ``make check-xprop`` (neither the
floorplan nor the RTL changed since route 11), the partition's checks (the
partition did not change), and the ``-test`` targets of the own checks (the
checks did not change).
