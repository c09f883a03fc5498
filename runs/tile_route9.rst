=====================================================================
Run record: route 9, the top rebuilt on the routed partition's views
=====================================================================

1 Runs
======

The top was built again from synthesis on the views and abstract of route
8's routed partition (the partition was not run again and its recorded
SIGNOFF PASS stands, runs/tile_route8.rst): synthesis to placement with
``make tile-place THREADS=7``, the tree with ``make tile-cts THREADS=7``
and the route, ECO and final stages with ``make tile-final THREADS=10``,
all on the flow of commit e1bf39a, in a checkout of its own. That build
is called ECO 1 below. The ECO stage was then run again on the same
routed database with the ECO of commit 4237601, by its script (eight
threads, as make's default), and the final stage after it (twelve
threads); that build is called ECO 2. A clean ``make tile-final`` runs
the same ECO on the same routed database.

Changes against route 8 (commit e1bf39a):

- The tree stage trims whole branches: the loads of a tree net whose
  registers all come before the floor move together behind one trim
  buffer at the net's driver, ahead of a clock gate rather than behind it,
  and once at the root rather than on every leaf net. Route 8 trimmed
  leaf nets only (about 4,000 buffers) and left copied queue gates 302 ps
  ahead of their registers at sign-off, which the gates' enable paths
  lost.
- The partition chains use SLVT BUFx12f buffers 130 um apart (route 8:
  LVT, 100 um). On route 8's placement, u_port_e's chain alone read
  223.7 ps from its first buffer to the pin with LVT buffers every 100 um,
  203.4 ps every 130 um, 187.4 ps with SLVT every 100 um and 170.4 ps
  with SLVT every 130 um, at SS on placement estimates, with 17 to 20 ps
  of slew at the pin.
- The staging macros' feeds from the ungated tree run along a shortest
  path over free ground (a breadth-first walk on 4 um squares, partitions
  and macros blocked), with a repeater every 100 um (route 8: one launch
  buffer in the centre driving 100 to 245 um of wire to each macro). The
  feed takes the tree level at or at most 8 ps past the target and gets
  delay buffers beside the pin while early.
- The ECO sets each staging macro's clock pin back on the top's mean
  register arrival on the extracted routes, as it does the partition
  pins, and upsizes the drivers of nets over the slew limit in four
  rounds (two).

The ECO of ECO 2 (commit 4237601) adds two changes, both on the
extracted routes (section 5): trim buffers whose output slew is over
100 ps at SS go up to two drive strengths up before the feeds are set, and
the partition and macro feeds read the arrival after each delay buffer
that they add instead of adding an estimated step.

2 Placement and tree
====================

================================ ===================== =====================
Figure                           Route 8               Route 9
================================ ===================== =====================
Placement setup at SS            -170.7 ps             -84.5 ps
Placement setup TNS              -3,722.9 ps           -5,208.4 ps
Chain floors (w, s, n, e)        167.1, 172.6,         153.9, 159.7,
                                 210.6, 283.0 ps       175.3, 245.1 ps
Top registers held from          498.5 ps              449.4 ps
Trim buffers (three passes)      about 4,000           182
Top registers after the trims    498.7 to 531.7 ps     449.4 to 508.0 ps
Top registers' mean              511.0 ps              477.1 ps
Macro pins against the mean      -30.6 to +17.1 ps     -0.1 to +11.8 ps
Partition pins against target    -10.8 to +3.2 ps      +0.7 to +4.3 ps
Hold repair start (SS)           -64.5 ps, 2,585 ends  -78.1 ps, 1,373 ends
Hold buffers                     4,216                 2,543
Setup / hold at the tree's end   -58.7 / n/r ps        +20.1 / +10.1 ps
================================ ===================== =====================

All figures are at SS on placement estimates, from the stages' logs and
reports. The tree read the routed partition's insertion (184.7 to
232.5 ps, mean 214.3 ps); route 8's tree read the partition's tree-stage
view (mean 225.5 ps). The trims' first pass delayed 111 branches in six
rounds and the second 71 in five; route 8's second pass delayed 714 leaf
nets a round for five rounds.

3 Route
=======

=============================== ===================== =====================
Figure                          Route 8               Route 9
=============================== ===================== =====================
Setup at first global route     -95.0 ps              -108.4 ps
Setup after its repair          -47.8 ps              -61.2 ps
Second global route overflow    632                   628
Detailed router, passes 0 to 6  14,469 to 11          13,584 to 0
Extracted setup / hold (SS)     -103.0 / -58.9 ps     -115.5 / -34.8 ps
Extracted setup TNS             -8,480.2 ps           -3,625.9 ps
=============================== ===================== =====================

The detailed router's passes left 13,584, 2,241, 1,708, 61, 4, 4 and 0
violations.

4 ECO 1 and its sign-off
========================

On the extracted routes the top's registers came at a mean of 534.0 ps at
SS (477.1 ps at the tree stage), the partition pins at 352.9, 341.7,
337.4 and 256.2 ps (u_port_e, n, s, w) against a target of 319.7 ps, and
the twelve macro pins at 511.0 to 540.4 ps (route 8: 480.3 to 618.7 ps on
the sign-off run's routes). The ECO took a delay buffer from each of
u_port_e, n and s and added one at u_port_w, n and s (an estimated step
of 43 ps a buffer), and added one at two macros. It made 747, 9 and 1 hold
swaps and 94, 1 and 0 setup swaps in its three passes, 215 flavour swaps
for slew, upsized 68, 31, 27 and 17 drivers in its four rounds (38 pins
over the limit left in the session), and placed 455 delay cells for hold
(13 beyond 4 um taken out). The incremental route's passes left 8,203,
575, 322, 12 and 0 violations. The stage's report read setup -34.7 ps
(TNS -347.3 ps) and hold -8.0 ps.

``signoff run signoff/are_tile.toml --record -j 12`` on this layout
(commit e1bf39a with the ECO of ECO 2 not yet in the checkout that built
it; 31 minutes) read:

.. code-block:: text

   FAIL  macros       11 of 12 items passed
         fail pending/*: nothing fails under the pending row are_tile:macros: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 52 pins over; worst _21647_/A 0.4657 ns (at most 0.32),
              wire23216/A 0.4061 ns (at most 0.32)
         fail slew/func/TT: 31 pins over   fail slew/func/FF: 26 pins over
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.02814 ns (at least 0), lnk_w_rx_flit[136] to
              u_port_w/rx_flit[136]; 21 of 14656 endpoints miss, by 0.1894 ns in all
         fail hold/func/TT: -0.001531 ns (at least 0), tm_in_data[65] to
              u_tm_in.entry_data[321]_reg/D; 1 of 14655 endpoints miss
         fail hold/func/FF: -0.016176 ns (at least 0), the same path;
              184 of 14655 endpoints miss, by 0.8101 ns in all
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row are_tile:lvs: remove the row
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.0897 % (at most 2), 21.6 mV at u_port_s (176.583, 59.258)
         fail drop/VSS: 3.3116 % (at most 2), 23.2 mV at u_port_w (58.983, 124.132)
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.070196 ns (at most 0.04545),
              u_tm_in.entry_data[275]_reg/CLK at 0.5694, mean 0.4992;
              374 of 775 port registers over
         fail port_skew/func/TT/clk_core: 0.05981 ns; 79 of 775 over
         fail port_skew/func/FF/clk_core: 0.053595 ns; 68 of 775 over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL are_tile (not signed off): 23 passed; failed: macros, lvs;
         open: ir, slack, clocks, electrical

The macros item and LVS pass on their own items: the top now holds the
routed partition's abstract, and LVS finds no short and no open (route 8:
3 shorts, two of them on partition output nets). Their pending rows were
removed. Setup is -28.1 ps on 21 endpoints (route 8: -80.8 ps on 61), at
link inputs of u_port_w, whose clock pin the ECO left 31 ps early. Hold
at FF is -16.2 ps on 184 endpoints (-39.4 ps on 109), at the tile-memory
input registers. Slew is over on 52 pins at SS (61), worst 465.7 ps
(555.1 ps).

The own checks on this layout:

============================== ===================== =====================
Check                          Route 8               Route 9, ECO 1
============================== ===================== =====================
clk_core insertion / skew, SS  618.7 / 110.0 ps      613.9 / 139.7 ps
clk_core insertion / skew, TT  488.5 / 102.4 ps      465.3 / 108.4 ps
clk_core insertion / skew, FF  416.3 / 103.6 ps      409.8 / 119.2 ps
Flat setup at SS               -88.9 ps (245)        -84.8 ps (286)
Flat hold at FF                -39.4 ps (191)        -4.5 ps (11)
Flat hold at SS                -8.6 ps (1)           +7.8 ps
============================== ===================== =====================

At SS the top's own sinks spanned 479.5 to 613.9 ps, and the partition
copies' registers 522.3 to 570.2 ps (u_port_e), 532.7 to 580.6 ps
(u_port_n), 537.4 to 585.3 ps (u_port_s) and 474.2 to 522.0 ps
(u_port_w). The latest top registers, the staging queue entries of group 1
bank 1, sit behind two BUFx4 trim buffers high in the tree that drive 38.0
and 52.9 fF of routed wire with 134 and 184 ps of slew; the leaf buffer
behind them took 170.3 ps. Of the 182 trim buffers, eight drove more than
100 ps of slew at SS, all of them high in the tree. At placement the trim
step saw none of this: a BUFx4 was chosen for its delay alone.

5 ECO 2
=======

The second ECO ran from the same routed database with commit 4237601. It
upsized 15 trim buffers for slew, after which the top's registers came at a
mean of 512.8 ps at SS (534.0 ps before). Against a partition target of
298.5 ps it took one delay buffer from each of u_port_e, n and s (u_port_e
expected at 329.0 ps: its chain had no more to give) and added two at
u_port_w (305.1 ps expected), and took one from each of the two macros of
the south-east pocket. It made 326, 3 and 0 hold swaps and 133, 7 and 4
setup swaps, 216 flavour swaps for slew, upsized 68, 31, 27 and 17
drivers (36 pins over the limit left in the session), placed 102 delay
cells for hold (none beyond 4 um) and routed 1,976 nets again; the
incremental route's passes left 8,488, 503, 296, 12, 1, 1 and 0
violations. The stage's report read setup -55.4 ps (TNS -229.3 ps) and
hold -8.6 ps. The final stage and the layout picture (are_tile_final.png)
come from this database.

=================================== ================= ================= =================
Figure                              Route 8 ECO 2     Route 9, ECO 1    Route 9, ECO 2
=================================== ================= ================= =================
Setup at SS, extracted, before      -103.0 ps         -115.5 ps         -115.5 ps
Hold, worst corner, before          -58.9 ps          -34.8 ps          -34.8 ps
Trim buffers upsized                n/a               n/a               15
Top registers' mean at SS           563.4 ps          534.0 ps          512.8 ps
Swaps for hold / setup, 3 passes    443 / 263         757 / 95          329 / 144
Slew pins left in the session       59                38                36
Delay cells kept / taken out        92 / 256          455 / 13          102 / 0
Setup at SS after (stage report)    -80.8 ps          -34.7 ps          -55.4 ps
Setup TNS after (stage report)      -1,368.4 ps       -347.3 ps         -229.3 ps
Worst hold after (stage report)     -39.4 ps          -8.0 ps           -8.6 ps
=================================== ================= ================= =================

The whole-tile clock check on the final database of ECO 2:

============================== ===================== =====================
Check                          Route 9, ECO 1        Route 9, ECO 2
============================== ===================== =====================
clk_core insertion / skew, SS  613.9 / 139.7 ps      568.8 / 107.6 ps
clk_core insertion / skew, TT  465.3 / 108.4 ps      464.1 / 116.0 ps
clk_core insertion / skew, FF  409.8 / 119.2 ps      408.7 / 125.9 ps
Top's own sinks, SS            479.5 to 613.9 ps     461.2 to 557.2 ps
u_port_e, SS                   522.3 to 570.2 ps     521.0 to 568.8 ps
u_port_n, SS                   532.7 to 580.6 ps     506.3 to 554.1 ps
u_port_s, SS                   537.4 to 585.3 ps     510.7 to 558.6 ps
u_port_w, SS                   474.2 to 522.0 ps     499.6 to 547.4 ps
u_port_w and u_port_e, FF      290.6 / 408.7 ps max  305.2 / 408.7 ps max
============================== ===================== =====================

Insertion passes at every corner; skew fails at every corner. At SS the
extremes are u_port_e's registers (568.8 ps) and the staging queue
registers of group 1 bank 1 (461.2 ps), which the trim upsizing moved from
the latest to the earliest: their trims had been sized for delay on
placement estimates. At FF the partitions' spread grows, since u_port_w's
pin is reached through a short chain and six delay buffers and
u_port_e's through 380 um of wire and three buffers, and cell delays
shrink more from SS to FF than wire delays.


A third ECO was tried on the same routed database in a scratch folder,
with the partition chains' buffers (clkbuf_chain_*) upsized as well when
the slew at their loads was over 100 ps (32 buffers upsized in all). It
moved u_port_e's pin from 352.9 to 376.5 ps at SS before the feeds, since
the larger buffers load the long wires of the stages before them, and
was stopped after its swap passes; the committed ECO upsizes trim buffers
only.

6 Sign-off of ECO 2
===================

``signoff run signoff/are_tile.toml --record -j 12`` on the final
database of ECO 2 (the checkout at commit e1bf39a with the ECO of 4237601,
committed during the run; 24 minutes), with the pending rows of macros and
LVS removed after the first run:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 58 pins over; worst _21647_/A 0.462 ns (at most 0.32),
              wire23216/A 0.4126 ns (at most 0.32)
         fail slew/func/TT: 29 pins over   fail slew/func/FF: 24 pins over
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.050674 ns (at least 0), beat_context[1]_reg/QN to
              u_staging.g_queue_group[1].g_queue_bank[0].u_queue.g_entry[0].u_entry.
              u_clock_gate.u_icg_copy3/ENA; 10 of 14656 endpoints miss, by 0.1961 ns in all
         fail hold/func/FF: -0.02112 ns (at least 0), u_staging.g_queue_group[1].
              g_queue_bank[1].u_queue.entry_data[93]_reg/QN to
              u_staging.u_bank_g1_b1_hi.u_macro/wd_in[29]; 103 of 14655 endpoints miss,
              by 0.8244 ns in all
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.0897 % (at most 2), 21.6 mV at u_port_s (176.583, 59.258)
         fail drop/VSS: 3.3116 % (at most 2), 23.2 mV at u_port_w (58.983, 124.132)
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.04837 ns (at most 0.04545),
              tm_out_data[99]_reg/CLK at 0.5189, mean 0.4706; 17 of 775 port registers over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 193 of the die's 961 windows
   SIGNOFF OPEN are_tile (not signed off): 25 passed; open: ir, slack, clocks,
         electrical

Every item that does not pass has its pending row; none fails outside
one. Routing reads 0 violations, 0 shorts and 0 opens among 40,618 signal
nets; LVS 0 shorts and 0 opens; the macros item finds the routed
partition's abstract in the layout. Power is 224.7 mW at TT on the
workload run (route 8: 226.9 mW).

================================ ===================== =====================
Item                             Route 8               Route 9, ECO 2
================================ ===================== =====================
Setup at SS                      -80.8 ps (61)         -50.7 ps (10)
Setup TNS at SS                  -1,351 ps             -196.1 ps
Hold at FF                       -39.4 ps (109)        -21.1 ps (103)
Hold at TT                       -10.8 ps (11)         passes
Slew pins over 320 ps at SS      61 (worst 555.1 ps)   58 (worst 462.0 ps)
LVS shorts                       3                     0
Partition abstract (macros)      fails                 passes
Static drop VDD / VSS            3.09% / 3.31%         3.09% / 3.31%
Port skew at SS                  45.6 ps (2 over)      48.4 ps (17 over)
Items passed                     21                    25
================================ ===================== =====================

The first ECO's layout, signed off the same way (section 4), read setup
-28.1 ps on 21 endpoints and hold -16.2 ps at FF on 184, with port skew
failing at every corner (70.2 ps at SS). Its setup was better, at the
link inputs of u_port_w; its clock was worse (613.9 / 139.7 ps at SS).
ECO 2 is the layout that stands.

Own checks on ECO 2's final database:

============================== ===================== =====================
Check                          Route 8               Route 9, ECO 2
============================== ===================== =====================
Flat setup at SS, func         -88.9 ps (245)        -80.6 ps (234)
Flat setup TNS at SS           -4,097.9 ps           -4,983.9 ps
Flat hold at SS                -8.6 ps (1)           +12.1 ps
Flat hold at FF, func          -39.4 ps (191)        -21.1 ps (93)
Flat setup at FF               +178.4 ps             +160.2 ps
Drop split VDD / VSS           1.892% / 1.871%       1.892% / 1.871%
SLVT, top                      5.4% of 42,571        5.2% of 37,336
Scan shift, tile               40 of 40              40 of 40
============================== ===================== =====================

The worst flat path runs from u_port_w's forward operand registers through
the centre to u_port_n's turn registers; an AO21x1 in the centre drives
19.7 fF into u_port_n's pin with 313 ps of slew, and the ECO's setup swaps
change only flavours. The scan shift ran with the commands of
``make check-scan-tile`` on the final database (34,884 flops in chains,
0 wrong bits), and the SLVT script and drop split with their make
commands.


7 Partition with 0.408 um straps
================================

In the same session the partition was run from synthesis with 0.408 um M5
straps (strap_width_um, no other change) in a checkout and build folder of
its own, at eight threads (later at the lowest priority), to see whether
its detailed router converges. Its tree stage read setup -1.9 ps and hold
+10.0 ps at SS (route 8's partition: -5.0 / +10.0 ps). Its detailed
router's passes left 19,577, 5,882, 5,433, 1,181, 720, 540 and 452
violations (route 8's partition: 14,481, 2,208, 1,572, 239), and 11 after
25 passes; it was stopped in its 26th pass, after four hours and twenty
minutes, to free the machine, and the partition was neither finished,
given views nor signed off. The straps
stay at 0.12 um in the committed flow.

8 Causes and not done
=====================

- Placing the top on the routed partition's abstract passed the macros
  item and removed the LVS shorts.
- Trimming whole branches and faster chains took the top's registers
  34 ps earlier at the tree stage with 182 trim buffers instead of about
  4,000, and insertion now passes. But a trim buffer was chosen for its
  delay on placement estimates: the few high in the tree drove long
  routed wires, and the routes moved their branches by up to 100 ps
  either way. The tree stage should size a trim for the load it drives.
- The partition chains and the top's registers came 57 to 89 ps later on
  the routes than at the tree stage, u_port_w's 11 ps earlier; the ECO
  can take back only the delay buffers a chain has, so u_port_e stays
  30 ps late. A chain whose routed delay is known (or built with more
  delay buffers to spare) would let the ECO centre it.
- The clock gates' enables still lose about 210 ps to the gates' early
  clocks, and the enable net to the copied gates needs repeaters.
- The ECO's slew step only upsizes: nets whose driver is at its largest
  size, or that need a repeater, stay over the limit.
- Not done: the partition with 0.408 um straps ran in a build folder of
  its own in this session; its detailed router was stopped at 11
  violations after 25 passes (route 8's partition: 0 after 8), and it was
  not finished, given views or signed off. The drop item waits for it. The top's floorplan check, the xprop
  check and the partition's checks were not run again, as neither the
  floorplan nor the partition changed.

