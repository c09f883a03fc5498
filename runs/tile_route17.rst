=====================================================================
Run record: route 17, both levels from a clean build folder
=====================================================================

Route 17 builds both levels of the present RTL from the committed files
(commit 4db73e2) in an empty build folder, with the top's ECO in three
passes, for the first time on a routed top, and runs both sign-offs and the
project's own checks on the final databases. The steps are those of ``make
signoff``, started as separate make targets so that each could be read as
it ended:

.. code-block:: text

   make port-final port-views          # partition, 10 threads
   make signoff-port                   # recorded
   make tile-place tile-route          # top, 12 threads
   make tile-final                     # the three ECO passes and the final stage
   make signoff-tile                   # recorded
   make check-floorplan check-xprop check-slvt-final check-scan-final \
        flat-timing clock-tree-check check-ir-split
   make check-scan-tile SCAN_TILE_DB=build/are_tile/8_final.odb

Commit 4db73e2 pins the thread count of each level in the Makefile: 10 for
the partition, as route 15's signed-off partition was built, and 12 for the
top. Earlier tops were placed, built and routed at 8 threads.

1 Partition
===========

The partition repeated route 15's figures at every stage (tile_route15):
tree stage -1.3 ps, route stage -9.8 / -50.1 ps with hold +9.5 ps, router
15,949 violations after pass 0 and none after pass 8, extracted before the
ECO -29.4 / -431.4 ps with hold -10.3 ps, the ECO's route attempts 356, 250
/ 368, 270 / 391, 270 / 391, 270, 241, 3, 0, and +7.4 ps of setup and
+6.6 ps of hold on its final database. Its views give a mean insertion of
211.0 ps at SS over 7,444 sinks. It took 1 hour 49 minutes from synthesis
to its three views.

Its recorded sign-off (``make signoff-port``, 6 minutes) reads:

.. code-block:: text

   SIGNOFF PASS are_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.006757 hold_slack_ns=0.006586 timed_endpoints=31114 ...

Every figure that it writes to ``runs/signoff.csv`` equals route 15's but
the power, 28.8469 mW against 28.8467 mW.

2 Top placement, tree and route
===============================

================================ ======================= =======================
Stage (SS unless named)          Route 16 (8 threads)    Route 17 (12 threads)
================================ ======================= =======================
Placement                        -83.2 / -1,402.1 ps,    -83.2 / -1,402.1 ps,
                                 hold -14.6 ps           hold -14.6 ps
Tree stage                       +12.8 ps, hold +10.0 ps +12.8 ps, hold +10.0 ps
Global route overflow            1,064 (814 on M6)       1,095 (896 on M6)
Route stage repair, estimates    n/r                     -194.3 ps before,
                                                         -29.5 / -433.6 ps,
                                                         hold -24.8 ps after
Detailed router, violations      14,585 ... 6, 0         14,835, 2,706, 2,087,
after passes 0 to 11                                     293, 131, 108, 102, 64,
                                                         64, 11, 11, 0
Route stage, extracted           -104.3 / -1,685.8 ps,   -99.5 / -4,020.2 ps,
                                 hold -42.1 ps           hold -49.7 ps
================================ ======================= =======================

Placement and the tree stage gave the same figures at 12 threads as at 8;
the global and detailed routes differ. The route stage's own report,
written after its extraction in the same session, reads the same figures
as its global-route estimates
(-29.5 ps); the extracted figure is that of the ECO's first pass, which
reads the routed database's SPEF back for each corner. The top took 1
hour 34 minutes from its floorplan to the routed database (floorplan, grid
and placement 15 minutes, tree stage 28, route stage 50).

3 The three ECO passes
======================

================================ ======================= ======================= =======================
Figure (SS unless named)         Pass 1, 7_eco_clock     Pass 2, 7_eco_first     Pass 3, 7_eco
================================ ======================= ======================= =======================
Partition clock pins before      203.3 to 223.0 ps       348.1 to 370.2 ps       289.4 to 298.5 ps
Feed target                      285.4 ps                286.5 ps                288.3 ps
Feed edits                       chain root repeater     2 delay cells out at    none
                                 (252.8 ps of slew), 2   each pin, 7 cells
                                 or 3 delay cells at     faster
                                 each pin
Pins expected after the edits    277.7 to 297.6 ps       287.1 to 295.3 ps       as before
Port registers beyond 25 ps      not set                 117 of 783 (worst       37 (worst 27.1 ps);
                                                         47.3 ps); 27 clock      5 clock cells swapped
                                                         cells swapped; none
Swaps for hold / setup           none                    454 / 334               40 / 83
Pins over the slew limit         not repaired            119, 54 after           24, 14 after
                                                         upsizing; 93 repeaters  upsizing; 27 repeaters
Delay cells for hold             none                    124 (7 taken out)       23 (6 taken out)
Nets routed again                51                      2,521                   412
Router, violations by pass       268, 18, 9, 1, 1, 0     13,004, 760, 382, 11,   3,167, 214, 125, 19,
                                                         6, 6, 0                 3, 0
Extracted after the pass         -145.7 / -8,254.0 ps,   -182.9 / -2,036.2 ps,   -85.7 / -3,296.2 ps,
                                 hold -55.9 ps (384      hold -11.1 ps (15       hold -11.1 ps (2
                                 misses), 319 pins over  misses), 31 pins over   misses), 15 pins over
                                 the slew limit          the slew limit          the slew limit
Time                             13 minutes              25 minutes              21 minutes
================================ ======================= ======================= =======================

The feeds now hold on the routes. Set on nets without parasitics, the
first pass's repeater and delay cells brought the partition clock pins 55
to 73 ps after what it expected, as in route 16; the second pass took them
back on the extracted wires, and the third found them 1.1 to 10.2 ps after
the target, within one delay cell's step. Route 16's final top had them
at 322.3 to 371.9 ps. The port registers stayed within 25 ps of the mean
at every corner: +25.0 / -24.2 ps at SS, +17.4 / -24.6 ps at TT and +26.2 /
-24.7 ps at FF on the third pass's extraction.

Staging macro ``u_bank_g0_b0_hi``'s clock came at 583.3 ps against the
mean's 496.4 ps before the first pass, which made four cells of its launch
chain faster (553.5 ps expected); the second and third passes found it at
554.5 and 550.7 ps, with no cell left to quicken. It is 51 ps late on the
final database. Its inputs and outputs have no miss left.

The second pass's worst path (-182.9 ps) ran from
``u_staging.g_queue_group[0].g_queue_bank[1].u_queue.read_pointer_reg`` to
the write data of ``u_bank_g0_b1_lo``, through ``place19076``, which drove
a net of 145 um span with 264.8 ps on the wire and 784 ps of slew at its
load. The pass swapped that buffer's flavour and upsized and moved its
load, so the net lost its wires and was routed again in the incremental
route: its extracted capacitance rose from 35.4 fF to 66.7 fF. The third
pass upsized and repeated it (7.1 fF left on the driver's segment). The
ECO routes again every net on a cell whose master changed, a flavour swap
included, although a flavour swap keeps the footprint and the pins.

An analysis session on the third pass's database and SPEF (outside
sign-off) split the misses:

================================ ==================== ======================================
Class (setup at SS, hold at FF)  Endpoints, worst     Where
================================ ==================== ======================================
Setup, top to staging macro      71, -85.7 ps         write data of ``u_bank_g0_b1_lo`` (48)
                                                      and ``u_bank_g0_b1_hi`` (23), from the
                                                      read pointer of queue bank 1 of group 0
                                                      through a 51-load select net
Setup, input port to top         22, -70.7 ps         ``tm_in_valid`` to the enables of the
                                                      copied clock gates of ingest entry 0
Setup, input port to partition   53, -26.9 ps         link inputs, worst ``lnk_w_rx_flit[114]``
                                                      into ``u_port_w``
Setup, partition to top or to    none                 route 16: 47 and 33 endpoints, -75.3
partition                                             and -56.4 ps
Hold                             2, -11.1 ps          ``ring_in_valid`` to
                                                      ``ring_out_data[19]_reg``, and -6.2 ps
                                                      at ``operand_data[486]_reg``
================================ ==================== ======================================

The write-data misses were the route stage's worst already (-99.5 ps).
The first pass took out the two delay cells that the tree stage had put
ahead of ``u_bank_g0_b1_lo``'s feed, to set its clock on the mean (547.6
ps, 490.2 ps expected), and the worst of them went to -145.7 ps. The link-input misses come from
the same rule at the partitions: route 16's partition clocks, 36 to 85 ps
late, gave the link inputs that much room and took it from the partition
outputs; on the mean, the outputs pass and the link inputs miss by up to
26.9 ps. Both are paths whose launch and capture clocks the ECO sets on the
registers' mean without weighing the slack of the paths into and out of
the block.

4 Final stage and sign-off
==========================

``make tile-final`` ended with the final stage at 10:56, 1 minute after
the third pass; the final database holds the fill, the GDS and the SPEF.

The first recorded run of ``make signoff-tile`` (19 minutes at the
command's own core count) read SIGNOFF FAIL with 23 items passed. Its
routing, lvs and ir items failed on their pending rows alone, since
nothing failed under them, and every other item they hold passed. Its
lines, condensed from the run's log and its report:

.. code-block:: text

   FAIL  routing  6 of 7 items passed: 0 violations, 0 shorts, 0 of 40858 signal nets open
   FAIL  lvs      7 of 8 items passed: 0 shorts, 0 of 40860 nets open, 0 of 1889 ports without label
   FAIL  ir       2 of 3 items passed: 1.5106 % on VDD (10.6 mV at clkbuf_trim_1_1_7),
                  1.6574 % on VSS (11.6 mV at clkbuf_trim_1_2_3), at most 2
   OPEN  slack    39 of 42 items passed
         fail setup/func/SS: -0.0857 ns, read_pointer_reg/QN of queue bank 1 of group 0
              to u_bank_g0_b1_lo.u_macro/wd_in[10]; 86 of 14922 endpoints miss, by 2.678 ns in all
         fail hold/func/FF: -0.008025 ns, ring_in_valid to ring_out_data[19]_reg/D;
              2 of 14921 endpoints miss, by 0.01419 ns in all
         fail hold/shift/FF: the same
   OPEN  electrical 7 of 13 items passed
         fail slew/func/SS: 15 pins over; worst eco_repeater_529319/A 0.3922 ns, _30900_/A2 0.3338 ns
         fail slew/func/TT and FF: 6 pins over; worst 0.3916 and 0.3949 ns at the same pin
         (the same in shift)
   OPEN  mutants  1 of 2 items passed: 25 of 30 caught (83.3 %, at least 85)
   PASS  clocks   16 of 16;  PASS  drc  3 of 3 (193 of 961 windows);  PASS  power, corners,
         gatesim, rtl, equiv, bench, coverage, placement, grid, parasitics, macros, sdc,
         constrained, exceptions, crossings, design, structure, size, lock, levels, goals
   SIGNOFF FAIL are_tile (not signed off): 23 passed; failed: routing, ir, lvs;
         open: mutants, slack, electrical
   figures: ... power_mw=224.43 setup_slack_ns=-0.0857 hold_slack_ns=-0.008025
         timed_endpoints=31472 wire_length_um=1.12e+06 ...

On this recorded run the routing, LVS and IR-drop rows were taken out of
``signoff/pending``, and the slack, electrical, flat-timing and
clock-insertion rows were written with this layout's figures. The run was
then made again on the same final database with that pending list
(condensed):

.. code-block:: text

   PASS  routing  6 of 6;  PASS  lvs  7 of 7;  PASS  ir  2 of 2;  PASS  drc  3 of 3;
   PASS  clocks  16 of 16;  OPEN  slack, electrical and mutants with the same figures
   SIGNOFF OPEN are_tile (not signed off): 26 passed; open: mutants, slack, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

It took 18 minutes.

``runs/signoff.csv`` holds the second run's figures of the top and the
partition's of section 1.


5 Own checks
============

Run on the final databases, in the order of ``make signoff``'s steps:

================================ ========= ==============================================
Check                            Result    Figure
================================ ========= ==============================================
check-floorplan                  FAIL      the top's own utilization, 27.29% against
                                           53 +- 1% (pending row top_utilization); every
                                           other item passes
check-xprop                      pass
check-slvt-final                 pass
check-scan-final                 pass      the partition's chains on its final database
flat-timing                      FAIL      func SS setup -85.7 ps on 432 endpoints (TNS
                                           -9,707.0 ps); FF hold -8.0 ps on 2 (TNS
                                           -14.2 ps) in func and shift; FF setup +120.9
                                           ps, SS hold +8.5 ps, shift SS passes
clock-tree-check                 FAIL      clk_core over 35,172 sinks: insertion 562.6 /
                                           439.4 / 377.3 ps and skew 123.5 / 113.9 /
                                           113.4 ps at SS / TT / FF against 600 and 100
                                           ps; clk_ring passes (167.7 ps, 56.9 ps)
check-ir-split                   pass      VDD 1.521% and VSS 1.647% of 0.70 V summed
                                           over both levels, limit 3.0%; partition
                                           0.454% and 0.764% of its 1% share
check-scan-tile                  pass      40 of 40 chains, 35,282 scan flops, 0 wrong
                                           bits, on the top's final database with the
                                           partition's
================================ ========= ==============================================

The whole-tile skew is the top's own: its registers span 439.1 ps (tracker
registers) to 562.6 ps (``operand_data`` registers) at SS, while each
partition's lie within 52.6 ps and the four together within 464.5 to
528.3 ps.


6 Against routes 14 and 16
==========================

================================ ======================= ======================= =======================
Figure                           Route 14 (recorded)     Route 16 (not recorded, Route 17 (recorded)
                                                         section 6 of its
                                                         record)
================================ ======================= ======================= =======================
Setup at SS                      -99.5 ps, 74 endpoints  -75.3 ps, 96 endpoints  -85.7 ps, 86 endpoints
Hold at FF                       -23.0 ps, 24 endpoints  -51.7 ps, 77 endpoints  -8.0 ps, 2 endpoints
Hold at TT                       -2.7 ps, 2 endpoints    -27.7 ps, 5 endpoints   passes
Pins over the slew limit at SS   58, worst 627.2 ps      18, worst 447.2 ps      15, worst 392.2 ps
Routing                          29 violations           0                       0
LVS                              4 shorted groups        0 shorts, 0 opens       0 shorts, 0 opens
Static drop VDD / VSS            2.18% / 2.08%           1.456% / 1.615%         1.511% / 1.657%
Port skew at worst               passes                  27.5 ps (recorded)      passes
Flat setup / hold                -105.8 / -14.5 ps       not run                 -85.7 / -8.0 ps
Whole-tile insertion / skew, SS  603.3 / 141.4 ps        not run                 562.6 / 123.5 ps
Partition clock pins, SS         n/r                     322.3 to 371.9 ps       288.7 to 297.5 ps
                                                         (target 286.5 ps)       (target 288.3 ps)
================================ ======================= ======================= =======================


.. figure:: are_tile_route17.png

   Route 17's final top (scripts/layout_picture.tcl at 0.3 um a pixel).

7 Not run, and next steps
=========================

``make tile-views`` then wrote the tile's abstract and its three timing
views from the final database and SPEF (4 minutes). Not run on route 17:
the project's testbench on the final netlist.
``make signoff`` was not started as one command; its steps ran as listed
at the top of this record, from the same empty build folder, in 4 hours
33 minutes from synthesis of the partition to the top's final database
(ten of them idle between the route stage and the ECO), 6 minutes for the
partition's sign-off and 19 minutes for each of the top's.

The design is not signed off. What is left, with the causes that this run
shows:

- Setup at the write data of ``u_bank_g0_b1_lo`` and ``u_bank_g0_b1_hi``
  (71 endpoints, -85.7 ps): a 51-load select net from the read pointer of
  queue bank 1 of group 0 and wires of 145 um span to the macro pins; the
  first pass took the tree stage's delay cells out of the macro's feed to
  set its clock on the registers' mean, and the worst went from -99.5 to
  -145.7 ps.
- Setup at the link inputs into the partitions (53 endpoints, -26.9 ps):
  the partition clocks on the registers' mean leave the input budget of
  450 ps too little; route 16's late partition clocks passed them and
  missed the partition outputs instead.
- Setup from ``tm_in_valid`` to the enables of the copied clock gates of
  ingest entry 0 (-70.7 ps): the input budget of 320 ps, counted from
  the mean, a path through four ECO repeaters, and the gating check
  clocked at 350.9 ps at SS, ahead of the registers below the gates.
- Two hold misses at FF (-8.0 and -6.2 ps). The third pass put in 23
  delay cells and took 6 out again beyond their reach; whether these two
  endpoints were among them was not read.
- 15 pins over the slew limit, worst 392.2 ps, after the third pass's
  upsizing rounds.
- Whole-tile skew 123.5 ps, from the spread of the top's own registers.

An analysis session on the final database and SPEF (outside sign-off)
read the worst slack of the paths into and out of each block:

================================ =================== =================== ===================
Block                            Setup at SS, in /   Hold at FF, in /    Room to move its
                                 out                 out                 clock
================================ =================== =================== ===================
``u_bank_g0_b1_lo``              -85.7 / +288.3 ps   +36.2 / +212.3 ps   later, beyond the
                                                                         setup miss; hold
                                                                         into it then needs
                                                                         delay cells
``u_bank_g0_b1_hi``              -59.7 / +297.6 ps   +5.2 / +230.3 ps    later, with delay
                                                                         cells for hold
``u_port_w``                     -26.9 / +2.1 ps     +26.5 / +27.9 ps    none: about -12 ps
                                                                         each way at best
``u_port_e``                     -12.9 / +3.2 ps     +18.0 / +33.1 ps    none: about -5 ps
                                                                         each way at best
``u_port_n``, ``u_port_s``       +18.3 / +20.1 ps,   +8.9 / +77.0 ps,    not needed
                                 +13.5 / +8.6 ps     +28.3 / +39.3 ps
================================ =================== =================== ===================

The staging macros' write-data misses can thus be mended by setting their
clocks later than the mean, as the tree stage had them, with delay cells
for the hold that this costs. The link inputs cannot be mended by the
partition clocks alone: ``u_port_w`` has 2.1 ps of room on its outputs.
Its worst link input spends 83.6 ps at the top between the port and the
partition pin, through a BUFx2 port buffer that drives 13.4 fF with
79.3 ps of slew and an ECO repeater, which a stronger port buffer would
shorten. A next layout would set each staging macro clock within the
window that its paths in and out allow, rather than on the mean, size the
link input buffers for their wires, and keep the wires of nets whose cells
change flavour only.

