==========================================================
Run record: are_port placement, synthesis delay target
==========================================================

1 Run
=====

``make port-place THREADS=8`` on the first complete partition RTL
(commit 8d61f6e). Synthesis maps with ABC for delay against a target
period, then the floorplan, grid and timing-driven placement follow.

2 Cause
=======

With ABC mapping against the full 909 ps period, placement closed far from
the clock. The worst paths ran through the FP32 adder stages and the
operand select in front of them, with long chains of small cells.

.. code-block:: text

   worst slack max -118.7
   tns max -9241.3

The mapped netlist leaves no room for the 30 ps setup uncertainty, the
flop's clock to output and setup, the 5% derates and the wires. A second
cause was the kit's adder map (full and half adder cells), which built
slow ripple structures in the adders.

3 Fix
=====

ABC maps against 640 ps, the period less the uncertainty, the flop overhead
and a wire allowance; targets below 640 ps gave the same netlist, because
ABC stops improving at about 691 ps. The kit's adder map is off, so the
adders use the Kogge-Stone carry map. Both are in ``flow/are_port/settings.tcl``.

4 Result
========

The table compares the two runs at SS after placement.

============================ =============== ===============
Figure                       909 ps target   640 ps target
============================ =============== ===============
WNS (ps)                     -118.7          -12.6
TNS (ps)                     -9,241.3        -18.1
Hold at FF, ideal clock (ps) -16.3           -15.5
Utilization                  53%             53%
Global-route overflow        not run         0
============================ =============== ===============

The kit's adder map alone cost about 190 ps in the same comparison. Hold
was not repaired at this stage; it is left to the clock-tree stage.
