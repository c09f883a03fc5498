=====================================================================
Run record: route 12, the partition of the mended RTL routed
=====================================================================

Route 12 takes the partition of route 11 (same RTL, synthesis, floorplan,
grid and placement, commit 15deb72 for the RTL) from its tree stage on,
with the flow of commit 76aee93, at twelve threads. The top was run beside
it as a trial on the tree-stage views of route 11's partition.

1 Cause of route 11's stuck violations
======================================

Route 11's partition route was run again from its tree-stage database with
the router stopped after pass 20 (fourteen threads). It took the same
course as before (16,279 violations after pass 0, 3,086 after pass 1,
880 after pass 3) and left 14 after pass 20. All 14 lay in a box of 3 by
4 um at x 82.1 to 84.7 um and y 99.1 to 102.6 um, under the top-edge
link pin strip: shorts and spacing on M2 to M4 between signal nets and
the VDD and VSS rails, and one V3 cut spacing.

The box of 7 by 8 um around them (x 80 to 87 um, y 97 to 105 um) held 397
cells on 42.0 um2 of its 56 um2 (75%): 206 hold cells (HB1xp67), 98 port
buffers and 52 of the receive buffer's flit registers. The hold cells
serve the link inputs, whose minimum input delay of -45 ps asks for delay
ahead of every receive register. The placement stage pads every cell by
one site on each side, but padding is a setting of the session and not of
the database, so the tree stage's legalization, after hold repair, packed
the new cells without it.

Routing the 16 nets named in the 14 violations again (one round of ten
passes, from their guides) took the count to 224 after its first pass and
back to 69 after its sixth; the run was then stopped, and that clean-up
was dropped from the flow.

2 Partition with the padding kept
=================================

The tree and route stages now set the placement's padding again before
each legalization, and the detailed router stops after pass 20 and
reports any violation left (commit 76aee93). The tree stage and global
route were run again from route 11's placement:

================================ ===================== =====================
Figure                           Route 11              Route 12
================================ ===================== =====================
Hold cells in the 7 x 8 um box   206 (75% filled)      109 (65% filled)
Tree stage setup / TNS at SS     -14.3 / -48.9 ps      -5.6 / -9.4 ps
Tree stage hold                  +5.2 ps               +10.0 ps
Global route setup / TNS at SS   -19.9 / -57.3 ps      -18.5 / -85.3 ps
Global route hold                +2.8 ps               +4.4 ps
Global route overflow            0                     0
Cell area at global route        6,469 um2             6,461 um2
Router after pass 0, 1, 3        16,279, 3,086, 880    16,746, 2,743, 564
Router after pass 7, 10, 14      502, 218, 54          137, 61, 6
Router after pass 20             14                    3
================================ ===================== =====================

The router left 4 violations after pass 17 and 3 after passes 19 and 20,
all on M4 in the same spot, between signal nets and the supply rails at
x 83.10 to 83.40 um and y 99.10 to 101.51 um: two metal spacing markers
(net3394 to VSS, net7222 to VDD) and one short (net4009 to VDD). The
stage wrote its database with them and says so in its log; sign-off's
routing and DRC items judge them. Detailed routing took 1 hour 53 minutes
at twelve threads beside the top's trial.

The ECO stage (threshold-voltage swaps at SS, TT and FF on the extracted
routes) read setup -35.2 ps (TNS -466.6 ps) and hold -8.9 ps before its
swaps, and +8.0 ps and -2.9 ps after 3 hold and 106 setup swaps; one
driver was swapped for slew. The views were written one corner a session
from the final database (``make port-final port-views``, twelve threads).

3 Sign-off of the partition
===========================

``signoff run signoff/are_port.toml --record -j 8`` on route 12's final
database (21 minutes), first with no pending rows for the partition:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 73 pins over; worst _27089_/A1 0.4623 ns (at most 0.32)
         fail slew/func/TT: 68 pins over   fail slew/func/FF: 68 pins over
         (and the same in shift)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.003138 ns (at least 0), scan_in[7] to
              u_rx.u_phase1_buffer.u_queue.entry_data[369]_reg/SI; 1 of 15080 endpoints miss
         fail hold/shift/FF: the same endpoint
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDD to net4009
   FAIL  routing      4 of 7 items passed
         fail rules/Metal_Spacing/M4: 2, VDD and net7222 at 83.343 99.111 um,
              VSS and net3394 at 83.151 101.502 um
         fail rules/Short/M4: 1, VDD and net4009 at 83.343 100.179 um
   PASS  design, bench (15), coverage, mutants (2 of 2), gatesim (24), equiv, rtl,
         crossings, clocks, corners, parasitics, power, ir, drc (36 of 121 windows),
         macros, grid, placement, structure, size, sdc, constrained, exceptions, lock
   SIGNOFF FAIL are_port (not signed off): 23 passed; failed: routing, lvs, slack, electrical

Setup passes at every corner (+8.1 ps at SS). Power is 28.8 mW at TT on
the workload run, and the wire length 236,760 um (route 8: 218,160 um).

The slew misses are all loads of one net, net5154: 94 loads over 41 by
20 um, driven by place5177, a BUFx5. The route stage's electrical repair
runs before its timing repair; at global route, after both, the net read
428.6 ps, and the partition's ECO, which only swaps threshold voltages so
that nothing needs routing again, cannot mend it. The hold miss is a scan
input wired straight to the first register of chain 7, with no cell on
the path that a swap could slow. The short and the two spacing markers
are the router's three violations.

The four items were then put in ``signoff/pending`` with these reasons,
and the run was made again and recorded:

.. code-block:: text

   OPEN  electrical, slack, lvs, routing (the four pending rows, the same figures)
   PASS  23 items, as in the first run
   SIGNOFF OPEN are_port (not signed off): 23 passed; open: routing, lvs, slack, electrical

Hold reads +4.8 ps at SS and +0.7 ps at TT. The drop is 0.280% on VDD and
0.452% on VSS (3.17 mV at the clock buffer of u_pb.u_sram_lo; route 8:
0.267% and 0.302%). The runs' figures are in ``runs/signoff.csv``.

3 Top trial on the partition's tree-stage views
===============================================

To learn the top's timing on the present RTL before the partition was
routed, the top was run in a build folder of its own, at commit 1e4da8b,
on views written from route 11's partition tree-stage database
(``PORT_VIEW_STAGE=5_cts``, eight threads). Such views carry the
partition's clock tree on placement estimates. The top's tree balances to
their insertion, which the routed partition's views change, so this top
is a trial, to be built again on the routed views.

================================ ===================== =====================
Figure                           Route 10 (old RTL)    Route 12 trial
================================ ===================== =====================
Placement setup / TNS at SS      -97.7 / -5,963.8 ps   -77.7 / -2,336.9 ps
Placement hold                   -3.2 ps               -14.5 ps
Tree stage setup / hold          +20.0 / +10.0 ps      +2.9 / +10.0 ps
First global route, before       n/r                   -108.8 / -75.6 ps
repair, setup / hold
Global route setup / TNS at SS   -42.0 / -1,186.4 ps   -87.3 / -11,355.6 ps
after repair                     (2nd global route)
Global route hold after repair   -4.2 ps               -94.1 ps
Global route overflow            836                   1,122
================================ ===================== =====================

The placement trial of route 11 on the placed partition's views read
-114.2 ps; those views carry no clock tree.

At global route the worst setup paths run from u_port_w's forward outputs
through the stream switch at the centre back into u_port_w's turn inputs:
on the worst, a BUFx16f repeater drives 41.9 fF with 103 ps of wire
behind it, and the last BUFx3 drives 57.7 fF into the partition pin with
441 ps of slew and 144 ps of wire. The partition's clock pin is reached at
238.1 ps at launch and 211.0 ps at capture. The trial's detailed route
ended with 15,064, 2,638, 2,062, 185, 121, 104 and 101 violations after
passes 0 to 6, where the top's route stage stops and leaves the rest to
its ECO. Its ECO stage was started and stopped unfinished at the end of
the session, and its final stage was not run.

4 Not done
==========

Own checks on the partition's final database: SLVT 6.3% (1,921 of 30,551
cells; ``scripts/check_slvt.py``), insertion and skew 259.0 / 68.7 ps at
SS, 194.8 / 54.6 ps at TT and 159.9 / 47.7 ps at FF over 7,444 sinks
(``make clock-tree-check FLAT_DESIGN=are_port``), and scan shift on the
routed netlist, 8 of 8 chains, 7,442 flops, 0 wrong bits (``make
check-scan-final``). Each passes.

Causes and mends not yet made:

- The slew net: the route stage's timing repair (setup and hold) runs
  after its electrical repair and may leave a net over the limit; an
  electrical repair after the timing repair, on the global routes, would
  catch it before detailed routing. The ECO could mend it on the routed
  database only by resizing or inserting cells with incremental routing,
  which the partition's swap-only ECO does not do.
- The hold miss at scan_in[7] needs a delay cell, for the same reason.
- The router's three violations lie where the tree stage still packs 109
  hold cells and 98 port buffers under the link pin strip. Route 8 routed
  the same strip clean; the padding halved the hold cells there but did
  not clear the spot.

Not done in this route:

- The top was not built on the routed partition's views (``make
  tile-final``), so the tile has no routed database and no sign-off run
  of the present RTL, and ``make tile-views``, flat timing, the whole-tile
  clock check, the drop split and the tile's scan shift were not run on
  it. The trial's detailed route was stopped at the end of the session.
- The partition's ``-test`` targets were not run again: the checks
  themselves did not change.
