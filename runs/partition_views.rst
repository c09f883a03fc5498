=====================================================================
Run record: partition views without wires, flat against hierarchical
=====================================================================

1 Cause
=======

The top's sign-off of route 4 read setup -14.2 ps at SS, while flat timing
over both levels read -157.8 ps on the same databases. The partition's
view session extracted the routed partition but never gave the result to
the timer: ``extract_parasitics`` fills the database only, and the timer
sees parasitics read from SPEF. The Liberty views and the clock insertion
files of every partition run before commit bf3bdba therefore carried pin
loads only, with every wire at zero. The view session now reads the
final stage's SPEF before and after the SDC, and reports its annotation
(401 clock-tree dummy loads and the unused ``cfg_index[1]`` input are the
only drivers without parasitics).

The partition's views were written again from route 6's final database
(``make port-views``). Insertion from the clock pin, late arrivals with
the SDC's derate, is given below.

====== ========================= ========================
Corner Before (min / mean / max) With SPEF
====== ========================= ========================
SS     136.0 / 156.1 / 174.8 ps  185.3 / 213.7 / 230.5 ps
TT     100.3 / 114.6 / 128.9 ps  145.5 / 162.9 / 179.0 ps
FF     80.2 / 91.4 / 102.9 ps    119.4 / 134.2 / 150.6 ps
====== ========================= ========================

The partition's own sign-off, whose SDC drives its clock pin from a BUFx4,
reads a mean insertion of 223.2 ps at SS, 9.5 ps above the view.

2 Route 4 both ways
===================

The hierarchical figures below come from a session that reads sign-off's
own database and SPEF of top route 4 with the partition's views, and that
reproduced sign-off's slack exactly (setup -14.2045 ps, TNS -86.3 ps, 10
endpoints) with the old views. The flat figures come from
``scripts/flat_design.tcl`` on the final netlists and SPEF of both levels
after the ECO. Slack is in ps, func mode.

============================== ============= ========== ======== ===========
Analysis                       SS setup WNS  SS TNS     SS ends  FF hold WNS
============================== ============= ========== ======== ===========
Hierarchical, old views        -14.2         -86.3      10       +2.1
Hierarchical, views with SPEF  -139.5        -9,948.3   314      -7.2 (18)
Flat, final top after the ECO  -228.7        -25,519.6  519      +0.8
============================== ============= ========== ======== ===========

The flat figure of -157.8 ps in earlier records was read before the ECO.
After it, the worst flat path runs from ``lnk_e_rx_flit[143]`` through the
ECO's delay cells ``eco_hold_179`` to ``eco_hold_181`` into u_port_e. Those
three cells cost 192.6 ps at SS and were placed for a hold miss that only
the old view showed: flat hold through them is +161.9 ps at FF.

Paths from a partition to a top register now agree within 1.5 ps (for
example ``u_port_w/pb_rd_data[68]`` to ``tm_out_data[68]_reg``: -121.8 ps
hierarchical, -123.3 ps flat). Paths into a partition still read 42 to
90 ps worse flat, for three reasons.

- A view's setup and hold values are single numbers taken at a zero input
  transition. The partition's input buffers stand 59 to 77 um from their
  pins (``input3483`` 69.8 um from ``turn_in_data[96]``), so the top's
  drivers reach them with 361 to 416 ps of slew. That costs 42 to 53 ps,
  and these slews exceed the kit's 320 ps limit where sign-off's slew check
  cannot see them.
- The port budgets count from the register nearest the mean clock arrival.
  Flat analysis averages in the partitions' registers and takes one 39.1 ps
  later, which moves every port input 39.1 ps later in flat.
- The top applies the 5% derate once more to view arcs that already carry
  it, which makes the hierarchical figure 17.6 ps pessimistic on
  ``u_port_e/fwd_out_valid`` to ``u_port_n``. The views carry the late
  derate in their single delay value, so a derate of 1.0 on the view would
  make hold optimistic, and the double count is left as it is.

3 Clock arrival of each copy
============================

Flat analysis of route 4 puts each copy's registers later than the top's
own. The mean register arrivals at SS, late derate, are given below
against the top's mean of 510.0 ps.

============================ ======== ======== ======== ========
Figure                       u_port_n u_port_e u_port_s u_port_w
============================ ======== ======== ======== ========
Pin target at the tree       309.9    309.9    309.9    309.9
Pin arrival, routed          322.3    373.0    310.0    334.5
Register mean, flat          545.2    595.8    539.4    557.2
Register latest, flat        561.9    612.4    556.0    573.9
Offset from the top's mean   +35.2    +85.8    +29.4    +47.2
============================ ======== ======== ======== ========

The offsets come from the short view insertion (57.6 ps on every copy),
the routed feed chains (+61 ps on u_port_e's 375 um chain, +8 to +22 ps on
the others) and the top's mean arriving 44 ps later once routed.
u_port_e's registers reach 612.4 ps, over the 600 ps insertion limit.

4 Changes
=========

- The view session reads SPEF (commit bf3bdba). The top's tree stage reads
  the new insertion and aims each partition pin 57.6 ps earlier.
- The top's ECO sets each partition clock pin back on its target on the
  extracted routes before any other edit: it takes out the delay buffers
  at the end of a chain while the pin comes nearer its target, or adds
  them while the pin is early. On route 4's routed database it removed one
  delay buffer from each chain and added one at u_port_s, which moves the
  pins from 380.2, 328.4, 320.5 and 340.3 ps to an expected 347.5, 294.1,
  301.8 and 306.2 ps against 296.2 ps. u_port_e's chain has no delay buffer
  left and stays 51 ps late.
- Partition input buffers within 12 um of their pins and wider partition
  straps are tried on the partition in the grid record
  (tile_grid_partition_straps).

5 Not done
==========

- The top has not been rebuilt on the new views. Its route 5 run was built
  on the old ones up to global routing, so its tree aims at the old
  insertion.
- The flat figures of section 2 are route 4's. The shift mode and the TT
  view were not compared.
- The ECO's feed step was run on route 4 only up to its edits, without the
  routing that follows.
