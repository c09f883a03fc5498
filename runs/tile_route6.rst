=====================================================================
Run record: top route 6, the committed flow to sign-off
=====================================================================

1 Run
=====

The top's stages from the floorplan to the final stage ran on commit
bbed850's flow in a build folder of their own, with route 5's synthesis
netlist and the partition's route 6 with its views written from SPEF
(partition_views). The flow has the eleven-row port band (die 301.32 um),
the M6 straps over the partitions and macros, the cut-back straps at the
partition edges, and the tree aimed at the partition's 213.7 ps insertion.
The stages up to the tree ran at ten threads. The route stage was run again
from the tree's database at twelve threads, because the first attempt ended
with the session in the detailed router's pass 1, and the ECO and the final
stage ran at twelve threads. The ECO ran twice on the same routed database:
first as committed at bbed850, then with the change of commit 9fb908a
(section 3). The second is the one carried to GDS and sign-off.

2 Placement, tree and route
===========================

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

The detailed router's passes 0 to 6 left 16,606, 3,410, 2,838, 910, 698,
676 and 669 violations, against route 4's 44,519 after pass 0 and 8,350
after pass 6. Of the 669, 337 lie along u_port_w's top edge (x 26.8 to
39.0 um, y 176.6 to 177.4 um), where the west link's partition pins stand
on M5 at their densest, and 295 lie in the south port band under u_port_s's
link pins (x 144.5 to 156.9 um, y 4.1 to 6.4 um). Both are the partition's
link pin strip, 296 pins on M5 within 12.6 um of its top edge (make
check-floorplan), which u_port_w turns toward the north-west pocket, away
from its link ports on the west die edge, and which u_port_s sets into the
south port band beside the tile-memory and ring ports. The router reaches
those pins from M6 and M7. The strips of u_port_n and u_port_e carry
almost no violations. The rest are scattered. By kind, M6
end-of-line keep-out (282), M6 shorts (116), V6 cut spacing (82) and M7
shorts (43) lead.

M7 straps of the grid cross both strips, two VDD and two VSS between
x 25.1 and 37.5 um over u_port_w's and two VDD at x 145.0 and 155.8 um
over u_port_s's (read from the final database), and 12.6 um of M7 holds about 197 tracks at the
64 nm pitch for the 296 pins. Neither the strap crossings nor the track
count has been tried as a cause by a run.

The extracted routes read -108.7 ps of setup at SS (TNS -1,907.1 ps) and
-77.2 ps of hold, against -63.3 ps and -74.2 ps at the second global route.
The worst path runs from u_port_e to u_port_w.

3 ECO
=====

The ECO's feed step read the top's registers at a mean of 614.0 ps at SS
on the extracted routes, against 546.5 ps at the tree stage, so each
partition pin was set 400.3 ps late. Every pin was early (345.8 to
373.0 ps) and got one delay buffer. The Vt swaps then made 1,206 swaps for
hold and 235 for setup in three passes, and 247 for slew, and 1,998 delay
cells went in front of hold endpoints.

As committed at bbed850 the ECO ended at -147.2 ps of setup, at two
u_tm_in registers whose delay cells legalization had moved 11 um into the
crowded south pocket. Each then drove a long wire at a slew of 286 ps into
its register. The incremental detailed route, bounded at pass 2, also left
1,179 violations against the route stage's 669. Commit 9fb908a takes every
delay cell that legalization moved more than 4 um from its endpoint out
again (213 of 1,998) and lets the incremental detailed route run to pass 6.

The table gives the ECO stage's own figures, timed on its extracted
routes, for the same routed database.

=============================== ===================== =====================
Figure                          ECO at bbed850        ECO at 9fb908a
=============================== ===================== =====================
Setup at SS                     -147.2 ps             -85.4 ps
Setup TNS                       -658.4 ps             -373.8 ps
Worst hold                      -1.0 ps               -35.3 ps
Hold misses left                1                     85
Router violations after ECO     1,179 (pass 2)        560 (pass 6)
=============================== ===================== =====================

The ECO's passes 0 to 6 left 10,385, 1,410, 1,107, 680, 638, 602 and 560
violations. The 85 hold misses are u_tm_in registers that lost their delay
cells, up to -35.3 ps. The worst setup paths run from the staging head
register (beat_context) to the staging queue entries' clock gates (-85.4 to
-32.6 ps).

4 Sign-off
==========

The recorded sign-off run was made on commit 9fb908a with this layout and
the partition's route 6. Its lines for the open items read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 177 pins over; worst place20410/A 0.5961 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.085351 ns (at least 0), beat_context[1]_reg/QN to
              u_staging.g_queue_group[0].g_queue_bank[0].u_queue.g_entry[1].u_entry.u_clock_gate.u_icg/ENA;
              66 of 14530 endpoints miss, by 0.8533 ns in all
         fail hold/func/FF: -0.022741 ns (at least 0), tm_in_data[231] to u_tm_in.entry_data[231]_reg/D;
              52 of 14529 endpoints miss, by 0.4864 ns in all
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.078 % (at most 2), 21.5 mV at u_port_s (176.586, 59.258)
         fail drop/VSS: 3.3061 % (at most 2), 23.1 mV at u_port_w (58.878, 124.132)
   OPEN  lvs          6 of 7 items passed
         fail shorts: 48 shorts
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.067367 ns (at most 0.04545),
              u_tm_in.entry_data[184]_reg/CLK at 0.6408, mean 0.5734
   OPEN  routing      4 of 19 items passed

   OPEN  drc          3 of 7 items passed
         fail rule/V6.S.1-2-3: 73 of 'Min. spacing between V6 : 45nm' at (155.34, 6.32) in are_tile
         fail rule/M6.S.2: 36 of 'Min. horizontal spacing between M6 : 40nm' at (153.74, 6.29) in are_tile
         fail rule/M7.S.2: 8 of 'Min. vertical spacing between M7 : 40nm' at (148.05, 6.32) in are_tile
         fail rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (35.42, 177.19) in are_tile
         note: the deck ran on 193 of the die's 961 windows
   SIGNOFF OPEN are_tile (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical

The run took 52 minutes at twelve jobs. Bench, gate-level simulation,
equivalence, coverage, mutants, power, grid, placement, parasitics, SDC,
exceptions, levels and goals pass.

The table compares the recorded sign-off runs of route 4 with its
delay-cell ECO and route 6.

=============================== ===================== =====================
Item                            Route 4               Route 6
=============================== ===================== =====================
Setup at SS                     -14.2 ps (10)         -85.4 ps (66)
Hold at FF                      +2.1 ps               -22.7 ps (52)
Slew pins over 320 ps at SS     183                   177
Router markers                  8,646                 560
LVS shorts                      242                   48
Static drop VDD / VSS           5.10% / 4.83%         3.08% / 3.31%
Clock-pin slew                  325.4 ps at TT        passes
Port skew                       passes                67.4 ps at SS
DRC items failing               12 of 15 rules        4 of 7 items
=============================== ===================== =====================

Route 4's setup was read with partition views written without wires, so
its -14.2 ps and route 6's -85.4 ps rest on different partition models.
The same route 4 layout reads -139.5 ps with the views written from SPEF
(partition_views).

5 Flat checks
=============

Flat timing over both levels (make flat-timing) and the whole-tile clock
check (make clock-tree-check) ran on the final databases of route 6. The
table compares them with route 4 after its delay-cell ECO.

============================== ===================== =====================
Check                          Route 4 after ECO     Route 6
============================== ===================== =====================
func setup at SS               -228.7 ps (519)       -114.4 ps (306)
func setup TNS at SS           -25,519.6 ps          -6,220.1 ps
func hold at SS                +6.5 ps               +10.5 ps
func setup at FF               +112.0 ps             +50.5 ps
func hold at FF                +0.8 ps               -34.2 ps (88)
shift hold at FF               passes                -34.2 ps (88)
clk_core insertion / skew, SS  612.4 / 166.1 ps      729.4 / 198.8 ps
clk_core insertion / skew, TT  478.1 / 139.6 ps      575.0 / 176.1 ps
clk_core insertion / skew, FF  404.9 / 124.4 ps      488.2 / 161.8 ps
============================== ===================== =====================

The drop split between the levels (make check-ir-split, with the power
of both recorded sign-off runs) passes on route 6. It reads the top's own
share at 1.893% on VDD and 1.871% on VSS, worst at the corner staging
macros, against 2%, and the partition fed as u_port_e at 0.352% and 0.346%
against 1%. Sign-off's whole-tile analysis, which draws each partition
copy's current at the middles of its M5 straps, reads 3.08% and 3.31%.

The scan shift check on the final top with the routed partition passes on
40 of 40 chains and 34,884 scan flops, with the link outputs held low while
scan_en is high. The three commands of make check-scan-tile with
SCAN_TILE_DB=build/are_tile/8_final.odb were run outside make, because the
build folder holds route 6's databases without make's stamps and make
would have rebuilt them.

The ECO's feed step put the four partition copies within 27 ps of each
other at SS (register means 590.9 to 617.8 ps, each copy's own spread
43.9 ps). The whole-tile spread now comes from the top's own registers,
530.6 to 729.4 ps, with the staging queue entry registers of group 0 at
both ends: bank 0's registers are the earliest and bank 1's the latest.
They are clocked through the queue entries' clock gates, which the tree
builder puts on its macro tree, each gate driving about 146 registers spread
over 170 by 110 um. The tree stage's estimate of the top's mean (546.5 ps)
was 67.5 ps short of the extracted routes.

6 Not done
==========

- The partition with wider straps, which the drop estimate of 1.82% and
  1.95% rests on (tile_grid_partition_straps). A second trial with wider
  straps and input buffers drawn to within 12 um of their pins was stopped
  in the detailed router's pass 1 (18,685 violations after pass 0).
- A tree that clones the queue entries' clock gates per register cluster.
  A trial of the tree stage alone that counts the plain reset-synchronizer
  flops in the trims and holds the tree during repair estimated the whole
  tile at 615.1 ps and 83.4 ps at SS on placement parasitics, and it is not
  in the flow.
- Pin access at the two link pin strips, for example by cutting the M7
  straps back over them as the M6 straps are cut at the partition edges.
- Delay cells for the u_tm_in registers placed nearer their drivers, where
  the south pocket has room, so that the hold misses close without the
  setup cost.
