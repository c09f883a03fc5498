=================================================================
Run record: are_port route 3, link hold and forward stream window
=================================================================

1 Runs
======

``make port-views THREADS=8`` from synthesis to the views, then
``signoff run signoff/are_port.toml --record`` (``make signoff-port``).
The run carries the constraint and flow changes of this record on the
floorplan and scripts of route 2 (port_route_eco). A first attempt with a
link minimum of -50 ps and the old 530 ps maximum was stopped after the
clock tree, where the rx_flit inputs missed setup by 11.9 ps at SS behind
their new delay cells. A second stopped in routing on RSZ-3006 (below).

2 Cause
=======

Three misses of route 2 and one of the top were addressed.

- The top's link inputs missed hold by up to 22.7 ps at SS and 22.1 ps at
  FF after the top's tree and repair (tile_clock_tree run, measured again on
  its database), because they run straight to the partition pins and the
  top's budget reaches the partition registers through both trees. The
  partition's own link minimum was 0 ps.
- The forward stream inputs missed setup at SS (-9.6 ps) and hold at FF
  (-5.7 ps) in the partition's roughly 35 ps window. On the top, the same
  path had 262 ps of setup slack at SS and 55.7 ps of hold slack at FF
  against the partition's view.
- The scan-enable loads read 341 ps of slew at SS against 320 ps after
  detailed routing, while repair on the global routes had seen them within
  the limit.
- Repair with a slew margin at the global routes stopped with RSZ-3006: the
  clock gates, held with the tree, could not have a buffer put ahead of
  their SE pins.

3 Fix
=====

The partition's link inputs take a minimum input delay of -45 ps and a
maximum of 500 ps (the top's 450 ps and 50 ps of wire); the forward stream
inputs take 700 ps and 30 ps, in ``func`` and ``shift``. The integration
notes (sections 2.2, 3.3 and 3.4) and the sign-off configuration's port
entries state the same budgets. Repair at placement and on the global
routes keeps slews 15% under the limits. For that repair on the global
routes, the clock gates are released and every clock net is held instead,
so that repair may buffer the scan-enable net but cannot touch a clock net
or a tree driver.

4 Result
========

The table compares sign-off of route 2 after its ECO with that of route 3
after its ECO.

=================================== =================== ====================
Figure                              Route 2 with ECO    Route 3 with ECO
=================================== =================== ====================
Detailed-route passes, last count   4, 0 (29.6 min)     5, 0 (40.8 min)
Cells after the ECO                 29,190              29,592
Setup at SS (ps)                    -9.6 (130)          -2.3 (1)
Hold at FF (ps)                     -5.7 (48)           -11.7 (124)
Hold at TT (ps)                     -1.7 (5)            -8.5 (30)
Hold at SS (ps)                     pass                -4.7 (6)
Slew over 320 ps                    69 pins at SS       16 pins at FF
Routing, DRC, LVS, gate-level runs  pass                pass
Static IR drop                      0.311%              0.247%
Power at TT (mW)                    28.6                28.7
=================================== =================== ====================

The forward stream and the scan-enable loads now pass. The setup miss
moved to one turned-sum input (``turn_in_data[55]``, -2.3 ps) and the hold
misses to the turned-sum and turn credit inputs (``turn_in_data``,
``turn_credit_in``), whose window (735 ps, 0 ps) has the same shape as the
forward stream's had; the hold repair inserted what setup allowed and
stopped (RSZ-0064). On the top the turned-sum path had only 2.6 ps of setup
slack at SS, so its window cannot move toward the top as the forward one
did; only its minimum can rise, by the sending partition's clock-to-output,
which needs a partition and a top run that did not fit. The slew misses sit
on 16 loads of one 45-load data net at FF. Sign-off read setup in ``shift``
at +5.3 ns, and hold in ``shift`` equal to ``func`` once the shift
constraints took the forward minimum as well. Power is an estimate: the two
SRAMs have a typical view only.

5 The turned sums' minimum
==========================

On the top, after route 2's tree on placement parasitics and against route
3's views, every stream input of the partitions had at least 57.7 ps of hold
slack at FF (``turn_in_data`` and ``turn_credit_in``), while ``turn_in_data``
had 23.0 ps of setup slack at SS. The turned sums and the stream credits
(``turn_in_*``, ``turn_credit_in``, ``result_credit_in``) therefore take a
30 ps minimum in both modes, as the forward stream does, and keep their
735 ps maximum (integration notes, section 3.4). The sign-off configuration
states the same window.

The ECO and final stages of route 3 then ran again on route 3's routed
database, stages 1 to 6 held (``make -o`` for each), and sign-off ran on the
result (not recorded; ``--out build/signoff/port_r3eco``):

.. code-block:: text

   eco: pass 1, 0 swaps for hold, 71 for setup
   PASS  slack        setup/func/SS  +0.003659 ns, stream_op[0]_reg/QN to tx_flit[101]_reg/D
                      hold/func/FF   +0.000857 ns, rx_flit[112] to u_rx.rx_flit_q[112]_reg/D
                      hold/func/TT   +0.01069 ns;  hold/func/SS +0.009803 ns
   OPEN  electrical   slew/func/FF: 15 pins over; worst _24725_/B 0.3344 ns (at most 0.32)
   FAIL  sdc          input_delay/func: result_credit_in, turn_credit_in[0], ... [0.03, 0.735] ns
                      against the mean clock arrival at SS (min at most 0, max at least 0.735)
   SIGNOFF FAIL are_port (not signed off): 25 passed; failed: slack, sdc; open: electrical

The slack item failed only on its pending row, which was removed. The sdc
item read the new window against the configuration's older stream entry,
which matched the same ports first; the new entries now stand ahead of it.

The slew misses need buffers. A trial on the ECO's database repaired the net
inside incremental global routing, with every existing cell locked, and
routed the nets of the five new buffers again. The detailed router stopped
in its first pass with DRT-1231 (no access point) on the scan-enable pins of
two flops far from any change; with the 180 scan-enable nets routed again
as well, it stopped in its third pass on the scan-input pins of two other
flops (2,214, then 399 violations before the stop). The routed ECO was
therefore not kept, and repair on the global routes keeps a wider slew
margin instead (section 6).

6 Route 4
=========

Route 4 ran the partition's routing, ECO and final stages again on route 3's
clock-tree database (stages 1 to 5 held with ``make -o``), with the stream
minimum of section 5 and repair on the global routes keeping slews 25% under
the limits (``route_slew_margin_pct``; placement keeps 15%), then wrote the
views one corner a session and ran sign-off.

================================== ===================== =====================
Figure                             Route 3 with ECO      Route 4 with ECO
================================== ===================== =====================
Slew repair on the global routes   15% margin            25% margin, 114
                                                         buffers on 86 nets
Hold buffers on the global routes  n/r                   135
Detailed-route passes, last count  5, 0 (40.8 min)       5, 0 (23.8 min, 12
                                                         threads)
ECO swaps                          82 hold, 61 setup     0 hold, 100 setup
Cells after the ECO                29,592                29,658
SLVT share                         6.0%                  6.2%
Setup at SS (ps)                   -2.3 (1)              +2.1
Hold at FF / TT / SS (ps)          -11.7 / -8.5 / -4.7   +1.7 / +12.2 / +9.0
Slew over 320 ps                   16 pins at FF         none
Static IR drop                     0.247%                0.247%
Power at TT (mW, estimate)         28.7                  28.7
================================== ===================== =====================

The first sign-off run of route 4 (recorded) failed only on the pending row
of the slew item, since nothing failed under it any more; the row was
removed and sign-off ran again (recorded):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical, routing, drc, lvs, gatesim (20 of 20), equiv, rtl, sdc,
         clocks, ir, power, crossings, structure, ... (27 checks)
   SIGNOFF PASS are_port: 27 passed; not applicable: frozen, antenna, rebuilt,
         levels, goals, faults, record

The partition signs off. Its margins are thin: setup +2.1 ps at SS (turned
sum pool read pointer to the bank's high half) and hold +1.7 ps at FF (link
input ``rx_flit[112]``), and flat timing has read hold inside a block 4 to
6 ps worse than the block alone.
