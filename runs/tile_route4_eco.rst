=====================================================================
Run record: delay-cell ECO on top route 4 and its recorded sign-off
=====================================================================

1 Runs
======

``make tile-final`` at commit 263a2d8 reran the top's ECO and final stages
on route 4's routed database (``6_route.odb`` of commit d116a7c, record
tile_clock_feed), and ``signoff run signoff/are_tile.toml --record --out
build/signoff/are_tile -j 4`` judged the result, with the partition's
recorded run of route 6 beside it. The ECO stage took about 45 minutes at
eight threads on a loaded machine, most of it in detailed routing, and the
sign-off run 1 hour 52 minutes, of which the drc item took 6,550 s.

2 ECO stage
===========

The ECO stage keeps its threshold-voltage swaps, which need no routing, and
then adds delay cells inside incremental global routing. One HB1xp67 cell at
a time is inserted at the pin of each endpoint that still misses hold, for
as long as the endpoint keeps 40 ps of setup room, up to six cells. Only the
new cells are legalized, the nets on them lose their wires, and the detailed
router runs three passes on the new guides. Trial 4 of the earlier record
(tile_route4_signoff, section 3) ran the same edits after a
``repair_timing -setup`` pass. That pass sized, cloned and buffered on the
wire-load estimate of nets without parasitics, reported +2.1 ps, and left
54 setup misses, worst -18.6 ps, once routed and extracted. It is left out.

The stage's own figures on the extracted result follow.

====================== =============== =============== ===============
Figure                 Swaps only      Trial 4         ECO stage now
====================== =============== =============== ===============
Delay cells            0               169             217
Setup at SS (ps)       -15.8           -18.6           -14.2
Setup TNS (ps)         -37.5           -320.5          -30.6
Worst hold (ps)        -36.5           -4.7            -3.9
Router markers         8,350           8,461           8,477
====================== =============== =============== ===============

The eleven hold misses left are u_tm_in's entry registers (worst -3.9 ps),
whose setup room stopped the insertion.

3 Sign-off
==========

The verdict line and the items that fail:

.. code-block:: text

   SIGNOFF OPEN are_tile (not signed off): 22 passed; open: routing, ir,
   drc, lvs, slack, clocks, electrical
   OPEN  slack        41 of 42: setup/func/SS -0.014205 ns, beat_context[2]_reg
                      to a staging queue entry's clock gate; 10 of 14530
                      endpoints miss, by 0.08627 ns in all; hold +6.5 ps at
                      SS, +5.2 ps at TT, +2.1 ps at FF
   OPEN  lvs          6 of 7: 242 shorts
   OPEN  routing      4 of 39: 8,646 router markers, 0 opens
   OPEN  drc          3 of 15: M4.S.2 272, M4.S.1 122, M4.AUX.3 120,
                      M5.S.2 108, V4.S.1-2-3 83, M6.S.2 46, V6.S.1-2-3 38,
                      M7.S.2 18, V5.S.1-2-3 13, V3.S.2 9, V3.W.1 4, V3.S.1 3
                      (180 of 900 windows)
   OPEN  ir           0 of 2: drop/VDD 5.1046 %, drop/VSS 4.8346 %
   OPEN  clocks       14 of 16: slew/func/TT 325.38 ps, 691 of 5392 pins over
   OPEN  electrical   6 of 13: slew/func/SS 183 pins over, worst 0.5906 ns;
                      1,231 ports with no buffer
   PASS  power (221.0 mW), levels, gatesim, rtl, mutants, bench, coverage,
         equiv, crossings and the rest
   N/A   record       21 figures were written to runs/signoff.csv

Against route 4's run without the ECO's cells (tile_route4_signoff), hold
now passes at every corner (it missed by 14.6, 23.1 and 28.9 ps at SS, TT
and FF), setup misses by 14.2 ps on 10 endpoints against 15.8 ps on 16, and
the LVS shorts rose from 227 to 242, several of them on the new hold nets at
u_port_e's link inputs. The router markers rose from 8,511 to 8,646. Slew,
port buffers, clock-pin slew and IR drop are unchanged, since the ECO does
not touch their causes. The figures are recorded in ``runs/signoff.csv``.

4 Not done
==========

- The clock-tree check and flat timing were not run again on this result;
  their figures remain those of route 4 (tile_clock_feed).
- The setup miss is the staging head register's path to a queue entry's
  clock gate, through 13 levels of logic; swaps cannot mend it.
