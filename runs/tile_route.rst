==============================================
Run record: are_tile global and detailed route
==============================================

1 Runs
======

Route 1: ``make tile-final THREADS=8`` from the clock-tree database of
tile_clock_tree (trims, partitions at the mean arrival), commit 83006b5 and
b093194. Two runs of the routing stage were made. The first kept the
partition's recipe: global routing, then electrical and timing repair on the
global routes. The second routed with fewer rip-up rounds, left out the
repair and bounded the detailed router's passes. Neither reached a routed
database.

Route 2: ``make tile-final THREADS=8`` from the top's floorplan, commit
0963ff8, on the views of partition route 3 (port_route_budgets). A trial of
the same floorplan and tree on the views of partition route 2 ran ahead of
it on a copy of the checkout, and was stopped in the routing stage once it
had shown the figures quoted from it below. Route 2's routing stage was
restarted four times (section 4): after its hold repair on the first global
routes had spent 12 minutes on link inputs that it cannot mend; after the
detailed router had not converged in three passes; and twice more after
hold repair, with those inputs left out, had still not ended.

2 Cause
=======

2.1 Route 1
-----------

Global routing of the top ends with overflow on every run. The overflow sits
on M6, which carries the top's horizontal wires over the partitions, whose
abstracts block M1 to M5, and at two channel corners beside the inner pin
strips (around x 185, y 119 um and x 120, y 64 um).

.. code-block:: text

   Layer   Usage    Overflow (30 rounds)   Overflow (8 rounds)
   M4      24.6%    474                    528
   M5      21.4%    226                    294
   M6      17.6%    2,678                  3,244
   Total   22.8%    3,521                  4,263

With 30 rip-up rounds global routing took 27 minutes, and its detours put
setup at -734 ps and hold at -424 ps on global-route parasitics.
``repair_design`` then ran single-threaded in incremental global routing for
50 minutes without finishing its first pass, and the run was stopped. With
8 rounds global routing took 3.5 minutes and left setup at -73.0 ps (TNS
-3,800 ps) and hold at -59.4 ps. The detailed router then stopped in pin
access.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_port_w/cfg_add_phase (are_port).
   [ERROR DRT-0073] No access point for u_port_s/cfg_add_phase (are_port).

2.2 Pin access
--------------

The partition's pins lie on its own M3 (36 nm pitch, offset 9 nm) and M5
(48 nm, offset 12 nm) tracks. A copy mirrored in x (MY, R180) puts a pin at
origin + width - position, and no origin puts both grids on the top's tracks
then, since the two offsets differ by a quarter of 12 nm. The floorplan had
put the M5 pins on track, and the 18 nm M3 pins stood 6 nm off. The router's
pin access, run alone on the floorplan with the cells taken out, reproduced
DRT-0073 on the same two pins in a minute. Moving the two copies by +6 and
-6 nm (their M3 phases differ by 12 nm) cleared it; moving both the same
way cleared one copy and not the other.

2.3 Global-route capacity over the partitions
---------------------------------------------

Resources reported by the global router on the top's floorplan with its
grid, the cells taken out: M6 offers 2,172,029 gcell-edge tracks without
the partitions and 1,526,892 with them, while M7 offers 2,064,235 either
way. Over a partition, where M6 is the lowest layer left to the top, the
router counts about half of M6's tracks (capacity 4 at a 0.57 um gcell,
against 8 to 9 tracks). The cause inside the router was not traced; the
figures fit its rule of halving a layer's resources in gcells that only fat
vias reach, which arises over macros. Most overflowing edges are such M6
edges over the partitions, so the overflow there is an upper bound for the
detailed router. The
M6 and M7 straps over the partitions cover 5.76 um and 10.88 um of a
partition's 106.11 um.

2.4 Partition feed and link inputs
----------------------------------

The partition registers are placed at the top's mean arrival by their feed
buffers, with the partition's insertion taken from its view's clock-tree
path (164.7 ps late at SS for route 3, which the partition's mean arrival
without a driving cell, 155.0 ps, confirms). Hold at a link input compares
the reference register's early arrival with the partition pin's late
arrival and the view's hold time, so the 5% derate on the whole tree counts
on both sides, with no common-path credit across the input delay's
reference pin.

.. code-block:: text

   lnk_n_rx_flit[133] -> u_port_n/rx_flit[133], SS, after the tree
     453.8  reference register, early      409.7  u_port_n/clk, late
       4.4  port to pin                    154.5  view hold time
   -114.0   slack (VIOLATED)

The u_port_n feed landed 27 ps late (397.5 ps against 370.4 ps), and the
view's hold time on some link bits rose from 127 ps (route 2) to 143 ps
(route 3) where the partition's -45 ps minimum added no delay cell.

3 Fix
=====

Made for route 2:

- The mirrored copies put their M3 pins on track and their 24 nm M5 pins
  6 nm off. The floorplan stage runs the router's pin access on the
  partitions and stops on a pin without access.
  ``make check-pin-access-test`` sees it pass the copies as placed and stop
  on copies moved back (PASS).
- Setup is repaired 20 ps past zero at the clock tree.
- The routing stage repairs slews (kept 15% under the limits) and setup (on
  half of the failing endpoints) on the first global routes, with the clock
  gates released and the clock nets held for electrical repair, then
  legalizes and routes again from scratch, since repair inside incremental
  global routing did not finish. Hold is not repaired there (section 4).
- The detailed router ends after its pass 3 (``-droute_end_iter 3``, four
  passes counting pass 0).

Not made: the global router's overflow is passed on to the detailed router;
the link-input hold needs more than the partition's budget provides
(section 2.4).

4 Result
========

The table gives the figures at SS for setup and FF for hold (SS where
marked), on the parasitics of each step.

================================ ================ ================ ================
Figure                           Route 1, 8 rnd.  Route 2 trial    Route 2
================================ ================ ================ ================
Pin access                       DRT-0073 (2)     clean            clean
Setup after the tree (ps)        -35.2            +1.2             +12.2
Hold after the tree (ps)         -64.5            -67.1            -114.7
Overflow, first global route     4,263            4,084            3,982
Setup on first global routes     -73.0            -88.3            -79.1
Slew misses on first routes      n/r              374              287
Overflow, second global route    n/r              n/r              4,129
Setup on second global routes    n/r              n/r              -48.5
Hold on second global routes     n/r              n/r              -112.9
Detailed route                   not reached      stopped          31,437 left
================================ ================ ================ ================

The routed top (attempt 5 of section 4.1) then went through the ECO and the
final stage to its database, GDS and SPEF. On the extracted result, read for
each corner as sign-off does:

=================================== ==================== ===============================
Figure                              Before the ECO       After the ECO
=================================== ==================== ===============================
Setup at SS (ps)                    -213.5 (TNS -22,071) -111.1 (TNS -777.3)
Hold (ps)                           -126.3               -126.6
Threshold-voltage swaps             n/a                  1,249 hold, 506 setup, 244 slew
Cells (fill aside), SLVT share      36,137, 4.1%         36,137, 5.1%
Detailed-route violations           31,437               31,437
=================================== ==================== ===============================

The layout picture is ``are_tile_final.png``: the top's M6 (horizontal) and
M7 (vertical) wires cover the partitions, most densely over u_port_w,
u_port_s and u_port_e.

Repair on the first global routes met setup on them, but the second global
routing detoured other nets, and setup fell back to -48.5 ps (-92.4 ps in
attempt 2 of section 4.1, whose repair differed). The worst hold
misses are on the top's ports wired straight to partition pins (the link
inputs, and ``scan_in`` into the partitions with ``scan_en`` free), which
the top holds untouched.

4.1 Restarts of the routing stage
---------------------------------

================================= =============================================
Attempt                           Outcome
================================= =============================================
1, hold repair on every endpoint  919 endpoints at 3 s an iteration, worst on
                                  the link inputs; stopped after 12 minutes
2, link inputs left out           repair ended after 35 minutes (TNS -11,840
                                  to -627 ps, worst -71.7 ps on scan_in of
                                  u_port_n); the detailed router's passes
                                  read 66,154, 43,411 and 43,223 violations
                                  at 10 to 15 minutes each; stopped in pass 4
3, all straight inputs left out   624 inputs left out, 647 misses remained at
                                  5 s an iteration; stopped after 5 minutes
4, repair bounded                 ``-max_iterations 100`` did not bound it:
                                  220 iterations in 10 minutes; stopped
5, no hold repair on the routes   this run: the router's passes 0 to 3 read
                                  61,735, 41,241, 40,855 and 31,437
                                  violations (about 50 minutes in all)
================================= =============================================


5 Sign-off and own checks
=========================

``signoff run signoff/are_tile.toml --record`` on the final top of route 2,
with the partition of route 3, then ``make flat-timing``,
``make clock-tree-check``, ``make check-ir-split`` and
``make check-pin-access-test``. The sign-off
run's verdicts as the tool printed them:

.. code-block:: text

   PASS  lock, size, equiv, bench, design, coverage, placement, gatesim,
         grid, parasitics, macros, corners, power, mutants, exceptions,
         constrained, sdc
   FAIL  structure    constant_output: 115 constant outputs not listed
                      (tm_out_data[128] to [242])
   FAIL  crossings    98 crossings with no [[crossing]] entry (lane_control,
                      lane_pass, load_request, load_acknowledge registers)
   FAIL  electrical   slew/func/SS: 295 pins over; worst
                      clkbuf_feed_u_staging_u_bank_g1_b1_hi_u_macro/A 0.502 ns
   FAIL  slack        setup/func/SS: -0.11105 ns, 25 endpoints;
                      hold/func/SS: -0.1171 ns at lnk_n_rx_flit[133];
                      hold/func/FF: -0.087328 ns, 749 endpoints
   FAIL  ir           drop/VDD: 6.0689 % (at most 2); drop/VSS: 5.817 %
   FAIL  lvs          shorts: 302 shorts
   FAIL  rtl          macros: 4 of 3688 macro inputs differ from the RTL:
                      pb_rd_req_address[7] of each copy
   FAIL  clocks       slew/func/TT: 340.31 ps (at most 60), 419 of 5392 pins;
                      port_skew/func/FF: 0.053915 ns (at most 0.04545)
   FAIL  routing      4 of 42 items passed (end-of-line keep-out on M2 and
                      M3, cut spacing and cut shorts on V2 to V6)
   FAIL  drc          3 of 19 items passed (M4.AUX.3: 392, M4.S.1: 414, ...)
   OPEN  levels       are_port: build/signoff/are_port/report.json says OPEN
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL are_tile (not signed off): 18 passed; failed: rtl, structure,
         crossings, routing, ir, drc, lvs, slack, clocks, electrical; open: levels

The structure and crossings failures were in the sign-off configuration:
the response bits 242 to 128 read as zero by the interface (ARE Tile
Interface, section 6.2) and were not listed, and the ring crossings were
listed by signal names where the layout's netlist has register names. Both
entries were corrected after the run, and
``signoff run signoff/are_tile.toml --only structure,crossings`` then read
``PASS structure 7 of 7`` and ``PASS crossings 6 of 6`` on the same final
top.

Own checks on the final databases:

.. code-block:: text

   FAIL flat_timing are_tile func  SS setup WNS -120.9 ps  TNS -28056.6 ps  707 endpoints
   FAIL flat_timing are_tile func  SS hold  WNS  -26.7 ps  TNS   -197.8 ps   17 endpoints
   PASS flat_timing are_tile func  FF setup WNS  108.0 ps
   FAIL flat_timing are_tile func  FF hold  WNS  -87.3 ps  TNS -18289.1 ps  543 endpoints
   PASS flat_timing are_tile shift SS setup, shift FF setup; hold as in func
   FAIL clock_tree are_tile func SS clk_core insertion 720.6 ps  skew 186.1 ps  34774 sinks
   FAIL clock_tree are_tile func TT clk_core insertion 553.2 ps  skew 142.0 ps
   FAIL clock_tree are_tile func FF clk_core insertion 477.6 ps  skew 137.3 ps
   PASS clock_tree are_tile clk_ring at SS, TT and FF (122.4 ps, 17.0 ps at SS)
   PASS pin access test: the check passes the placed copies and stops on the off-track ones
   FAIL sum  VDD 4.383 % of 0.70 V, limit 3.0 %   (top 4.383 %, partition fed as u_port_e 0.534 %)
   FAIL sum  VSS 4.053 % of 0.70 V, limit 3.0 %   (top 4.053 %, partition 0.535 %)

Flat timing reads hold at SS far better than the top's run on the partition
views does (-26.7 ps against -117 ps at the link inputs), and finds more
setup misses (707 endpoints at SS against 25). Neither difference was traced
to its paths.

The run recorded the tile's power as 220.4 mW at TT for the workload; it is
an estimate, since the SRAMs have a typical view only.

6 The rtl item
==============

The rtl check found ``pb_rd_req_address[7]`` of each copy driven by a
register in the RTL and by a constant in the layout. The top's read-back
logic loaded ``{1'b1, request_context}`` into a register without a reset, so
bit 7 is 1 from its first load on, and synthesis replaced that register with
its constant. The RTL now drives the bit as the constant and registers only
the context: results lie at 128 + c in each partial bank (ARE Tile Bank
Map, section 2.1), so the top bit of a result read is always 1. The synthesized netlist of the final top already has the
constant, so the layout was not rebuilt for this change.
``signoff run signoff/are_tile.toml --only rtl,equiv`` on the same final
top with the changed RTL then read:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row are_tile:rtl: remove the row

and the pending row was removed. The proof still rests on random cycles for
15 of 20,820 compare points (staging owner registers), as before.

7 IR drop, read again
=====================

The voltages that the top's sign-off run wrote (``ir/VDD.voltage.csv`` of
its output) hold one row for each partition copy and each staging macro, at
the instance's centre: the four copies at 0.6575 to 0.6646 V (6.07% to
5.06% of 0.7 V; u_port_e is the run's worst), the north-east staging macros
down to 0.668 V (4.6%). Away from those
rows the top's cells read at most 3.38% (a filler beside the north-east
macros). Each block's current is thus
drawn at one point of the grid in that analysis. Whether that point or the
grid's resistance sets the figure was not traced; the grid above M7 and the
bump feed are unchanged since.

8 Sign-off with the partition of route 4
========================================

``signoff run signoff/are_tile.toml --record`` on the same final top of
route 2, after the partition's route 4 had signed off and its views had been
written again, with the RTL of section 6. The top's stages were not run
again, and the own checks above (flat timing, insertion and skew, IR split)
were not repeated with route 4's partition.

.. code-block:: text

   PASS  lock, size, structure, equiv, crossings, bench, design, coverage,
         placement, gatesim, grid, parasitics, corners, macros, power,
         mutants, rtl (7 of 7), constrained, exceptions, sdc, levels, goals
   OPEN  slack        setup/func/SS -0.11105 ns, 24 endpoints (staging queue
                      to macro write data); hold/func/SS -0.1171 ns at
                      lnk_n_rx_flit[133]; hold/func/FF -0.087328 ns, 746
                      endpoints
   OPEN  electrical, lvs, ir, clocks, routing (4 of 42), drc (2 of 19)
   SIGNOFF OPEN are_tile (not signed off): 22 passed; open: routing, ir, drc,
         lvs, slack, clocks, electrical

Every failing item stands under its pending row; the level check passes
now that the partition's run does. The figures of the failing items equal
those of section 5 within a few endpoints.
