=====================================================================
Run record: route 16, port skew at the top
=====================================================================

Route 16 builds both levels again from the committed files, in a new build
folder, to find and mend the top's port skew. A clean build of commit
bd8cb4f, taken through ``make signoff``, failed sign-off's clocks item on
port skew in func at every corner, an item with no pending row:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.064507 ns (at most 0.04545),
        tm_out_data[95]_reg/CLK at 0.5397, mean 0.4752; 25 of 783 port registers over
   fail port_skew/func/TT/clk_core: 0.062155 ns, tm_out_data[95]_reg/CLK at 0.4233,
        mean 0.3612; 72 of 783 port registers over
   fail port_skew/func/FF/clk_core: 0.059681 ns, tm_out_data[95]_reg/CLK at 0.3573,
        mean 0.2976; 112 of 783 port registers over

That run is not in ``runs/signoff.csv``. Route 14's recorded sign-off
passed the item; routes 8 and 9 missed it by 0.1 ps and by 2.9 ps
(tile_route8, tile_route9).

1 Partition
===========

``make port-final port-views THREADS=10`` rebuilt the partition from
synthesis on the flow of commit 797b007, unchanged since. Every stage
repeated route 15's figures (tile_route15): tree stage -1.3 ps, route stage
-9.8 / -50.1 ps with hold +9.5 ps, router 15,949 violations after pass 0
and none after pass 8, extracted before the ECO -29.4 / -431.4 ps with hold
-10.3 ps, the ECO's four route attempts 356, 250 / 368, 270 / 391, 270 /
391, 270, 241, 3, 0, and +7.4 ps of setup and +6.6 ps of hold on its final
database. Its views give a mean insertion of 211.0 ps at SS over 7,444
sinks. Its sign-off was not run again; route 15's recorded SIGNOFF PASS
stands for the same flow.

2 Cause
=======

Sign-off counts 783 port registers in func, all in the top: the registers
that a data input reaches and those that reach an output, with scan_en
low. Each must lie within 45.45 ps of the mean clock arrival of the top's
registers, midway between early and late, at every corner; the
partitions and staging macros are timed by their views and left out of
the mean.

The tree stage balances the top's registers on placement estimates of the
clock wires (one layer's resistance and capacitance) into a 60 ps trim
window. Nothing after it looks at the port registers. A trial on the
partition's tree-stage views (``PORT_VIEW_STAGE=5_cts``, not sign-off)
measured them against the registers' mean:

================================ ========================= =========================
Port registers from the mean, SS  Tree stage, estimates     Same database, global
                                                            routes (no repair)
================================ ========================= =========================
Mean of the top's registers       462.7 ps                  497.9 ps
Earliest                          -15.5 ps (tm_out_data)    -27.8 ps (query_context)
Latest                            +35.3 ps (beat_row)       +40.1 ps (u_tm_in entry_data)
================================ ========================= =========================

On the global routes the top's registers came 35 ps later on average, and
the branches on long nets moved most: the trim ``clkbuf_trim_2_6_0``, a
BUFx4 above 31 port registers of the ingest path, drove 41.2 fF with
141.2 ps of slew and took 72.1 ps, and the leaf buffer behind it 81.3 ps.
The ECO of bd8cb4f sized up trims whose slew passed 80 ps but did not set
the port registers on the mean; the clean build's tile-memory output
registers ended 64.5 ps after it.

The trial's route stage stopped at its legalization after repair
(DPL-0036 on one repair buffer, ``wire29419``); the cause was not looked
into, since route 16's own route stage ran through.

3 Mend
======

The ECO (commit 001b044) sets the port registers back on the mean once
the partitions and staging macros are fed. It finds the port registers as
sign-off counts them (783 on both databases) and, for each one more than
25 ps from the mean at some corner, swaps its clock cells, from the leaf
upwards, to the faster flavour when it is late and to the slower one when
it is early. A swap is kept only if the largest offset of the port
registers below the cell falls, and a cell above more than 400 registers
is left. A flavour swap keeps the cell's footprint, pins and routes. The
ECO prints the offsets before and after the swaps and on its final
extraction.

In commit 001b044, which route 16 ran, the mean also took in the
partitions' registers, projected from each partition's clock pin and the
insertion of its views; sign-off's mean leaves them out. The next commit
takes the top's registers alone: on route 16's final database and SPEF
the corrected procedures give sign-off's means (467.1, 353.5 and 290.7 ps)
and its port-skew figures below to 0.1 ps. That ECO then ran again on
route 16's routed top (section 5).

The procedure ran first on the trial's global routes, against the mean
with the partitions, with the parasitics estimated again after each swap
(the extracted SPEF of the ECO stays on the nets through a swap; a check
on the partition's final database found the same arrivals after
re-reading it). Four rounds and 75 swaps, in 19 minutes, took the port
registers beyond 25 ps of that mean from 479 to none.

On estimated parasitics a swap drops the estimate of the cell's nets: the
first runs of the procedure read an 82 ps gain at one leaf buffer from a
swap of flavour alone, which is why the trial estimates again after each
swap. A first version also tried one drive strength up; the mend swaps
flavours only, which need no new legal place or route.

4 Top route 16
==============

``make tile-place tile-route THREADS=8`` on route 16's partition views,
then ``make tile-final THREADS=12`` with the ECO of commit 001b044, then
``signoff run signoff/are_tile.toml --only clocks`` on the final database.

================================ =====================================================
Stage (SS unless named)          Figure
================================ =====================================================
Placement                        -83.2 / -1,402.1 ps, hold -14.6 ps (as route 15's
                                 placement)
Tree stage                       +12.8 ps, hold +10.0 ps; top registers 448.6 to
                                 498.0 ps, mean 467.8 ps; partition pins 250.3 to
                                 259.9 ps against 256.8 ps
Global route                     1,064 overflow (814 on M6)
Detailed router                  14,585, 2,797, 2,456, 167, 73, 59, 40, 40, 6, 6, 6, 0
                                 violations after passes 0 to 11
Route stage, extracted           -104.3 / -1,685.8 ps, hold -42.1 ps
ECO, feeds                       top mean 497.5 ps (late); partition pins 214.6 to
                                 234.5 ps, 1 to 3 delay buffers each, expected 269.8
                                 to 288.9 ps against 286.5 ps
ECO, port registers              63 clock cells swapped in two rounds; against the mean
                                 with the partitions, 311 of 783 beyond 25 ps before
                                 and 39 after, worst 46.5 ps before and 33.4 ps after
ECO, threshold-voltage swaps     pass 1: 521 for hold, 594 for setup; pass 2: 111 and 66
ECO, other edits                 90 repeaters, 179 delay cells for hold (21 taken out
                                 again), 1,760 new or resized cells
ECO, extracted                   -69.7 / -2,623.9 ps, hold -51.2 ps; 21 pins over the
                                 slew limit; 99 hold misses left
================================ =====================================================

Sign-off's clocks item on the final database (660 s) passes every item;
its only failure is the pending row of the miss, which was then removed:

.. code-block:: text

   pass port_skew/func/SS/clk_core: 0.027656 ns (at most 0.04545),
        u_staging.g_queue_group[0].g_queue_bank[0].u_queue.push_low_reg/CLK at 0.4394,
        mean 0.4671; 0 of 783 port registers over
   pass port_skew/func/TT/clk_core: 0.027016 ns, the same register at 0.3265, mean 0.3535
   pass port_skew/func/FF/clk_core: 0.030302 ns, tm_out_data[108]_reg/CLK at 0.321,
        mean 0.2907; 0 of 783 port registers over
   pass slew/func/TT: 35.487 ps (at most 60); tree/func: 5534 clock pins
   FAIL clocks: nothing fails under the pending row are_tile:clocks: remove the row

On the final database the partition clock pins come at 301.2 to 347.4 ps
at SS (midway), where the ECO expected 269.8 to 288.9 ps (late). The ECO's
repeater on the chain root net (224.1 ps of slew) and the feed buffers
are measured before their nets have extracted parasitics, and the chain's
first buffers after the repeater take 82.7 ps on the routed wire. Sign-off
leaves the partition registers out of the port skew, but this moves the
partitions against the top for the link and partition-output paths. It
was not mended in this build.

5 The ECO of commit 30f5a5c
===========================

``make tile-final THREADS=12`` ran the ECO again from route 16's routed
database with the mean of the top's registers, then the final stage, then
``signoff run signoff/are_tile.toml --only clocks``.

================================ =====================================================
Stage (SS unless named)          Figure
================================ =====================================================
ECO, port registers before       +38.8 / -27.8 ps at SS, +39.9 / -23.7 ps at FF
                                 (tile-memory output registers latest); 188 of 783
                                 beyond 25 ps
ECO, port registers after        35 clock cells swapped in four rounds (about 25
                                 minutes); +24.9 / -22.1 ps at SS, +26.9 / -21.7 ps
                                 at FF
ECO, extracted                   port registers +23.1 / -23.6 ps at SS, +22.1 / -23.9
                                 ps at TT, +27.5 / -24.1 ps at FF; setup -75.3 /
                                 -2,440.7 ps, hold -51.7 ps; 18 pins over the slew
                                 limit; 77 hold misses left
================================ =====================================================

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 718 s
   pass port_skew/func/SS/clk_core: 0.023605 ns (at most 0.04545),
        query_context[3]_reg/CLK at 0.4434, mean 0.467; 0 of 783 port registers over
   pass port_skew/func/TT/clk_core: 0.023856 ns, arrival_context[2]_reg/CLK at 0.3295,
        mean 0.3534; 0 of 783 port registers over
   pass port_skew/func/FF/clk_core: 0.027453 ns, tm_out_data[108]_reg/CLK at 0.318,
        mean 0.2905; 0 of 783 port registers over

The ECO's own report on its final extraction gave the same figures. The
picture below is of the final database of section 4; this run's final
database was not drawn.

.. figure:: are_tile_route16.png

   Route 16's final top (scripts/layout_picture.tcl at 0.3 um a pixel).

6 Physical items on the final top of section 5
==============================================

``signoff run signoff/are_tile.toml --only
routing,lvs,ir,slack,electrical,antenna -j 8`` ran on the final database
of section 5, without ``--record``: it is not in ``runs/signoff.csv``, and
its out folder was lost with the build machine. Its lines, as read from
the run:

================================ =====================================================
Item                             Figure
================================ =====================================================
routing                          0 violations, 0 shorts, 0 of 40,800 nets open
lvs                              0 shorts, 0 opens
ir                               static drop 1.4557% on VDD (10.2 mV at
                                 clkbuf_trim_1_2_3) and 1.6149% on VSS (11.3 mV at
                                 clkbuf_trim_1_3_7), against 2%
slack                            setup -75.3 ps at SS on 96 endpoints (-2,253 ps in
                                 all), worst u_port_e's pb_rd_data[34] output to
                                 tm_out_data[34]_reg; output setup -0.7 ps at
                                 lnk_e_tx_flit[5]; hold -51.7 ps at FF on 77
                                 endpoints, worst into u_port_n's pb_rd_req_valid,
                                 -27.7 ps at TT on 5 and -4.6 ps at SS at u_port_w's
                                 scan_in[5]
electrical                       18 pins over the slew limit at SS and 4 at TT and FF,
                                 worst 447.2 ps at a hold delay cell's input
antenna                          not applicable on the kit
================================ =====================================================

An analysis session on the same database and SPEF (outside sign-off)
split the setup misses at SS into partition to top (47 endpoints, worst
-75.3 ps), partition to partition (33, -56.4 ps) and top to top (22,
-49.7 ps, from tm_in_context[0] through about 450 ps of
logic to the beat-row registers), and the hold misses at FF into top to
partition (11, -51.7 ps) and top to top (65, -20.7 ps, mostly at the
write-data and address inputs of staging macros u_bank_g1_b0 and
u_bank_g1_b1). The partition clock pins came at 322.3 to 371.9 ps at SS
(late) against the feed target of 286.5 ps, and staging macro
u_bank_g0_b0_hi's clock about 100 ps after the top's mean, 73 ps of it on
the routed wire of one net of its launch chain, whose global route ran
about 270 um for a 100 um span.

The pending rows of the routing, LVS and IR items were taken out on this
run alone; since it is not a recorded sign-off of a handed-over layout,
they are listed again with route 14's recorded figures and these.

Not run on route 16's top: sign-off's other items (drc among them), the
views and the project's own checks. The top's last finished layout with a
recorded sign-off stays route 14's (tile_route14).
