=====================================================================
Run record: are_tile placement, operand request and tracker paths
=====================================================================

1 Runs
======

``make tile-place THREADS=8`` on the pinwheel floorplan with partition views
written from the placed partition, one corner a session, with the clock-gate
delay zeroed so that the views carry no clock insertion. Three runs decided
the changes below: the first with 64 tracker contexts (commit 64f531f), the
second with 40, the third with the staging groups spread over opposite
pockets, and the fourth after commits 7fe9384 and 4ee884a.

2 Cause
=======

The second and third runs missed by more than half a period. Two families held almost
all of the negative slack.

.. code-block:: text

   Startpoint: u_port_s (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_staging.u_bank_g0_b2_hi.u_macro
      222.6 ^ u_port_s/opd_req_context[6] (are_port)
     1392.9 v u_staging.u_bank_g0_b2_hi.u_macro/addr_in[4] (fakeram_256x64)
     -568.9   slack (VIOLATED)

The operand request went from a partition's output register through the
slot translation and the group select to a macro in a far corner pocket in
one cycle. About 480 ps was logic and two long wires took 80 to 130 ps each;
a pocket can be 300 um from a reading partition, so no placement fits the
cycle. The request also reached both staging groups, although a lane of
dimension d only ever reads group d.

.. code-block:: text

   Startpoint: u_tracker.event_kind_q[0]_reg
   Endpoint: u_tracker.g_context[31].u_context.u_counts.q[17]_reg
     1395.8   data arrival time

The tracker decoded four event sources for every context, summed them and
added the sum to a 12-bit counter in one cycle, with the event registers
fanned out over the die. The third family was the read cycle: the banks of
one group sat in opposite pockets, so the read-cycle bank mux spanned the die
and crossed 4.5 um channels without rows.

3 Fix
=====

The translated request is registered at the centre and drives the macros one
cycle later; the switch's stream register is removed to keep the forward
latency at 12 cycles. Each group takes requests only from its own dimension.
The tracker registers each context's event sum before the add. Group 0 sits
in the NE and SE pockets and group 1 in SW and NW, each with its bank mux
local, and the channels widen to 11.8 um with standard-cell rows so that
repeaters can be placed; the die grows from 275.13 to 291.06 um.

4 Result
========

The table gives the figures at SS after placement, with ideal clocks.

=============================== ============ ============ ============ ============
Figure                          64 contexts  40 contexts  Groups split After fixes
=============================== ============ ============ ============ ============
WNS (ps)                        -626.6       -568.9       -535.9       -90.1
TNS (ns)                        -196.2       -143.3       -184.7       -2.16
Hold at FF (ps)                 -28.4        not read     -19.0        -19.2
Overflowing gcells (estimate)   not read     not read     10,473       5
Top cells (no taps, macros)     37,473       32,084       not read     29,219
Own utilization                 49.4%        43.9%        44.0%        32.7%
Die side (um)                   275.13       275.13       275.13       291.06
=============================== ============ ============ ============ ============

Open after the last run: an ingest path from ``head_group`` to the beat
registers (-90.1 ps), the read cycle from the NW bank (-71.3 ps), the W
operand request (-22.6 ps), read-back (-23 ps) and 31 slew violations on
the reset synchronizer nets. A separate global route still shows 2,976
overflow on M6 at 17.7% use, not yet located. The top's own utilization is
below the 53% target, because the pinwheel of 106 um partitions sets the
die. Scan is not yet stitched at the top, and hold is not repaired before
the clock tree.
