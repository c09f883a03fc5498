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
low. Each must lie within 45.45 ps of the mean clock arrival of every
register of the flat tile, midway between early and late, at every
corner. The four partitions hold 29,776 of those registers (84%), so the
mean is that of the partition clock pins plus their own insertion, pulled
a little towards the top's 5,384.

The tree stage balances the top's registers on placement estimates of the
clock wires (one layer's resistance and capacitance) into a 60 ps trim
window and sets the partition pins on the top's mean. Nothing after it
looks at the port registers. A trial on the partition's tree-stage views
(``PORT_VIEW_STAGE=5_cts``, not sign-off) measured them against the flat
mean projected from the top's registers and the partition pins:

================================ ========================= =========================
Port registers from the flat      Tree stage, estimates     Same database, global
mean, SS                                                    routes (no repair)
================================ ========================= =========================
Flat mean                         467.6 ps                  479.5 ps
Earliest                          -20.4 ps (tm_out_data)    -9.4 ps (query_context)
Latest                            +30.4 ps (beat_row)       +58.5 ps (u_tm_in entry_data)
Over 45.45 ps                     0                         27
================================ ========================= =========================

On the global routes the top's registers came 35 ps later on average and
the partition pins 9 to 21 ps later, but u_port_w's 14 ps earlier, and
the branches on long nets moved most. The trim ``clkbuf_trim_2_6_0``, a
BUFx4 above 31 port registers of the ingest path, drove 41.2 fF with
141.2 ps of slew and took 72.1 ps, and the leaf buffer behind it 81.3 ps.
The tile-memory output registers, 4.5 to 20.4 ps before the mean on the
estimates, came up to 42.7 ps after it.

The ECO sets the partition pins on the routed top mean in steps of one
delay buffer. On route 16's routed top (section 4) the pins came 214.6 to
234.5 ps against a target of 286.5 ps and were expected at 269.8 to
288.9 ps after the added buffers, so the flat mean stood below the top's
own, and the tile-memory output registers lay up to 46.5 ps after it at FF
before the mend below.

The trial's route stage stopped at its legalization after repair
(DPL-0036 on one repair buffer, ``wire29419``); the cause was not looked
into, since route 16's own route stage ran through.

3 Mend
======

The ECO (commit 001b044) now sets the port registers back on the flat mean
once the partitions and staging macros are fed. It projects the flat mean
at each corner, finds the port registers as sign-off counts them (783 on
both databases) and, for each one more than 25 ps from the mean at some
corner, swaps its clock cells, from the leaf upwards, to the faster
flavour when it is late and to the slower one when it is early. A swap is
kept only if the largest offset of the port registers below the cell
falls, and a cell above more than 400 registers is left. A flavour swap
keeps the cell's footprint, pins and routes. The ECO prints the offsets
before and after the swaps and on its final extraction.

The procedure ran first on the trial's global routes, with the parasitics
estimated again after each swap (the extracted SPEF of the ECO stays on
the nets through a swap; a check on the partition's final database found
the same arrivals after re-reading it). Four rounds, 75 swaps, 19 minutes:

================================ ===================== =====================
Trial, global routes             Before                After
================================ ===================== =====================
Port registers beyond 25 ps      479 of 783            0
Latest / earliest at SS          +58.5 / -9.4 ps       +25.0 / -6.9 ps
Latest / earliest at TT          +43.7 / -21.4 ps      +22.8 / -18.0 ps
Latest / earliest at FF          +36.2 / -28.5 ps      +24.4 / -24.8 ps
================================ ===================== =====================

On estimated parasitics a swap drops the estimate of the cell's nets: the
first runs of the procedure read an 82 ps gain at one leaf buffer from a
swap of flavour alone, which is why the trial estimates again after each
swap. A first version also tried one drive strength up; the mend swaps
flavours only, which need no new legal place or route, and they sufficed
in the trial.

4 Top route 16
==============

``make tile-place tile-route THREADS=8`` on route 16's partition views,
then ``make tile-final THREADS=12`` with the mend.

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
ECO, port registers before       latest +40.5 ps at SS, +44.2 ps at TT, +46.5 ps at FF
                                 (tile-memory output registers); earliest -26.0 ps
                                 (beat_row_high[3]); 311 of 783 beyond 25 ps
ECO, port registers after the    63 clock cells swapped in two rounds; the second found
swaps                            no swap that helped the 39 left beyond 25 ps. Latest /
                                 earliest: +24.5 / -24.0 ps at SS, +20.6 / -20.3 ps at
                                 TT, +33.4 / -16.0 ps at FF (tm_out_data[108]_reg
                                 latest at FF)
ECO, threshold-voltage swaps     pass 1: 521 for hold, 594 for setup
================================ =====================================================

Not run in this build: the rest of the ECO's figures, the final stage, the
views, sign-off and the project's own checks on the top. The top's last
finished layout and recorded sign-off stay route 14's (tile_route14).
