=====================================================================
Run record: sign-off of top route 4, ECO trials and the ring delay
=====================================================================

1 Runs
======

``signoff run signoff/are_tile.toml --out build/signoff/are_tile -j 4`` on
the final top of route 4 (commit d116a7c, record tile_clock_feed), with the
partition's recorded run of route 6 beside it. The run took 1 hour 44
minutes, most of it in the drc item (6,274 s). It was not made with ``--record``, so its record item compares it with the
recorded figures of route 2 and fails on setup and hold.

Three ECO trials on route 4's routed database, each in a build folder of its
own with the routed database of route 4, on a copy of the ECO stage that
adds cells inside incremental global routing (section 3). None of them was
carried into the flow; the ECO stage of the flow is unchanged.

The testbench run over the ring delay of a 32-tile line (section 4).

2 Sign-off of route 4
=====================

The verdict line and the items that fail, from the run's log:

.. code-block:: text

   SIGNOFF FAIL are_tile (not signed off): 22 passed; failed: record; open:
   routing, ir, drc, lvs, slack, clocks, electrical
   OPEN  electrical   6 of 13: slew/func/SS 183 pins over, worst _32465_/B2
                      0.5907 ns; port_buffers: 1231 ports meet logic with no
                      buffer or pad between
   OPEN  slack        35 of 42: setup/func/SS -0.015793 ns (16 endpoints);
                      hold/func/SS -0.014591 ns (5), TT -0.023078 ns (25),
                      FF -0.028869 ns (50)
   OPEN  lvs          6 of 7: 227 shorts, lnk_s_rx_flit[131] to
                      lnk_s_rx_flit[133] and 226 more; 0 of 38980 nets open
   OPEN  ir           0 of 2: drop/VDD 5.1046 %, 35.7 mV at u_port_e
                      (237.396, 172.051); drop/VSS 4.8346 % at u_port_w
   OPEN  clocks       14 of 16: slew/func/TT 325.38 ps (at most 60),
                      u_staging.g_queue_group[0].g_queue_bank[1].u_queue.
                      entry_data[80]_reg/CLK; 691 of 5392 pins over; every
                      port skew item passes
   OPEN  routing      4 of 39: 0 opens, 0 outside the die; 35 rule items,
                      8,511 router markers
   OPEN  drc          3 of 15: M4.S.2 270, M4.S.1 122, M4.AUX.3 116,
                      M5.S.2 102, V4.S.1-2-3 80, M6.S.2 46, V6.S.1-2-3 37,
                      M7.S.2 16, V5.S.1-2-3 13, V3.S.2 7, V3.W.1 4,
                      V3.S.1 2 (180 of 900 windows)
   PASS  levels, power (221.0 mW), gatesim (20 of 20), rtl (7 of 7),
         mutants (2 of 2), bench, coverage, equiv, crossings and the rest

The figures of slack and electrical equal those of the subset run in
tile_clock_feed. Against route 3's run, LVS shorts went from 232 to 227.
IR drop is unchanged, since the grid and the bump feed are those of route 3.

2.1 Clock-pin slew
------------------

The worst clock pin hangs on ``clknet_trim_1_1_168``, the output of a trim
buffer (BUFx4) that the tree stage put at the driver of a leaf net. The net
has nine registers of one staging queue spread over 88 by 69 um (x 152.3 to
239.8 um, y 41.0 to 109.6 um), which a BUFx4 drives with one unbuffered
wire. The trims delay a whole leaf net as a group, and the leaf nets behind
the staging queues' entry clock gates reach across the south half, so the
clock slew at TT (limit 60 ps) follows the spread of the registers under
each gate, not the tree's buffers.

2.2 IR drop
-----------

The drop is read at the centre of u_port_e (VDD) and of u_port_w (VSS), the
points where the analysis draws each partition copy's whole current. The
nearest bump feed point on M9 lies about 6 um from u_port_e's centre, so the
drop sits in the path from M9 down to the partition's M5 pins, where the
top's M6 and M7 straps cover 5.76 um and 10.88 um of a partition's 106.11
um. The grid over the partitions, not the bump pitch, is the candidate.

3 ECO with new cells
====================

The flow's ECO swaps threshold voltages only, so it cannot delay the link
inputs that run from a port straight to a partition pin. The trials added
cells after the swaps, with global routing started incrementally before the
edits and ended after them, the wires of each net on a new, resized or
moved cell removed, the unchanged cells locked during legalization, and the
detailed router run for passes 0 to 2 on the routed database.

============================= ============== ============== ==============
Figure                        Trial 1        Trial 2        Trial 3
============================= ============== ============== ==============
Repairs                       repair_design, as trial 1     repair_timing
                              repair_timing  without        -setup without
                              -setup and     repair_design  buffer removal,
                              -hold                         -hold
Cells added or resized        468            crashed        168
Router markers, passes 0-2    19,791, 8,963, n/r            stopped in
                              8,305                         pass 0
Hold misses left (stage)      2, worst -7.5  n/r            not read
                              ps
Setup (stage, SS)             -1,314.3 ps    n/r            +2.4 ps
                                                            (repair's
                                                            estimate)
============================= ============== ============== ==============

In trial 1 the detailed router ended at 8,305 markers after three passes,
against route 4's 8,350, so incremental routing of 468 changed cells does not
make the routing worse. Hold was mended down to two endpoints. Setup broke
because repair_design sized its repeaters on wire-load estimates (the
session's nets have extracted parasitics, new nets none, EST-0027): repeater
``wire25469`` ended up driving 151.9 fF, with 1,207 ps of wire delay to a
staging queue's data register. Trial 2 left repair_design out, and
repair_timing -setup stopped the session with a segmentation fault in its
buffer-removal move (``UnbufferMove``, ``estimateSlewsAfterBufferRemoval``).
Trial 3 skipped buffer removal and met setup by its own estimate, but its
hold repair stalled at ``u_port_e/rx_flit[135]`` (-27.6 ps) and kept only 2
of its buffers; it was stopped in favour of the fourth form below.

A fourth form, delay cells inserted in front of each failing endpoint one at
a time (``insert_buffer -load_pins`` with HB1xp67, while the endpoint's setup
slack keeps 40 ps), was tried on three endpoints in a session of its own:
each cell added about 11 ps of hold at FF and took about 28 ps of setup at
SS, and four cells brought ``u_port_e/rx_flit[138]`` from -36.5 to -3.5 ps
(setup 288.5 to 201.2 ps). As trial 4, the whole ECO then ran with these
delay cells in place of repair_timing -hold, after the setup repair of trial
3. Its own stage report, on the extracted result:

.. code-block:: text

   eco: 169 delay cells for hold
   eco: 192 new or resized cells, 348 nets to route again
   detailed router: 9,938, 8,519, 8,461 violations after passes 0 to 2
   hold: 8 endpoints left, worst -4.7 ps at u_tm_in.entry_data[437]_reg/D
         (the flow's ECO on route 4: 103, worst -36.5 ps)
   setup at SS: -18.6 ps, TNS -320.5 ps (the flow's ECO: -15.8, -37.5 ps)

Hold at u_port_e's link and scan inputs is mended, and routing is no worse
than route 4's, but setup lost 2.8 ps at its worst and 283 ps in total; the
paths that lost it were not read. The trial was not carried into the flow
and has no sign-off run.

4 Ring delay
============

``make -C tests/ring_delay`` runs the tile testbench with
``+test=ring_delay``: its neighbours send each flit when its chain would
reach the tile on a line of 32 tiles, 760 cycles of ring delay (62 hops of 12
cycles and 16 words), and the tile is the one that reads slices 16 to 31
last (design review DR-16).

================== ========================== ==============================
Ring delay         Payload received and sent  Start period of a staging
(cycles)           (Gb/s)                     group (cycles)
================== ========================== ==============================
16                 510.0 (passes)             582
200                506.5                      586
400                504.9                      587.9
760                369.2                      804
3,000              97.5 (run to see it fail)  3,044
================== ========================== ==============================

The target is 506.9 Gb/s. The run fails at the specification's ring delay
and stays out of CI, since the sign-off bench and its mutants need every
run to pass. The neighbours return every credit at once and START takes no
time, which both favour the design. All ten runs of the sign-off bench pass
with their figures unchanged.

5 Next
======

- The ECO of trial 4 with the setup paths that it worsened read and
  repaired, into the flow's ECO stage, then a full sign-off run with
  ``--record``.
- Port buffers: a row band between each partition's link edge and the die
  edge, so that every switching port meets a buffer; the n and s link pins
  lie within 1.08 um of the die edge today.
- Clock slew: leaf nets behind the staging queues' clock gates need their
  own buffering by location, and the trims must not hang a spread leaf net
  on one BUFx4.
- IR drop: more M6 and M7 straps over the partitions, weighed against the
  M6 tracks that the top's routes over the partitions need.
- Staging reuse over the ring delay (DR-16) is an architecture question:
  at 760 cycles a staging group starts a context every 804 cycles.
