=============================
ARE Tile Integration Notes
=============================

1 Design
========

The tile ``are_tile`` is integrated as a top level that holds four copies of
the hardened partition ``are_port`` (``u_port_n``, ``u_port_e``, ``u_port_s``,
``u_port_w``) as macros, twelve staging ``fakeram_256x64`` macros and its own
logic. Each partition is closed and signed off alone, against port budgets
derived here from the top's floorplan, and the top is then timed with the
partition's Liberty views. Both levels have the modes ``func`` and ``shift``,
constrained in ``constraints/are_tile.MODE.sdc`` and
``constraints/are_port.MODE.sdc``.

The budgets rest on the first-estimate floorplan of the ARE Tile
Specification (section 9), on the cell and wire figures in section 3.1 and,
for the stream and the operand request, on the timing of the synthesized top.
They are estimates until the interface wires are measured at top placement.

2 Clocks
========

2.1 Clocks and modes
--------------------

The clocks of each level and mode are listed below. The partition's clock port
``clk`` carries the clock under the top's name, so the limits of both levels
name ``clk_core``.

=========== ============ ============== =========== ===========
Clock       Top port     Partition port ``func``    ``shift``
=========== ============ ============== =========== ===========
clk_core    clk_core     clk            909 ps      10 ns
clk_ring    clk_ring     (none)         10 ns       10 ns
=========== ============ ============== =========== ===========

The two clocks are asynchronous in both modes. Every clock has 30 ps of setup
and 8 ps of hold uncertainty. Cells and nets carry a 5% derate, early and
late. The staging and partial-bank SRAMs have a typical view only, so their
delays and timing checks carry 10%. Every input, clock ports included, is
driven by ``BUFx4_ASAP7_75t_R``. In ``func`` the top's link and tile-memory
outputs are loaded with 5 fF and the others with 10 fF, and in ``shift`` every
output with 10 fF. Every partition output is loaded with 10 fF, which stands
for the top's first repeater and its stub.

2.2 Clock arrival
-----------------

Every port budget counts from the mean arrival of its clock at the level's own
registers, so a budget holds however long the tree becomes. Before the tree is
built the budgets count from the ideal clock edge. The flow sets
``clock_tree_built`` to 1 after clock tree synthesis and reads the SDC again
ahead of timing repair. The clocks are then propagated, and each delay gets
the register nearest the mean as its reference pin. The planned insertion
delay is 250 ps in the top trunk and 250 ps in the partition tree, which
leaves 100 ps of the 600 ps limit. The partition's port registers must lie
within 30 ps of its mean arrival.

The top's tree feeds each partition clock pin through a buffer of its own,
from the tree level whose arrival puts the partition's registers at the
top's mean arrival, with the partition's own insertion delay taken from its
view. Each link port reaches its partition pin through one buffer in the
port band, so the top's port budgets reach the partition registers through
both trees. With 5% OCV on both, the link inputs missed hold by up to 22.7 ps
at SS and 22.1 ps at FF on the top after its tree and repair, against a
partition minimum of 0. The partition's link inputs (``rx_*``, ``up_in``,
``tx_credit``) therefore take a minimum input delay of -45 ps, which the
budget's bound allows, so that the partition carries that hold delay with
room for routing.

3 Port budgets
==============

3.1 Method
----------

A budget is the time outside the level, from the mean clock edge to the
partition pin for an input, and from the pin to the capturing register's
clock edge for an output. The partition has the rest of the cycle, which is
879 ps after the setup uncertainty. Every interface is one path from a
register to a register. The sending side's internal part, the top's part and
the receiving side's internal part must together fit in the 879 ps, so an
output budget holds the top's part and the receiving side's share, and an
input budget the sending side's share and the top's part. Each interface is
worked out below from the time its parts need. The margin left over is
shared, so that both levels keep some.

The figures below are used throughout. They are OpenSTA results at SS with the
5% derate, on short test netlists of kit cells. The wire figure uses the
platform's M4 and M5 resistance and capacitance per um on a chain of BUFx8
repeaters every 100 um. These figures are estimates, not measured on the tile.

======================================== ====================
Item                                     Figure
======================================== ====================
register clock to output                 50 to 100 ps
register setup                           20 ps
SRAM clock to output, 10% derate         240 ps
SRAM setup, 10% derate                   55 ps
repeated wire on M4 and M5               0.86 ps/um + 20 ps
clock offset between the two ends        50 ps
======================================== ====================

The register figure spans a DFFHQNx1 LVT and an SDFHx2 RVT. The clock offset
is half of the 100 ps skew target of the tile. It is charged to the outside
part of every interface.

The partition's own parts of the stream, credit and request paths were timed
on the placed partition at SS with an ideal clock, first on cells alone and
then with the placement's wire estimates. That placement was made against
earlier budgets of 550 ps, so its worst port paths still use SDFHx1 registers
and BUFx2 port buffers. Each part needs 30 ps more in the budget, because a
port register may lie 30 ps from the mean arrival.

============================================ =============== ====== =======
Ports                                        Path            Cells  Wires
============================================ =============== ====== =======
``opd_req_*``                                clock to pin    143 ps 197 ps
``fwd_out_*``                                clock to pin    140 ps 237 ps
``turn_credit_out``, ``result_credit_out``   clock to pin    121 ps 172 ps
``fwd_in_*``, ``turn_in_*``, credit inputs   pin to register 76 ps  158 ps
============================================ =============== ====== =======

3.2 Wire lengths
----------------

The wire lengths follow from the pin places of the ARE Tile Specification
(section 9.2). The n and s inner pins reach the centre square within 40.5 um,
and the e and w inner pins lie 40.5 um from it at the mouths of the n-e and
s-w channels. An operand request therefore runs 60 to 150 um from a
partition pin to its request register in the centre square. A stream word or
a credit runs from one partition's pin through the switch in the centre square
to another partition's pin, up to 190 um between n and s or between
neighbours, and 190 to 280 um between e and w. The corner pockets hold the
staging macros, the tracker and the tile-memory logic. A lane that reads a
staging group reaches its macros in two pockets, the far one up to 210 um
away, and the tracker and read-back logic lie up to 200 um away. Every link
port meets its buffer within 4 um in the port band at the die edge. The n and
s buffers stand about 5 um from their partition pins, and the e and w link
wires run about 45 um from the buffers over the partition on M6 and M7.

3.3 Partition budgets in ``func``
---------------------------------

The budgets of the partition's interfaces in ``func`` are listed below. The
outside and inside columns give the time each part needs, and the last column
gives the time left to the partition. Every ``-min`` delay is 0 but those of
the link inputs (-45 ps) and the forward stream inputs (30 ps).

================= ======= ======= ========= ======== ======== =========
Interface         Dir     Wire    Outside   Inside   Budget   Partition
                          (um)    needs     needs             keeps
================= ======= ======= ========= ======== ======== =========
link              in      0-45    500       60-130   500 ps   379 ps
link              out     0-45    530       60-130   530 ps   349 ps
stream, credits   out     90-280  609       170      670 ps   209 ps
stream, credits   in      90-280  673       106      735 ps   144 ps
forward stream    in      90-280  673       106      700 ps   179 ps
operand data      in      60-150  300       50       550 ps   329 ps
pocket logic      in      200     390       170      550 ps   329 ps
pocket logic      out     200     410       130      550 ps   329 ps
operand request   out     60-150  650       173      650 ps   229 ps
================= ======= ======= ========= ======== ======== =========

The interfaces group the partition's ports by prefix as follows.

================= ===========================================================
Interface         Ports
================= ===========================================================
link              ``rx_*``, ``tx_*``, ``up_*``
stream, credits   ``fwd_*``, ``turn_*``, ``result_credit_*`` (stream words,
                  turned sums and queue credits)
operand data      ``opd_data``
pocket logic      ``trk_*``, ``pb_*``, ``cfg_*``, ``reset`` (tracker,
                  read-back and configuration copy, in the corner pockets)
operand request   ``opd_req_*``
================= ===========================================================

The link budget is the top's 450 ps at the die edge and 80 ps for the top's
route to the partition pin. The link inputs keep 50 ps of it, since the hold
delay that their -45 ps minimum brings takes setup room at SS: with 530 ps
the partition missed setup by 11.9 ps at its clock tree. The port buffer and
its wires take 34 ps of an n or s link input at SS on the placed top, and
about 53 ps of an e or w input, whose buffer (LVT) drives the 45 um over the
partition. The e and w inputs therefore exceed their 50 ps share by about
3 ps, which flat timing covers but the partition's own budget does not. The forward stream
inputs (``fwd_in_*``) are a subset of the stream inputs, with the window of
section 3.4. The tracker outputs include 150 ps for the
tracker's event decode. The tracker inputs include 50 ps for the state decode
behind ``trk_staged`` and ``trk_release``, and the partition keeps 120 ps for
its select by context. The ABORT strobe (``trk_abort_valid``,
``trk_abort_context``) is decoded from the tracker's command register, goes to
all four partitions alike and is registered at each partition's input. The
operand data, tracker, read-back and configuration ports share one budget of
550 ps, which leaves each side at least 140 ps of margin. The stream, credit and operand request budgets are derived in section
3.4.

3.4 Stream, credits and operand request
---------------------------------------

A stream word leaves the sending partition's output register, passes the
switch's routing logic in the centre square and is registered at the input of
the opposite partition (``fwd_in_*``) or of the turn target (``turn_in_*``)
in the same cycle (ARE Tile Specification, section 5). The queue credits take
the same route with no logic, from ``fwd_out_credit``, ``turn_credit_out``
and ``result_credit_out`` to the credit inputs of the reserving partition.
Neither the stream nor a credit is registered at the centre. The parts of
this path are listed below.

============================================= ==========
Part                                          Time
============================================= ==========
sending partition, clock to pin               140 ps
sending port register offset                  30 ps
top, sending clock pin to receiving pin       453 ps
clock offset                                  50 ps
receiving partition, pin to register          76 ps
receiving port register offset                30 ps
total                                         779 ps
============================================= ==========

The top's 453 ps were timed on the synthesized top with ideal clocks, the
partition's SS view and no wires. They are counted from the sending
partition's clock pin, so they also hold the view's clock-to-pin time of
174 ps, which is charged to the sending partition as well. That time and the
top's 23 ps of margin leave about 200 um of repeated wire to the top. This
covers every pair of partitions but e and w, whose stream pins lie 190 to
280 um apart, so the placed timing of the e-w stream decides.

Of the 100 ps left, the sending partition keeps 39 ps, the receiving
partition 38 ps and the top 23 ps. The output budget is therefore 670 ps,
which leaves 209 ps to the sending partition, and the input budget 735 ps,
which leaves 144 ps to the receiving one. The credits take the same budgets.

The forward stream enters straight into the ungated stream registers, whose
window between SS setup and FF hold was about 35 ps after 5% OCV on both
branches of the partition's tree, and the routed partition missed both sides
(setup -9.6 ps at SS, hold -5.7 ps at FF). On the top, the forward path from
the sending partition through the switch had 262 ps of setup slack at SS and
55.7 ps of hold slack at FF against the partition's view, after the top's
tree on placement parasitics. The forward inputs therefore take 700 ps as
their maximum and 30 ps as their minimum, in ``shift`` as in ``func``, which
moves the window 35 ps toward the top on setup and 30 ps on hold. The top's
timing and the flat timing check the whole path.

The turned sums and the stream credits (``turn_in_*``, ``turn_credit_in``,
``result_credit_in``) enter input registers the same way. After the
partition's route 3 they missed hold by up to 11.7 ps at FF and
``turn_in_data`` missed setup by 2.3 ps at SS. On the top, after route 2's
tree on placement parasitics, every stream input had at least 57.7 ps of hold
slack at FF against the partition's view, and ``turn_in_data`` had 23.0 ps of
setup slack at SS. Their minimum is therefore 30 ps as well, in both modes,
and their maximum stays at 735 ps.
Their paths have no logic in the top and end at the same pins, so the
stream's part bounds theirs.

With the placement's wire estimates the worst stream bits take 237 ps out and
158 ps in, which is 58 ps and 44 ps more than these shares allow. The
partition must close that gap in timing repair, by sizing its port registers
and buffers and placing them at the pins. No split can absorb it, because the
two ends and the top would then need 958 ps.

The operand request leaves the partition's output register in cycle 1, passes
the top's slot translation and group select, and is registered at the centre
in cycle 2. The request register drives the staging macros in cycle 3, and
the operand data reaches the partition's input register in cycle 5. Only the
cycle-2 path crosses the partition boundary, and its parts are listed below.

============================================= ==========
Part                                          Time
============================================= ==========
partition, clock to pin                       143 ps
port register offset                          30 ps
wire to the centre square, up to 150 um       149 ps
slot translation and group select             443 ps
request register setup                        8 ps
clock offset                                  50 ps
total                                         823 ps
============================================= ==========

The 443 ps were timed as for the stream, from the partition pin to the
request register. The budget of 650 ps covers the top's part with the longest
wire and gives the partition 229 ps, so the 56 ps of margin stay in the
partition. With the placement's wire estimates the request takes 197 ps,
which fits with 2 ps to spare. The cycle-3 path from the request register to
the macro pins lies inside the top and takes no partition budget. Timed the
same way it has 552 ps of slack, which covers the 300 um to the far pocket.

3.5 ``shift`` and scan ports
----------------------------

In ``shift`` every port of the top has the specification's 4 ns, counted from
``clk_core`` except the ring ports and chain 39, which count from
``clk_ring``. Every port of the partition has 4.3 ns, which is the top's 4 ns
and 0.3 ns for the route from the south edge to the farthest partition.

In ``func`` the scan ports carry no data, but they are timed so that every
endpoint stays constrained. The top's ``clk_core`` chains take the 320 ps of
the tile-memory ports, which assumes that the scan pins sit beside them on the
south edge, and chain 39 takes the ring's 4 ns. The partition's scan ports
take the inner budget of 550 ps, which also keeps the chain ends near the
partition's pins. The top's 320 ps then leaves about 230 ps, or 240 um, for
the route from a partition's scan pin to the die edge.

3.6 Exceptions at the top
-------------------------

Each exception of the top's SDC is listed below with its reason. No clock
group and no full false path between the clocks is used, so every crossing
keeps a bound.

============================== ============== ===============================
Exception                      Bound          Reason
============================== ============== ===============================
from ``rst_core_n``,           one core       assertion is asynchronous at
``rst_ring_n``                 cycle          ``are_reset_sync``, release is
                                              retimed by its two stages
between ``clk_ring`` and       one core       load request and acknowledge
``clk_core``, both ways        cycle          through ``are_sync``, held
                                              configuration words
hold from the resets and       none           a first synchronizer stage may
between the clocks                            resolve a cycle later
============================== ============== ===============================

A core cycle is 909 ps in ``func`` and 10 ns in ``shift``. The bound is
applied with ``-ignore_clock_latency``, so it covers the data path alone.

4 Hand-off views
================

The partition hands the views below to the top. They are written from the
routed database into ``build/are_port/``.

========================== ===================================================
View                       File
========================== ===================================================
abstract                   ``views/are_port.lef``
layout                     ``8_final.gds``
timing, SS                 ``views/are_port_SS.lib``
timing, TT                 ``views/are_port_TT.lib``
timing, FF                 ``views/are_port_FF.lib``
========================== ===================================================

The SS and FF views time the top, and the TT view is read where the top is
analysed at the typical corner, as for power.
Each Liberty view is written in a session with one corner loaded, because
with several loaded every view gets the slow clock to output and the top's
hold is hidden. The views are written from the ``func`` SDC with
``writing_views`` set to 1, which leaves out the driving cells, because
``write_timing_model`` would otherwise add the clock port's driver to every
arc. The views are taken from the routed partition, not from one after clock
tree synthesis, since an early abstract misstates the clock latency by about
40 ps. The mirrored copies are placed on track with ``place_macro``.

The tile hands the views below to chip integration, in ``build/are_tile/``.
The final stage writes the layout, netlist and parasitics, and
``make tile-views`` writes the abstract and the timing views from the routed
tile and that stage's SPEF. The constraints are the tile's ``func`` and
``shift`` SDC files.

========================== ========================= ===========================================
View                       File                      Contents
========================== ========================= ===========================================
abstract                   ``views/are_tile.lef``    outline, signal and supply pins, and
                                                     blockages of every occupied layer
layout                     ``8_final.gds``           the tile with the partition's layout in
                                                     each copy (staging macros as empty cells)
netlist                    ``8_final.v``             the top's cells, with the partition copies
                                                     and staging macros as instances
parasitics                 ``8_final.spef``          the top's extracted wires
timing, SS                 ``views/are_tile_SS.lib`` port arcs at SS: clock to output, setup
                                                     and hold of inputs, pin capacitance
timing, TT                 ``views/are_tile_TT.lib`` the same arcs at TT
timing, FF                 ``views/are_tile_FF.lib`` the same arcs at FF
========================== ========================= ===========================================

The tile's timing views are written as the partition's are, one corner a
session from the ``func`` SDC with ``writing_views`` set. Each session reads
the partition's view and the staging macros' typical view at its corner, so
the port arcs through the partition copies and the staging macros carry the
derates of section 2.1. The target stops when the routed database or its
SPEF is missing, and does not start the tile's flow. Views of the placed
tile (``TILE_VIEW_STAGE=4_place``) time placement estimates under ideal
clocks and serve early integration only.

5 Power grid
============

The partition routes on M1 to M5 and brings its VDD and VSS pins out on M5.
The top routes on M1 to M7, crosses each partition with M6 and M7 straps
joined to its M5 pins, and carries M8 and M9 from the bump feed points. Over
each partition and staging macro a grid of its own adds M6 straps between
the core straps, every 5.4 um, and each gap between two bump bundles holds one
more M8 and M9 strap. No M6 strap runs within 1 um of a partition's
horizontal edge, where it would cover the ends of the M5 pins. The
static drop limit of 3% per rail is shared as 1% in the partition and 2% in
the top, because the drops of the two levels add.

The bump feed points are the top's power sources. The bumps of each rail form
an 8 x 8 array at a 37 um pitch, which is within the 35 to 39 um that the
tile's power density needs. The two arrays interleave by half a pitch and the
pattern is centred on the 301.32 um die, as the following table shows.

====== ===================================================================
Rail   Bump centres, x and y (um)
====== ===================================================================
VDD    11.91, 48.91, 85.91, 122.91, 159.91, 196.91, 233.91, 270.91
VSS    30.41, 67.41, 104.41, 141.41, 178.41, 215.41, 252.41, 289.41
====== ===================================================================

M9 runs vertically and M8 horizontally, and the grid places a strap of each
rail through every bump row and column. Each feed point is taken at the bump
centre on its M9 strap. ``make power-sources`` writes the same points into
the top's sign-off configuration from ``flow/are_tile/bumps.tcl``.

6 Reset and scan hook-up
========================

The top connects each partition's clock, reset, index and scan ports as
listed below, where i is the partition index (N = 0, E = 1, S = 2, W = 3).

================ ===================================================== ========
Partition port   Top connection                                        Timing
================ ===================================================== ========
clk              ``clk_core``                                          clock
reset            core reset from ``u_reset_sync_core``, active high    550 ps
cfg_index        tied to i                                             550 ps
scan_en          ``scan_en``                                           case
scan_in[7:0]     ``scan_in[8i+7:8i]``                                  shift
scan_out[7:0]    ``scan_out[8i+7:8i]``                                 shift
================ ===================================================== ========

The partition receives the core reset as a synchronous input and registers
it before use. Only the top's two ``are_reset_sync`` instances see the
asynchronous resets, and they have no scan twin, so they stay out of the
chains. The tester holds both resets released during shift. ``scan_en`` is
held at 0 by case analysis in ``func`` and at 1 in ``shift``. Chains never
cross a clock domain. Chains 0 to 31 belong to the partitions, chains 32 to 38
are the top's ``clk_core`` chains and chain 39 is its ``clk_ring`` chain.
