=====================================================================
Run record: route 8, both levels on the level track grid
=====================================================================

1 Runs
======

Both levels were built again from synthesis in an empty build folder: the
partition with ``make port-place`` and ``make port-final`` (eight and nine
threads), the top's synthesis, floorplan, grid and placement with
``make tile-place THREADS=6`` on views of the placed partition, and the
top's tree, route, ECO and final stages by their scripts, one session each
(six threads for the tree, eleven for the route, fourteen for the ECO and
final stages). The flow is that of commits 25de2cb to 7677d2f, and the
ECO that was signed off that of commit 9c7b0f5 (section 5):

- Both levels build the kit's track grid with M5 and M6 tracks 15 nm
  instead of 12 nm from the origin (platform.tcl), so that a copy mirrored
  in x can put its M3 and M5 pins on the top's tracks together; the top's
  floorplan now stops if either layer's pins would stand off track. Route
  7's strip markers and LVS shorts stood at the mirrored copies' M5 pins,
  6 nm off their tracks (tile_route7, section 3).
- The partition's input buffers are drawn back to within 12 um of their
  pins before detailed placement (353 of them).
- The top's tree reads the partition chains' floors with all four chains
  built and legalized.
- The top's ECO repairs the slew left after its flavour swaps: with
  ``repair_design`` in its first run and by driver upsizing in its second
  (section 5).
- The top's tree stage read views of the partition's tree stage (commit
  7677d2f), so that it could run while the partition routed; the top's
  route, ECO and final stages read the routed partition's views.

2 Partition
===========

``signoff run signoff/are_port.toml --record -j 4`` on the routed
partition reads SIGNOFF PASS (27 passed, the rest not applicable), as
route 6 did.

======================================= ==================== ====================
Figure                                  Route 6 (85403cb)    Route 8 (7677d2f)
======================================= ==================== ====================
Input buffers drawn back at placement   n/a                  353
Setup / hold at the tree (SS, ps)       n/r                  -5.0 / +10.0
Detailed-route violations, last pass    0                    0
Setup / hold, flow's final report (ps)  n/r                  +8.1 / +5.0
Sign-off setup at SS (ps)               +9.9                 +8.1
Sign-off hold at FF (ps)                +5.1                 +3.3
Sign-off slew, worst at SS              passes               281.6 ps, passes
Sign-off static drop VDD / VSS          0.247% (worst)       0.267% / 0.302%
Sign-off port skew at SS                n/r                  18.7 ps
Cells without fill                      29,804               29,823
======================================= ==================== ====================

The sign-off run's slack lines at SS read setup +8.056 ps (an adder
register), output setup +22.8 ps and hold +9.8 ps; at FF setup +75.4 ps and
hold +3.3 ps (opd_data[71] into an adder register). The partition's views
give a clock insertion at SS of 184.7 to 232.5 ps (mean 214.3 ps) on the
routed partition, against 193.5 to 246.1 ps (mean 225.5 ps) on the tree
stage's view that the top's tree read.

In the routed partition's abstract, read after the run, all 698 M3 pin
shapes are centred 9 nm and all 478 M5 pin shapes 15 nm from the origin
modulo their pitches (36 and 48 nm), so that one origin in every 144 nm
puts every pin of a copy on the top's tracks in any orientation.

3 Top placement and tree
========================

Placement ran at six threads on the placed partition's views. It ended at
-170.7 ps of setup at SS (TNS -3,722.9 ps; route 6's placement, which
route 7 reused: -88.6 ps). The worst path runs from the read pointer of
staging queue group 0 bank 0 to the write data of its macro
u_bank_g0_b0_hi in the north-east corner: the queue's write-data gates
stand in the channel south-west of the centre, and the placement buffers
of the net to the macro were legalized far off the line between them, one
in the south port band (section 5).

The tree stage read the partition's tree-stage views (insertion 193.5 to
246.1 ps at SS, mean 225.5 ps). With all four chains built, their floors
were 167.1, 172.6, 210.6 and 283.0 ps (u_port_w, u_port_s, u_port_n,
u_port_e; route 7, read one at a time: 145.3, 146.3, 185.6 and 258.2 ps),
so the top's registers were held at 498.5 ps or later and ended the trims
at 498.7 to 531.7 ps (mean 511.0 ps; route 7: 461.9 to 492.3 ps). The
partition pins came at 282.1, 286.0, 273.8 and 282.8 ps against a target
of 285.5 ps, all four within 12 ps of it (route 7: u_port_e 19.2 ps late).
On placement parasitics the whole tile spans about 476 to 532 ps at SS.

The stage ended at -58.7 ps of setup at SS (route 7: +20.0 ps), at the
enable of the tile-memory output clock gate (u_tm_out.u_body), from
u_port_e's pb_rd_data_valid: the later top registers and partition pins
leave the gate, high in the tree at 245.4 ps, that much less time. Its
hold repair started at -64.5 ps (TNS -32,756.9 ps on 2,585 endpoints, the
u_tm_in registers first) and inserted 4,216 hold buffers (route 7: 3,009).

4 Top route
===========

=============================== ===================== =====================
Figure                          Route 7               Route 8
=============================== ===================== =====================
Setup at first global route     -127.2 ps             -95.0 ps
Setup after its repair          n/r                   -47.8 ps
First global route overflow     559                   658
Second global route overflow    636                   632
Detailed router after pass 0    16,058                14,469
Detailed router after pass 3    1,016                 144
Detailed router after pass 6    549                   11
Extracted setup / hold (SS)     -85.4 / -24.9 ps      -103.0 / -58.9 ps
Extracted setup TNS             -3,499.9 ps           -8,480.2 ps
=============================== ===================== =====================

The detailed router's passes 0 to 6 left 14,469, 3,003, 2,025, 144, 32, 11
and 11 violations. None lies on the link pin strips of u_port_w and
u_port_s, where route 7 left 264: the level track grid put the mirrored
copies' M5 pins on track. Ten of the 11 lie in the south port band at
x 99.6 to 106.5 um and y 2.4 to 3.9 um on M2 to M4, among the tile-memory
input nets (tm_in_data), and one at u_port_w's edge on M2.

The extracted setup is worse than route 7's: the worst path is the
staging write path of section 3 (-103.0 ps). The macro's clock reaches it
at 468.0 ps against the launching register's 555.7 ps (early against late
arrival, with the 5% derates on both branches of a deep tree), and the
wire from the queue's gates at (116.6, 45.1) to the macro runs through a
buffer in the south port band at (165.7, 3.8) and another in the centre.

5 Top ECO
=========

The ECO ran twice on the same routed database. The first run, on the ECO
of commits 26a54ee to 7677d2f (repair_design after the swaps), ended at
-139.4 ps of setup at SS: repair_design warned that the session had no
estimated parasitics and sized on wire load models (EST-0027), and one of
its 84 buffers, a BUFx2 behind u_port_w's pb_rd_data[24] output buffer,
drove 47.2 fF with 606 ps of slew at its load, on the path to
tm_out_data[24].
Commit 9c7b0f5 replaced repair_design by two rounds of driver upsizing on
the extracted parasitics, and the second run is the one signed off.

Both runs read the top's registers at a mean of 563.4 ps at SS on the
extracted routes (511.0 ps at the tree stage), so each partition pin was
set 349.1 ps late. The pins came at 330.0, 279.4, 297.1 and 281.9 ps
(u_port_e, u_port_n, u_port_s, u_port_w), each early, and got one or two
delay buffers (364.5, 366.4, 340.0 and 368.6 ps expected).

=================================== ================= ================= =================
Figure                              Route 7 ECO       Route 8, ECO 1    Route 8, ECO 2
=================================== ================= ================= =================
Setup at SS, extracted, before      -85.4 ps          -103.0 ps         -103.0 ps
Hold, worst corner, before          -24.9 ps          -58.9 ps          -58.9 ps
Swaps for hold / setup, 3 passes    220 / 81          441 / 263         443 / 263
Drivers swapped for slew            199               204               204
Slew repair                         none              84 buffers        81 drivers up
Slew pins left in the session       n/r               n/r               59
Delay cells kept / taken out        74 / 0            93 / 256          92 / 256
Router violations, passes 0 to 6    5,883 to 345      13,566 to 12      9,743 to 17
Setup at SS after                   -33.1 ps          -139.4 ps         -80.8 ps
Setup TNS after                     -315.1 ps         -2,321.1 ps       -1,368.4 ps
Worst hold after                    -19.3 ps          -40.0 ps          -39.4 ps
Hold misses left                    2                 103               102
=================================== ================= ================= =================

The second ECO's passes 0 to 6 left 9,743, 507, 297, 39, 5, 5 and 17
violations. The hold misses left are the inputs of the staging macro
u_bank_g1_b0_lo in the south-west corner (up to -39.4 ps at wd_in[26] at
FF): their delay cells were legalized more than 4 um from the pins in the
crowded corner and taken out again. The worst setup path after the ECO
(-80.8 ps) ends at the enable of a copied clock gate of staging queue
group 0 bank 0, from u_staging.head_group_reg: the register's clock
arrives at 606.8 ps and the gate's at 304.4 ps, so the path keeps about
600 ps of the period.

6 Sign-off
==========

The recorded sign-off run was made on commit 9c7b0f5 with this layout and
the partition's route 8 (signoff run signoff/are_tile.toml --record -j 12,
34 minutes), with route 7's pending rows still listed. Its lines for the
items that did not pass read:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 61 pins over; worst _33116_/A 0.5551 ns (at most 0.32)
         fail slew/func/TT: 38 pins over   fail slew/func/FF: 36 pins over
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.08084 ns (at least 0), u_staging.head_group_reg/QN to
              u_staging.g_queue_group[0].g_queue_bank[0].u_queue.g_entry[0].u_entry.
              u_clock_gate.u_icg_copy5/ENA; 61 of 14654 endpoints miss, by 1.351 ns in all
         fail hold/func/TT: -0.01081 ns (at least 0), u_staging.g_queue_group[1].
              g_queue_bank[0].u_queue.entry_data[26]_reg/QN to
              u_staging.u_bank_g1_b0_lo.u_macro/wd_in[26]; 11 of 14653 endpoints miss
         fail hold/func/FF: -0.039438 ns (at least 0), the same path;
              109 of 14653 endpoints miss, by 2.08 ns in all
   FAIL  macros       10 of 11 items passed
         fail lef/are_port: 11 differences from the LEF that the layout was made
              with: the obstructions on LVTN, the obstructions on LVTP, ... and 6 more
   OPEN  lvs          6 of 7 items passed
         fail shorts: 3 shorts: net23112 to u_staging.u_bank_g0_b2_hi.read_data[3],
              forward_flit[547] to net19892 to partition_output_net_47728688,
              net21024 to net29302 to partition_output_net_64428855
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.0897 % (at most 2), 21.6 mV at u_port_s (176.583, 59.258)
         fail drop/VSS: 3.3119 % (at most 2), 23.2 mV at u_port_w (58.983, 124.132)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.045568 ns (at most 0.04545),
              beat_context[5]_reg/CLK at 0.5716, mean 0.5261; 2 of 775 port registers over
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row are_tile:routing: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row are_tile:drc: remove the row
         note: the deck ran on 193 of the die's 961 windows
   SIGNOFF FAIL are_tile (not signed off): 21 passed; failed: macros, routing, drc,
         clocks; open: ir, lvs, slack, electrical

Routing and DRC now pass on their own items: 0 router violations, 0
shorts and 0 opens among 45,875 signal nets, and no judged DRC rule breaks
in the 193 windows the deck ran; their rows were removed from
signoff/pending after the run, as were the rows of route 7 that the run
found passing. Bench, gate-level simulation of the synthesized and final
netlists (20 of 20), equivalence, coverage, mutants, power (226.9 mW at TT
on the workload run), grid, placement, parasitics, SDC, exceptions,
levels (the partition's run of route 8 says PASS) and goals pass.

The macros item compares the partition abstract inside the top's layout
with the routed partition's abstract. The top's floorplan read the placed
partition's abstract, whose obstructions on every layer run from 1.08 to
105.03 um of the partition's width; the routed partition's run from 1.075
to 105.467 um, as its routes reach past the core. The top's router could
thus use M1 to M5 in a 0.44 um strip inside each copy's edge. The three
LVS shorts involve two partition output nets and a staging macro pin;
they were not located in this session, and whether they lie in that strip
is not known. Commit 4287111 makes the routed partition's views the
default, so that a clean build places the top on them.

The port skew miss is 0.1 ps over its limit, at two tracker registers
whose clock comes 45.6 ps after the mean of the port registers.

=============================== ===================== =====================
Item                            Route 7               Route 8
=============================== ===================== =====================
Setup at SS                     -10.7 ps (3)          -80.8 ps (61)
Setup TNS at SS                 -18.7 ps              -1,351 ps
Hold at FF                      -19.3 ps (11)         -39.4 ps (109)
Hold at TT                      -1.5 ps (2)           -10.8 ps (11)
Slew pins over 320 ps at SS     155 (worst 440.6 ps)  61 (worst 555.1 ps)
Router markers                  349                   0
LVS shorts                      43                    3
DRC items failing               6 of 9                0 (rows only)
Static drop VDD / VSS           3.08% / 3.31%         3.09% / 3.31%
Port skew at SS                 passes                45.6 ps, fails by 0.1
Partition abstract (macros)     passes                fails (placed view)
=============================== ===================== =====================

7 Flat checks
=============

Flat timing (make flat-timing), the whole-tile clock check
(make clock-tree-check), the partition's own clock check, the drop split
(make check-ir-split, with route 8's sign-off power), the floorplan check,
the SLVT script and the scan shift simulation at both levels ran on the
final databases of route 8.

============================== ===================== =====================
Check                          Route 7               Route 8
============================== ===================== =====================
func setup at SS               -70.1 ps (220)        -88.9 ps (245)
func setup TNS at SS           -3,502.7 ps           -4,097.9 ps
func hold at SS                +8.9 ps               -8.6 ps (1)
func setup at FF               +169.8 ps             +178.4 ps
func hold at FF                -19.3 ps (24)         -39.4 ps (191)
shift hold at FF               -19.3 ps (24)         -39.4 ps (191)
clk_core insertion / skew, SS  558.1 / 103.7 ps      618.7 / 110.0 ps
clk_core insertion / skew, TT  438.5 / 95.9 ps       488.5 / 102.4 ps
clk_core insertion / skew, FF  372.8 / 91.9 ps       416.3 / 103.6 ps
Partition alone, SS            n/r                   262.4 / 47.9 ps
Drop split VDD / VSS           1.893% / 1.870%       1.892% / 1.871%
SLVT, partition / top          n/r                   6.1% / 5.4%
Scan shift, partition / tile   n/r                   8 of 8 / 40 of 40
============================== ===================== =====================

At SS the top's own sinks span 508.7 to 618.7 ps and the partition copies'
registers 516.2 to 564.1 ps (u_port_s), 527.2 to 575.1 ps (u_port_w),
524.0 to 571.9 ps (u_port_n) and 558.3 to 606.1 ps (u_port_e). The
extremes are two staging macros: u_bank_g0_b1_hi at 508.7 ps and
u_bank_g1_b0_lo at 618.7 ps; the top's registers reach 609.7 ps. The tree
stage put u_bank_g1_b0_lo's clock pin at 484.8 ps; on the routes its
launch buffer drives 55.7 fF of wire to the feed buffer, 162.1 ps to that
buffer's output, and the pin comes 134 ps later. The same macro holds the hold
misses of section 5.

The worst flat path runs from u_port_e's forward operand registers (clock
599.0 ps) through the centre to u_port_w's turn registers (clock 497.2 ps,
early arrival); a BUFx3 placement buffer drives 69.2 fF into u_port_w's input
hold buffer with 260 ps of slew. The floorplan check reads the same
figures as route 6 (partition 52.95%, top's own 27.53%, channels 11.68 to
11.81 um).

8 Causes and not done
=====================

- The level track grid removed the strip violations: 0 router markers
  after the ECO against 349, and 3 LVS shorts against 43.
- Reading the chain floors together put every partition pin within 12 ps
  of its target, but held the top's registers to u_port_e's floor of
  283.0 ps plus the partition's 225.5 ps: the top's registers ended the
  tree stage at a mean of 511.0 ps against route 7's 475.1 ps, and the
  routes added 52 ps more (563.4 ps at the ECO). The insertion limit of
  600 ps now fails at SS. The floor is set by
  u_port_e's chain of 380 um from the south clock port round to the
  partition's clock pin.
- The clock gates high in the tree (the tile-memory output gate, the
  copied staging gates) lose what the later registers gain: the worst
  setup paths end at their enables.
- The staging write paths of group 0 bank 0 run from gates in the south-
  west channel to a macro in the north-east corner, through placement
  buffers legalized far off their line (section 3).
- The ECO's slew upsizing steps one drive strength a round; two rounds
  left a BUFx4f on a 150 um net (555.1 ps).
- The ECO takes out delay cells legalized beyond 4 um, and all of
  u_bank_g1_b0_lo's were: its hold misses stay. Its clock feed should be
  set back on its target as the partition pins are.
- Not run: a top placed on the routed partition's views (the macros
  item), the partition with 0.408 um straps (the drop), and a second tree
  with the macros' feeds measured on routed parasitics.
