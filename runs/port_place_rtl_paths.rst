=====================================================
Run record: are_port placement, RTL path repair
=====================================================

1 Run
=====

``make port-place THREADS=8`` after the package grew the phase-1 transmit
queue from 14 to 15 entries (protocol model result), first on the RTL of
commit 8d61f6e and then on the repaired lane (commit b63e72f).

2 Cause
=======

Four path families failed or came within 30 ps at SS after placement.

==================================================== ============ ==========================================
Path                                                  Slack (ps)   Cause
==================================================== ============ ==========================================
lane ``add_enable`` to adder stage 1                 -35.3        mask flops merged by synthesis into two
``stage4_take_staging`` to adder ``addend``          -12.6        select and adder stage 1 in one cycle, fanout 21 and 28
``up_out`` port flop to ``stage1_data``              -14.0        the port flop also fed the link-up logic
``opd_req_word`` register to port                    -5.3         the port register also fed internal logic
==================================================== ============ ==========================================

3 Fix
=====

Each adder gets its own registered operand select and mask, made one cycle
earlier in front of the stage-4 operand register, so latency is unchanged.
The mask is applied at the adder's stage-1 registers. The ``up_out`` and
operand-request ports get flops of fanout one. A Yosys equivalence check
proved the adder's stage-1 change, and random stimulus over 24 seeds of
20,000 cycles showed the old and new partitions equal at every port in
every cycle.

4 Result
========

The table gives the placed figures at SS.

======================= ================== ==================
Figure                  Before (TXQ 15)    After
======================= ================== ==================
WNS (ps)                -35.3              +20.7
TNS (ps)                -217.8             0.0
Cells                   24,631             24,128
Flops                   7,382              7,272
Clock gates             47                 47
======================= ================== ==================

Placement moves the worst slack by about 30 ps from run to run with small
netlist changes, so the margin is thin. The output paths of the operand
request (20.7 to 27.5 ps) are the next family. Hold (-15.9 ps, ideal
clocks) was not repaired at placement.
