=====================================================================
Run record: top route 7, copied clock gates and a held top
=====================================================================

1 Run
=====

The top's stages from the power grid to the final stage ran on commit
71bc7b7's flow in a build folder of their own, with route 5's synthesis
netlist, route 6's floorplan database (its script is unchanged since) and
the partition's route 6 with its views written from SPEF. The power grid
ran at four threads, placement and the tree at ten, and the route, ECO and
final stages at twelve. The tree stage ran twice: the first attempt, on
commit b287770, stopped in its timing repair after 46 minutes (RSZ-3006,
section 3), and commit 71bc7b7 changed that one point.

The changes against route 6, each aimed at a cause read in route 6's
record:

- The clock gates whose registers spread wider than 40 um are copied
  before the tree is built, one copy beside each group of at most 32
  registers (23 gates, 118 copies). The builder's tree over the gates
  clusters 10 within 50 um instead of its default.
- The partition chains are first built without delay buffers to find the
  earliest each pin can be reached, and the top's early branches are
  delayed up to the latest such floor plus the partition insertion. The
  chain buffers stand 100 um apart instead of 60 um.
- The clock study's tree-stage changes: the plain flops count in the trims,
  a trim delays only the early registers of a leaf net, each step is
  legalized before its arrivals are read, the chains are built twice and
  hang on a buffer beside the clock port, and the tree is held in place
  during the stage's timing repair.
- The M7 straps and their vias are cut back over each partition's link pin
  strip, from 2 um inside the edge to 8 um beyond it (15 straps, 18 vias).
- Each partition output whose loads stand more than 40 um away gets a
  BUFx6f beside its pin before global routing (858 outputs).

2 Tree
======

Two trials of the tree stage on route 6's placement, run up to the chains
with the stage's own script at two threads, chose the builder's gate
clustering and the chain spacing. The table gives the top's registers at
SS on placement parasitics after the first trims, as the stage log prints
them.

==================================== =================== ==================
Tree                                 Top registers (ps)  Mean (ps)
==================================== =================== ==================
Route 6 (clock study trial)          530.0 to 591.3      544.4
Gates copied, default clustering     436.2 to 496.1      450.1
Gates copied, 10 within 50 um        388.6 to 448.5      405.5
==================================== =================== ==================

Alone, the chains reached their pins no earlier than 156.9, 159.9, 192.0
and 290.0 ps (u_port_w, u_port_s, u_port_n, u_port_e) with a buffer every
60 um, and 145.3, 146.3, 185.6 and 258.2 ps with one every 100 um. Held to
u_port_e's floor plus the partition's 213.7 ps, the top's registers then
ended the trims at 493.8 to 531.4 ps and at 461.9 to 492.3 ps.

The recorded stage read the same top, 461.9 to 492.3 ps (mean 475.1 ps),
and put the partition pins at 251.8, 257.7, 260.2 and 280.6 ps against a
target of 261.4 ps. u_port_e came 19.2 ps late: its floor was read with
the other chains not yet in place, and their load on the port buffer
moved it from 258.2 to 280.6 ps. The chains should be measured together.

On the same basis as the clock study (placement parasitics, each partition
copy's registers taken as its pin's arrival plus the partition's own
insertion from its view), the whole tile comes to 435.9 to 511.1 ps at SS
(skew 75.2 ps) and 266.6 to 338.4 ps at FF (71.8 ps), against 497.6 to
627.3 ps (129.7 ps) and 302.6 to 402.8 ps (100.1 ps) for route 6's tree.
These are estimates; the routed figures are in section 5.

The first attempt's timing repair stopped with RSZ-3006: the copied gates
were held with the tree, and repair could not buffer ahead of their enable
pins, on nets that now reach up to a dozen gates. Its setup repair had
reached -248.0 ps at a copied gate's enable by then, against route 6's
-415.7 ps at the start of its repair. Commit 71bc7b7 keeps the gates in
place without holding them. The recorded stage ended at +20.0 ps of setup
and +10.0 ps of hold at SS on placement parasitics (route 6: -48.4 ps and
+10.0 ps), with 3,009 hold buffers against route 6's 875. The hold
repair started from -64.7 ps (route 6: -68.0 ps), at the u_tm_in
registers' data inputs in both.

The stage's report lists slews up to 699 ps at SS at the scan enable
pins of the copied gates, which the route stage's electrical repair
buffers.

3 Route
=======

=============================== ===================== =====================
Figure                          Route 6               Route 7
=============================== ===================== =====================
Setup / hold at placement (SS)  -88.6 / -7.4 ps       -88.6 / -7.4 ps
Setup / hold after the tree     -48.4 / +10.0 ps      +20.0 / +10.0 ps
First global route overflow     661                   559
Setup at first global route     -92.8 ps              -127.2 ps
Second global route overflow    814                   636
Setup / hold at second route    -63.3 / -74.2 ps      -42.9 / -6.9 ps
Detailed router after pass 0    16,606                16,058
Detailed router after pass 6    669                   549
Extracted setup / hold (SS)     -108.7 / -77.2 ps     -85.4 / -24.9 ps
Extracted setup TNS             -1,907.1 ps           -3,499.9 ps
=============================== ===================== =====================

The detailed router's passes 0 to 6 left 16,058, 3,810, 3,105, 1,016,
726, 559 and 549 violations. With the M7 straps cut back, the strips of
u_port_w and u_port_s keep 157 and 107 of them (route 6: 337 and 295). A
new cluster of 241 lies in the south port band at x 99.1 to 104.6 um and
y 2.3 to 6.0 um, on M2 to M5, between the tile-memory input nets
(tm_in_data) and the nets of the tree stage's hold buffers in front of the
u_tm_in registers. By kind, M6 end-of-line keep-out (144), M4 end-of-line
keep-out (54), V6 cut spacing (37) and M6 shorts (36) lead.

Cause of the strip violations, read after the run. Both levels use the
kit's track grids, with M3 tracks 9 nm and M5 tracks 12 nm from the origin.
The partition's pins stand on its own tracks, 698 of them on M3 and 476 on
M5, the 296 link pins of the strip among the latter. A copy mirrored in x
(u_port_w, MY, and u_port_s, R180) can put only one of the two layers on
the top's tracks: on an R0 copy the two pin grids sit 3 nm apart modulo
12 nm, and on a mirrored one -3 nm. The floorplan puts the M3 pins on
track (with the M5 pins on track, an M3 pin of each mirrored copy had no
access point, DRT-0073), so the M5 pins of u_port_w and u_port_s stand
6 nm off their tracks. These are exactly the two copies whose strips hold
the violations, while u_port_n (R0) and u_port_e (MX), with every M5 pin
on track, have none. The fix lies in the partition: its pins on one of
the two layers only along each edge, or both levels on M3 and M5 track
offsets whose difference is a multiple of 6 nm. Neither has been run.

4 ECO
=====

The ECO's feed step read the top's registers at a mean of 516.6 ps at SS
on the extracted routes, against 475.1 ps at the tree stage (route 6:
614.0 ps against 546.5 ps), so each partition pin was set 302.9 ps late.
u_port_w, u_port_s and u_port_n were early and got one delay buffer each
(301.5, 319.4 and 302.5 ps expected); u_port_e was 22.2 ps late at
325.1 ps and has no delay buffer to give up. The Vt swaps made 220 swaps
for hold and 81 for setup in three passes and 199 for slew, and 74 delay
cells went in front of hold endpoints (route 6: 1,998), none of which
legalization moved beyond 4 um.

The first attempt of the stage stopped a minute into its incremental
detailed route with DRT-1231, a scan enable pin without access point
(u_staging.g_queue_group[1].g_queue_bank[2].u_queue.read_enable_reg/SE)
on a net that the ECO had not touched. Commits 692d673 and c76f8e5 remove such a net's wires and run
the route again. The recorded stage did so once for that pin, and the
second route ran through.

=============================== ===================== =====================
Figure                          Route 6 ECO           Route 7 ECO
=============================== ===================== =====================
Setup at SS, extracted          -85.4 ps              -33.1 ps
Setup TNS                       -373.8 ps             -315.1 ps
Worst hold                      -35.3 ps              -19.3 ps
Hold misses left                85                    2
Router violations after ECO     560                   345
Top cells after the ECO         40,139                40,001
=============================== ===================== =====================

The ECO's passes 0 to 6 left 5,883, 927, 752, 517, 402, 380 and 345
violations. The worst setup paths now run from the west link inputs
(lnk_w_rx_flit) into u_port_w, whose receive pins stand in the strip on
the partition's far edge from the west ports, at -33.1 to -13.8 ps. The
two hold misses left are tile-memory output registers (tm_out_data[95]
and [83], -19.3 and -8.8 ps).

5 Sign-off
==========

The recorded sign-off run was made on commit c76f8e5 with this layout and
the partition's route 6 (signoff run signoff/are_tile.toml --record -j 12).
Its lines for the open items read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 155 pins over; worst
              u_staging.g_queue_group[0].g_queue_bank[2].u_queue.entry_data[83]_reg/D
              0.4406 ns (at most 0.32)
         fail slew/func/TT: 104 pins over   fail slew/func/FF: 97 pins over
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.010681 ns (at least 0), lnk_w_rx_flit[111] to
              u_port_w/rx_flit[111]; 3 of 14648 endpoints miss, by 0.0187 ns in all
         fail hold/func/TT: -0.001532 ns (at least 0), tm_in_beat[7] to
              u_tm_in.entry_control[22]_reg/D; 2 of 14647 endpoints miss
         fail hold/func/FF: -0.019309 ns (at least 0), ingest_errors[15]_reg/QN to
              tm_out_data[95]_reg/D; 11 of 14647 endpoints miss, by 0.07498 ns in all
   OPEN  lvs          6 of 7 items passed
         fail shorts: 43 shorts
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.0779 % (at most 2), 21.5 mV at u_port_s (176.586, 59.258)
         fail drop/VSS: 3.3061 % (at most 2), 23.1 mV at u_port_w (58.878, 124.132)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row are_tile:clocks: remove the row
   OPEN  routing      4 of 32 items passed
   OPEN  drc          3 of 9 items passed
         fail rule/M4.S.1: 2   fail rule/M4.S.2: 12   fail rule/M5.S.2: 2
         fail rule/M6.S.2: 22 at (151.54, 6.29)   fail rule/M7.S.2: 2 at (29.58, 177.08)
         fail rule/V6.S.1-2-3: 24 at (150.77, 6.35)
         note: the deck ran on 193 of the die's 961 windows
   SIGNOFF FAIL are_tile (not signed off): 22 passed; failed: clocks; open: routing,
         ir, drc, lvs, slack, electrical

The run took 42 minutes at twelve jobs. Bench, gate-level simulation,
equivalence (with the copied clock gates), coverage, mutants, power, grid,
placement, parasitics, SDC, exceptions, levels and goals pass. The router
markers lie at the strips of u_port_w (M7 at 29.58, 177.08) and u_port_s
(M6 and V6 at x 147.9 to 151.7, y 6.3) and in the south port band at
x 99.6 to 102.3 um (M4 and M5).

The clocks item's own checks all pass on route 7, port skew and clock-pin
slew included; the run failed it only because the pending row from route 6
was still listed, and the row was removed after the run. The hold misses
at TT and FF are the shift and func modes' same endpoints.

The table compares the recorded sign-off runs of routes 6 and 7.

=============================== ===================== =====================
Item                            Route 6               Route 7
=============================== ===================== =====================
Setup at SS                     -85.4 ps (66)         -10.7 ps (3)
Setup TNS at SS                 -853.3 ps             -18.7 ps
Hold at FF                      -22.7 ps (52)         -19.3 ps (11)
Hold at TT                      -5.1 ps (8)           -1.5 ps (2)
Slew pins over 320 ps at SS     177 (worst 596.1 ps)  155 (worst 440.6 ps)
Router markers                  560                   349
LVS shorts                      48                    43
Static drop VDD / VSS           3.08% / 3.31%         3.08% / 3.31%
Port skew at SS                 67.4 ps               passes
DRC markers                     119 (4 items fail)    64 (6 items fail)
=============================== ===================== =====================

6 Flat checks
=============

Flat timing over both levels (make flat-timing) and the whole-tile clock
check (make clock-tree-check) ran on the final databases of route 7.

============================== ===================== =====================
Check                          Route 6               Route 7
============================== ===================== =====================
func setup at SS               -114.4 ps (306)       -70.1 ps (220)
func setup TNS at SS           -6,220.1 ps           -3,502.7 ps
func hold at SS                +10.5 ps              +8.9 ps
func setup at FF               +50.5 ps              +169.8 ps
func hold at FF                -34.2 ps (88)         -19.3 ps (24)
shift hold at FF               -34.2 ps (88)         -19.3 ps (24)
clk_core insertion / skew, SS  729.4 / 198.8 ps      558.1 / 103.7 ps
clk_core insertion / skew, TT  575.0 / 176.1 ps      438.5 / 95.9 ps
clk_core insertion / skew, FF  488.2 / 161.8 ps      372.8 / 91.9 ps
============================== ===================== =====================

At SS the top's own sinks span 454.4 to 549.4 ps and the partition copies'
registers 475.4 to 519.3 ps (u_port_w), 493.3 to 537.2 ps (u_port_s),
492.3 to 536.2 ps (u_port_n) and 513.9 to 558.1 ps (u_port_e). The latest
sinks are u_port_e's, whose pin came 22.2 ps after its target at the ECO
and has no delay buffer to give up; the earliest are the top's. Building
all four chains before their floors are read, so that u_port_e's floor
includes the other chains' load, would hold the top and the other copies
that much later.

The drop split check (make check-ir-split, with route 7's sign-off power)
passes: the top's own share 1.893% on VDD and 1.870% on VSS, the partition
fed as u_port_e 0.352% and 0.346%. The SLVT script and the scan shift
check on the final top were not run on route 7; their figures in the
README come from route 6.

7 Not done
==========

- The partition pin plan or track offsets that put the mirrored copies'
  M5 pins on the top's tracks (section 3).
- Chain floors read with all four chains in place (section 6).
- The partition with 0.408 um straps, which the drop estimate of 1.82% and
  1.95% rests on (tile_grid_partition_straps).
- The south port band cluster of router violations among the tile-memory
  input nets and the tree stage's 3,009 hold buffers.
