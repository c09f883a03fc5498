=====================================================================
Run record: partition route 15, top flow changes and top trial
=====================================================================

Partition route 15 lays out the partition of the present RTL again from its
floorplan, in a new build folder, to its final database, views and
sign-off, which reads SIGNOFF PASS. The top's flow took three changes, which were tried on a top
built on the tree-stage views of route 15's first attempt. The top was not
built on route 15's final partition.

1 Partition route 15
====================

Route 12 left three router violations after pass 20, all within 0.3 um of
one M5 strap pair at x 83.1 to 83.4 um under the top-edge link pin strip,
and ECO 13 one of them (tile_route12, tile_route13).

A first attempt (commit eb923ea) took the cause to be the density of the
link inputs' hold cells there, and gave every hold cell within 12 um of the
top edge two sites of padding on each side (878 cells at the tree stage).
Its router left 5 violations after pass 20 in the same place (x 83.12 to
83.40 um, y 99.61 to 101.41 um): two M2 shorts between signal nets, an M4
short to VDD and two spacing markers to VDD on M3 and M4.

The layout there showed the cause. Five M3 link pins (``tx_flit[60]`` to
``tx_flit[64]``, x 83.088 to 83.376 um) stood on the tracks of the VSS and
VDD straps at x 83.091 to 83.403 um, whose via stacks from the M2 rails put
an M3 pad on every row under them, so each of those wires had to leave its
track at once among the receive registers. The link group fills every slot
of its strip, and its M5 slots already kept clear of the straps. The floorplan now keeps the link group's M3 slots clear of the
strap pairs as well (commit 84e13ee). The strip grew from 12.6 um (74.23 to
86.83 um) to 13.2 um (73.94 to 87.12 um). The inner group, spread over the
bottom edge with free slots between its pins, kept its slots. The padding
of the first attempt was withdrawn (commit 1deb759).

Both attempts ran at ten threads:

================================ ===================== ===================== =====================
Figure (SS unless named)         Route 12              First attempt         Route 15
================================ ===================== ===================== =====================
Tree stage setup / TNS           -5.6 / -9.4 ps        -21.3 / -57.0 ps      -1.3 / -1.3 ps
Tree stage hold                  +10.0 ps              +9.6 ps               +10.0 ps
Global route after repair        -18.5 / -85.3 ps      -10.3 / -63.2 ps      -9.8 / -50.1 ps
Global route hold                +4.4 ps               +7.8 ps               +9.5 ps
Router after pass 1 / 3 / 8      2,743 / 564 / n/r     2,635 / n/r / 101     2,503 / 223 / 0
Router violations left           3 (pass 20)           5 (pass 20)           0 (pass 8)
Extracted before the ECO         -35.2 / -466.6 ps,    -26.6 / -347.2 ps,    -29.4 / -431.4 ps,
                                 hold -8.9 ps          hold -11.2 ps         hold -10.3 ps
================================ ===================== ===================== =====================

The first attempt's tree stage lost setup on the link inputs' delay chains,
whose padded hold cells stood farther apart (``rx_flit[71]`` through six
HB1xp67 cells). It was stopped in its ECO. Route 15's detailed router ended
after pass 8 with no violation, in 37 minutes.

2 Partition ECO, final stage and sign-off
=========================================

The ECO (ten threads) swapped 2 cells for hold and 73 for setup, split
``net5499`` (87 loads, 323.4 ps) under six buffers and put two delay cells
in front of one scan input: 8 new or resized cells and 10 nets to route
again. Its incremental route stopped in pass 2 with DRT-1231 at
``u_tx.u_phase1_queue.entry_data\[1118\]_reg/SE``, a pin whose net the ECO
had not touched. The stage then could not find the instance, because it
looked the name up with the escapes stripped while the database keeps them
(fixed in commit 71057bd).

Run again, each retry removed one net's wires and routed again in the same
session, and each stopped in the same way on another scan pin
(``u_lane.stage7_context\[2\]_reg/SE``, then
``u_rx.u_phase2_buffer.u_queue.entry_data\[109\]_reg/SI``), on top of the
last attempt's partial routes. The fourth route ended at 766 violations
after pass 10, spread over the partition. The three pins belong to SDFHx1
registers that neither moved nor changed size, and the route stage had
routed all three; why the ECO's router finds no access point for them was
not found.

Each route attempt now runs in a session of its own on the database as the
edits left it, with the wires of every net whose pin stopped an earlier
attempt removed (commit 797b007). The third run of the stage read:

================================ =====================================================
Attempt                          Violations by pass, and the pin that stopped it
================================ =====================================================
1                                356, 250; ``entry_data\[1118\]_reg/SE`` (net5477)
2                                368, 270; ``stage7_context\[2\]_reg/SE`` (net5426)
3                                391, 270; ``entry_data\[109\]_reg/SI`` (``_06183_``)
4                                391, 270, 241, 3, 0
================================ =====================================================

The fourth attempt took 15 minutes; the stage took about an hour in all.
The final stage, the views (``make port-views``) and the recorded sign-off
followed (``signoff run signoff/are_port.toml --record -j 12``), with the
routing row of ECO 13 taken out of the pending list before the run:

.. code-block:: text

   PASS  slack (36 of 36), electrical, lvs, routing, drc, ir, power, clocks,
         gatesim (24 of 24), mutants, bench, coverage, equiv, rtl and 13 more
   SIGNOFF PASS are_port: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

================================ ===================== =====================
Figure (sign-off)                ECO 13                Route 15
================================ ===================== =====================
Setup at SS                      +11.0 ps              +6.8 ps
Hold at SS / TT / FF             +9.0 / +11.4 / +2.4   +12.2 / +14.5 / +6.6
                                 ps                    ps
Slew, worst                      300.2 ps at SS        303.4 ps at FF
Router violations / LVS shorts   1 / 0                 0 / 0
Drop VDD / VSS                   0.280% / 0.452%       0.409% / 0.712%
Power at TT, workload            28.8 mW               28.85 mW
Wire length                      236,846 um            235,399 um
Placed cells                     30,559                30,575
Mutants, all / control           27 / 17 of 30 / 20    27 / 17 of 30 / 20
================================ ===================== =====================

The worst setup path runs from the ``rx_valid`` input to its receive
register, and the worst hold at FF is a scan stage in the lane
(``u_lane.release_q[24]_reg`` to ``u_lane.release_q[29]_reg/SI``). The
drop's worst point is the feed buffer of the lower partial-bank macro's
clock. The run's figures are in ``runs/signoff.csv``.

Own checks on the final database, each passing: insertion and skew 255.9 /
52.3 ps at SS, 190.8 / 39.6 ps at TT and 155.8 / 34.2 ps at FF over 7,444
sinks (``make clock-tree-check FLAT_DESIGN=are_port``); scan shift on the
routed netlist, 8 of 8 chains, 7,442 flops, 0 wrong bits (``make
check-scan-final``); SLVT 6.2% (1,904 of 30,575 cells,
``scripts/check_slvt.py``).

The layout picture is ``are_port_final.png``.

3 Top flow changes
==================

Route 14's recorded sign-off left the top open or failing on setup, hold,
slew, drop, routing and LVS (tile_route14). Three causes lie in the flow,
and each is changed. None of the changes has yet run on a routed top of the
present partition.

- The ECO ran its first round alone, which only resizes drivers, so 58 pins
  stayed over the slew limit, and its delay cells in front of u_port_e's
  scan inputs were taken out again once legalization had moved them more
  than 4 um from the partition pin. Its one round now also puts in what the
  repair round put in on its own routes up to route 10: repeaters on the
  nets still over the slew limit after the upsizing, and on failing setup
  paths with more than 25 ps of wire; delay cells that may stand 12 um from
  a macro or partition pin, with the held nets at the failing endpoints
  released. All of these go in before the single incremental route, which
  writes 7_eco.odb and its SPEF. ``eco_repair.tcl`` stays in the tree and is
  no longer called (commit 91811eb).
- The route stage and the ECO's incremental route stopped after pass 6.
  Route 14's router went 237, 121, 115 and 97 over passes 3 to 6, and the
  partition's went from 137 to 3 between its passes 7 and 20 (route 12) and
  reached 0 after pass 8 here. Both now stop after pass 20 (commit 91811eb).
- The drop was worst at the corner staging macros where the rail's last
  bump bundle stands farthest from the core edge. Below 21.98 um VSS had no
  M8 strap and left of it no M9 strap, and beyond VDD's last bundle at
  277.3 um one strap ran. The grid stage now draws one strap of the far rail
  on M8 and on M9 in every gap of such an edge band that holds a bump-width
  strap with 1 um on either side, and lengthens the rail's straps to cross
  them (12 straps, 577 vias). Over each staging macro column it adds an M7
  strap of each rail halfway between the core M7 straps (25 straps, 278 M7
  tracks over the macro columns, none in a channel or over a partition pin
  strip). The commit is 12eb7ee.

The grid was judged by a probe outside the repository: ``analyze_power_grid``
on the grid stage of the top's trial floorplan, with the sign-off sources,
each staging macro at 4 mW and each partition at its 28.8 mW, and each
block's current split over the middles of its supply pins as sign-off draws
it. These figures are estimates:

================================ ===================== ===================== =====================
Drop (probe, no top cells)       Route 14 sign-off     Probe, old grid       Probe, new grid
================================ ===================== ===================== =====================
VDD at u_bank_g0_b1_hi (NE)      15.2 mV (2.18%)       12.80 mV (1.83%)      5.73 mV (0.82%)
VSS at u_bank_g1_b1_hi (SW)      14.6 mV (2.08%)       17.28 mV (2.47%)      6.43 mV (0.92%)
Worst staging macro, VDD / VSS   n/r                   12.80 / 17.28 mV      8.14 / 6.58 mV
Worst anywhere, VDD / VSS        15.2 / 14.6 mV        12.80 / 17.28 mV      9.52 / 11.58 mV
================================ ===================== ===================== =====================

The probe read route 14's two worst points about 16% low on VDD and 18%
high on VSS. With the new grid the partitions set the worst figures
(u_port_e on VDD, u_port_n on VSS), which the change leaves as they were.
Strap widths of 1.6 um gave way in the grid generator, which dropped every
strap in these gaps that stood closer than about 1.5 um to its neighbours,
so the band straps are drawn by the stage itself. A macro grid on M7 at
5.4 um was also tried and dropped, because it cut the core M7 straps at
each macro and left the NW pocket's VSS worse.

4 Top trial on the partition's tree-stage views
===============================================

A top cannot be placed usefully on views of the placed partition, whose
clock pin loads every register without a tree: the partition chains then
reached their pins at 487 to 599 ps, and the tree stage refuses such views
(their SS insertion is zero). The top was therefore built as a trial in a
work tree of its own, on views written from the first attempt's tree-stage
database (``PORT_VIEW_STAGE=5_cts``, insertion 167.3 to 234.7 ps, mean
219.8 ps at SS), with the flow of commit 3efaeb1 up to its tree stage and
the route stage and ECO of commit 91811eb, at five threads (eight for the
ECO). Its timing is not that of a routed partition and is not compared
with route 14's.

The tree stage reached the partition pins within 6.5 ps of their target of
261.5 ps, and the top's registers at 459.8 to 516.2 ps (mean 481.3 ps). Each
of the SW pocket's four staging macros took its own launch chain from a
tree driver at x 70 to 116 um, y 52 to 53 um, 19 um below u_port_w's lower
inner corner, so none of their launch nets crossed that corner in this
trial. The global route left 1,225 overflow, most of it in the channel
between u_port_w and u_port_s, beside u_port_e's lower left corner and
along u_port_s's left edge (168, 168 and 142 in 20 um squares).

The detailed router, now to pass 20, read:

================================ ======================================================
Passes                           Violations
================================ ======================================================
0 to 6                           14,838, 2,861, 2,326, 297, 181, 131, 123
7 to 12                          115, 114, 114, 17, 17, 3
13 to 20                         1
================================ ======================================================

It took 42 minutes at five threads. Route 14 stopped after pass 6 with 97.
The one left is a metal spacing marker on M2 between ``net22943`` and
u_port_w at x 112.66 um, y 79.83 um, in the 1.08 um margin between the
partition's core edge and its side. The partition abstract blocks M1 to M5
only over its core width (x 1.08 to 106.38 um of its own frame), so the top
may route its lower layers in that margin, and route 14's 29 sign-off
violations at x 110.5 to 113.0 um, y 71.4 to 72.9 um lie at the same edge
of u_port_w, beside its lower inner corner.

The trial's ECO stopped at its first run on a hold miss at an output port
(``tm_out_data[246]``), where it looked for an instance pin; the ECO now
leaves a failing output port as it is and names it (commit 2c70b62).
Run again with that change (eight threads), it ran to its end:

================================ ===================== =====================
Figure (trial, SS unless named)  Before the ECO        After the ECO
================================ ===================== =====================
Setup / TNS                      -214.5 / -112,727 ps  -81.8 / -5,200.8 ps
Hold (worst corner)              -113.7 ps             -10.3 ps
Pins over the slew limit         124 (after the swaps) 26
Router violations                1 (route stage)       1
================================ ===================== =====================

It swapped 1,163 cells for hold and 1,113 for setup over three passes,
sized up 116 drivers, put 45 repeaters on 14 nets over the slew limit and
on 20 long setup wires, and placed 1,093 delay cells, of which legalization
took 591 beyond reach, so they were taken out again. It left nine hold
misses at ``tm_out_data`` outputs, which it names, and 24 in all. Its
incremental route of 5,326 nets went 15,186, 1,069, 633, 89, 50, 27 and 27
violations over passes 0 to 6 and 1 from pass 7 on, the same marker in
u_port_w's side margin, in 21 minutes. The trial's views carry no routed
partition, so its timing says only that the round's edits run and route,
not what a routed top will read.

5 Mutants
=========

The tile's five survivors were examined against the RTL and the
specification for a legal stimulus that would show them at the ports. None
was found, and no test was added:

- 0 (a count enable forced on) changes nothing while the enable is off,
  because the count then reloads its own value; a proof of the module
  against the mutant from a zero start, by a script kept outside the
  repository, passed by induction.
- 19 (bit 0 of a 4-bit sum that is only compared with 8) changes nothing,
  because ``x >= 8`` reads bit 3 alone.
- 8 (a slot-owner clock gate on the inverted clock) loads the same owner
  half a cycle early, while ``pair_held``, which is low in every claim
  cycle, masks the owner's only reader.
- 12 needs S to turn a sum into N. The C1 adder's sums go to the lane that
  adds C2, which is always E or W (specification, section 2.2).
- 30 needs three even contexts started with their originations pending,
  which the staging slot layout rules out (specification, section 10.6).

The sign-off check leaves 0 and 19 as survivors because its own proof of
each stops undecided on the whole tile. ``signoff run --only mutants``
read 25 of 30 caught again, and ``--only bench`` 16 of 16 items.

6 Top placement on route 15's partition
=======================================

``make tile-place`` ran at the end of the session on route 15's views
(twelve threads), with the grid of commit 12eb7ee: the grid stage drew its
12 edge-band straps with 577 vias and 25 M7 straps over the staging macros,
and its supply check found every shape connected. The placement read
-83.2 / -1,402.1 ps of setup at SS and -14.6 ps of hold (route 14's:
-89.7 / -2,378.1 ps and -14.3 ps). The power sources that the target
writes came out unchanged. The later stages were not run.

7 Own checks and what was not run
=================================

``make check-floorplan`` passes its eight partition items on route 15's
placement (link pins 296, x 73.94 to 87.14 um; inner pins 886) and reads
NOT RUN for the top, whose floorplan was not built in this build folder.

Not run: the top's stages after placement on route 15's partition; sign-off or DRC on the new top grid; flat timing, the
whole-tile clock check and the drop split; ``make check-xprop`` and the
``-test`` targets of the own checks (neither the RTL nor the checks
changed).

8 Causes and next steps
=======================

- The partition ECO's incremental route finds no access point for scan
  pins that the route stage routed, and needs one route attempt for each
  such pin, of about 10 minutes each; the cause was not found.
- The top's lower-layer routes in the partition's side margins, beside
  u_port_w's lower inner corner, are where route 14's routing and LVS
  faults and the trial's last violation lie.
- The top needs its whole flow on route 15's partition, whose link pins
  moved, with the ECO, routing and grid changes of this record.
