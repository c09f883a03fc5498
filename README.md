# Ontario-ARE

Ontario-ARE is the all-reduce engine tile of a 32 x 32 wafer-scale training
mesh. Each tile receives partial sums on four links, adds its own gradient
operand with four pipelined FP32 adders per link, forwards the sums to the
opposite link and keeps the slices that it owns. It is built from one
hardened port partition (`are_port`), placed four times as a pinwheel, and a
top level (`are_tile`) with the staging buffer, the stream switch, the phase
tracker, the 256-bit tile-memory ports and the configuration ring. The
process is ASAP7, closed at 1.1 GHz at SS (0.63 V, 100 C), with 20
`fakeram_256x64` macros: 12 in staging and two in each partition.

The design is **not signed off**. The partition signs off: route 6, with
its inner pins spread over its bottom edge, reads SIGNOFF PASS in its
recorded run (runs/pin_plan_route.rst), and again with the same figures
when rebuilt from an empty build folder (runs/tile_clock_feed.rst). The
top's route 4 (on that partition) feeds each partition clock pin by a
buffered chain from the clock port and is routed to GDS; its detailed
router left 8,350 violations after pass 6, most at u_port_s's inner pin
strip and the s-w channel mouth, so routing, DRC and LVS stay open. Its ECO
adds delay cells at the last hold endpoints inside incremental routing, and
the recorded sign-off run of the result reads SIGNOFF OPEN: hold passes at
every corner, and setup (-14.2 ps), routing, DRC, LVS (242 shorts), IR
drop, clock-pin slew and the electrical items stay open, each listed in
`signoff/pending` (runs/tile_route4_eco.rst). That run read partition
views written without wires: the view session extracted the partition but
never gave the parasitics to the timer. The views now come from the
partition's SPEF, its clock insertion reads 213.7 ps at SS instead of
156.1 ps, and the same top layout reads -139.5 ps of setup with them
(runs/partition_views.rst). Route 5 (a band of rows between each partition
and the die edge where every link port meets a buffer, leaf clock nets
regrouped by location, part of M2 to M5 held back from the global router)
reached a second global route with 535 overflowing edges, but its detailed
router stopped at u_port_s's inner pins, which stood across the edge of one
of its routing boxes (runs/tile_route5.rst). The flow now keeps every
partition pin inside one box (die 301.32 um), adds M6 straps over the
partitions and macros for the drop, and sets each partition clock pin back
on its target in the ECO. Its first run (route 6) passed the pins that
stopped route 5 and left 16,606 violations after the detailed router's
first pass, against route 4's 44,519 (runs/tile_route6.rst). It has not
finished routing, so the routed figures below are route 4's.

![Routed are_port](runs/are_port_final.png)

## Targets and results

Each figure names the run record in `runs/` and the commit that made it.
The partition's routed figures come from its recorded sign-off run of
route 6 (`runs/signoff.csv`, record pin_plan_route, commit 85403cb).

| target | limit | measured | run (record) | commit |
|---|---|---|---|---|
| Sustained payload received, with ingest | at least 506.9 Gb/s | 543.6 Gb/s | `+test=workload` (bench_workload_throughput) | 58aad43 |
| Sustained payload sent | at least 506.9 Gb/s | 542.7 Gb/s | `+test=workload` | 58aad43 |
| Sustained payload with the ring delay of a 32-tile line (760 cycles) | at least 506.9 Gb/s | 369.2 Gb/s received and sent (fails) | `make -C tests/ring_delay`, outside CI (design review DR-16) | e08a291 |
| Forward latency, port to opposite port | at most 13 cycles | 12 cycles | `+test=latency` | 58aad43 |
| Testbench runs | all pass | 10 of 10 at both levels; partition netlists 20 of 20 (route 6) | `signoff` bench, gatesim (pin_plan_route) | 85403cb |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | tile 26/30, 18/20; partition 26/30, 16/20 | `signoff --only mutants`, in CI | 808a6d6 |
| Coverage (lines / branches) | 90% / 90% | tile 99.6% / 99.2%; partition 99.2% / 98.5% | `signoff --only coverage`, in CI | 808a6d6 |
| Setup at SS, partition, routed | 0 ps | +9.9 ps | pin_plan_route, route 6 | 85403cb |
| Hold at FF, TT and SS, partition, routed | 0 ps | +5.1 ps, +10.3 ps, +11.8 ps | pin_plan_route, route 6 | 85403cb |
| Slew, partition | at most 320 ps | passes at every corner | pin_plan_route, route 6 | 85403cb |
| Routing, DRC, LVS, partition | clean | clean (0 router and 0 DRC violations) | pin_plan_route, route 6 | 85403cb |
| Static IR drop, partition share | at most 1% | 0.247% | pin_plan_route, route 6 | 85403cb |
| Insertion delay / skew, partition alone | at most 600 ps / 100 ps | route 6: 258.8 ps / 44.0 ps at SS, 194.9 ps / 32.7 ps at TT, 160.7 ps / 31.2 ps at FF over 7,376 sinks (own check); route 6's sign-off: clock latency 223.2 ps, skew 32.2 ps | `make clock-tree-check FLAT_DESIGN=are_port`; `signoff` clocks (pin_plan_route) | 85403cb |
| Insertion delay / skew, whole tile | at most 600 ps / 100 ps | clk_core 612.4 ps / 166.1 ps at SS, 478.1 ps / 139.6 ps at TT, 404.9 ps / 124.4 ps at FF over 34,774 sinks (fails); clk_ring 124.4 ps / 11.1 ps | `make clock-tree-check` on the final top after its ECO (partition_views, top route 4) | 263a2d8 |
| Flat timing over both levels | 0 ps | setup -228.7 ps at SS (519 endpoints); hold +6.5 ps at SS, +0.8 ps at FF; setup passes at FF and shift passes at SS | `make flat-timing` on the final top after its ECO (partition_views, top route 4) | 263a2d8 |
| Static IR drop, top | at most 2% | 5.10% VDD, 4.83% VSS, at the centres of u_port_e and u_port_w (route 4's sign-off run); the top's own share on route 2 4.38% / 4.05%, sums 4.38% / 4.05% against 3% | `signoff` ir (tile_route4_signoff); `make check-ir-split` (tile_route, route 2) | d116a7c, c071213 |
| SLVT share of cells | at most 28% | partition 5.9% after its ECO (route 6); top 4.5% after its ECO (route 3) | stage reports (pin_plan_route) | 85403cb |
| Setup / hold, top, routed | 0 ps | setup -14.2 ps at SS (10 endpoints, TNS -86.3 ps); hold +6.5 ps at SS, +5.2 ps at TT, +2.1 ps at FF, after the ECO's 217 delay cells | `signoff` slack, recorded (tile_route4_eco, top route 4) | 263a2d8 |
| Routing, top | clean | 8,477 detailed-route violations after the ECO's passes; sign-off: 8,646 router markers, 242 LVS shorts, 12 of 15 DRC rules fail | tile_route4_eco, top route 4 | 263a2d8 |
| Starting utilization | 53% | partition 53%; top 31.8% of its own area | `make check-floorplan` | 28af168 |
| Channels between partitions | at most 12 um | 11.68 to 11.81 um | `make check-floorplan` | 28af168 |
| Placed instances | about 97,000 | 149,654 cells without taps or fill (4 x 29,804 in the partition's sign-off, 30,438 at the top after its ECO) and 20 macros, with `TRACKER_CONTEXTS` at 40 | pin_plan_route (partition route 6, top route 3) | 85403cb |
| No control output unknown after reset | none | none in 6,729 samples | `make check-xprop` | 808a6d6 |
| Scan shift through every chain | all 40 chains | partition 8 of 8 on the routed netlist of route 6 (7,374 flops); tile 40 of 40 (34,884 flops) on the top after its clock tree with the routed partition (tile_clock_tree) | `make check-scan-final check-scan-tile` | 85403cb, 83006b5 |

Timing and power figures that touch `fakeram_256x64` rest on its
typical-only Liberty with a 10% derate and are estimates.

## Status

Closed: the specification, the interface, the bank map and the review
table; the protocol models (`make model`); the full RTL at both levels and
its testbench, with mutants and coverage above their bars and in CI; the
memory release; constraints for `func` and `shift` at both levels; scan at
both levels (40 chains); the partition through routing, ECO, GDS, views and
a full sign-off run that passes (route 6, SIGNOFF PASS); the top through
routing, ECO and GDS with a full sign-off run, which fails; the own checks
(floorplan and scan targets, four-state reset, SLVT share, scan shift at
both levels, flat timing, flat insertion and skew, IR-drop split), each seen
to fail on a bad input; CI (`make ci`).

Open, each listed with its figure in `signoff/pending`:

- Top setup: -14.2 ps at SS on 10 endpoints, the staging head register's
  path through 13 logic levels to a queue entry's clock gate. Hold passes at
  every corner once the ECO's delay cells are in (runs/tile_route4_eco.rst).
- Top routing: route 4's global router reports 4,056 overflowing edges
  (most on M6 over the partitions, where it counts half of M6's tracks),
  and its detailed router went 44,519 to 8,350 over passes 0 to 6, most at
  u_port_s's inner pin strip and the s-w channel mouth. Its recorded
  sign-off run with the ECO fails routing (8,646 markers), DRC (12 of 15
  rules) and LVS (242 shorts) from the same. The nets that cross those places are traced in
  runs/tile_clock_feed.rst, section 2.
- Top slew: 183 pins over 320 ps at SS (worst 591 ps) in route 4, whose
  clock-pin slew reaches 325 ps at TT on 691 of 5,392 pins against 60 ps,
  on trim buffers that hang compact register groups on one long wire from
  a far leaf buffer. 1,231 link and scan ports meet partition pins with no
  buffer between, and sign-off's port-buffer item fails on it. Route 5's
  port band and leaf clusters address both and are not yet routed.
- IR drop: 5.10% on VDD and 4.83% on VSS against 2% in route 4's sign-off
  run, at the centres of u_port_e and u_port_w. The analysis feeds each
  partition copy at the middles of its 0.12 um M5 straps, and most of the
  drop is the run along them to the top's M6 straps. The flow now adds M6
  straps at 5.4 um over the partitions and staging macros and a gap strap
  on M8 and M9, estimated at 2.93% and 3.15% on route 5's tree; with
  0.408 um partition straps the estimate is 1.82% and 1.95%, and a
  partition run with those straps had not finished routing
  (runs/tile_grid_partition_straps.rst).
- Whole-tile insertion is 612.4 ps and skew 166.1 ps at SS against 600 and
  100 ps in route 4 after its ECO (route 3: 642.1 ps and 167.7 ps). Flat timing reads
  setup -228.7 ps at SS after the ECO, because the partition copies are
  clocked 29 to 86 ps after the top's registers (the tree aimed at the
  short insertion of the views without wires) and because the ECO placed
  delay cells against those views (runs/partition_views.rst).
- The design is larger than planned: 29,804 placed cells per partition
  (route 6's sign-off) against 20,000 planned, and 30,438 at the top
  (route 3, without taps) against 17,000, with
  `TRACKER_CONTEXTS` at 40, the accepted value nearest the planned size. The
  top's own area is filled to 31.8% in route 4 (30.1% at route 5's
  placement), because the pinwheel of 106.11 um partitions and, from route
  5 on, the port bands set the die (291.06 um in route 4, 301.32 um now).
- Sustained throughput on a line: with the neighbours of the testbench
  sending each flit when its chain would reach the tile on a 32-tile line
  (760 cycles of ring delay), `+test=ring_delay` measures 369.2 Gb/s received
  and sent, 65.5% of the line rate, against 506.9 Gb/s, because each staging
  group starts a context only every 804 cycles (design review DR-16). With a
  ring delay of 16 cycles the same run passes at 510.0 Gb/s. The run fails
  and is kept outside CI, since the sign-off bench needs every run to pass.
- Surviving mutants, each without a reachable test: a tracker count enable
  that only reloads equal values, a slot-owner clock gate that loads half a
  cycle early, a turn from a partition that no consistent configuration
  turns from, a job pick that needs two phase-1 jobs of one set type pending,
  the order between event kinds in the tracker's single count, and in the
  partition the result-pool ordering that no consistent configuration fills.

The `signoff` command has no open fault against it (no `tool:` rows).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing check that `.ci/run` calls (21 minutes on 15 cores from a clean clone at d116a7c, beside a routing run) |
| `make port-place`, `make tile-place` | synthesis, floorplan, grid and placement of each level |
| `make port-final port-views`, `make tile-final` | clock tree, routing, ECO, fill and GDS of each level, and the partition's views (the top's detailed routing ends after pass 6, with violations left) |
| `make signoff` | both levels to GDS, both sign-off runs (recorded) and the own checks below |
| `make model` | the protocol models (rumur, outside CI) |
| `make -C tests/ring_delay` | the tile testbench over the ring delay of a 32-tile line (outside CI; fails, design review DR-16) |
| `make check-floorplan check-xprop check-slvt check-scan check-scan-tile` | the project's own checks, each with a `-test` target that must fail |
| `make check-pin-access-test` | the floorplan's pin-access check on the top, seen to pass the placed partition copies and to stop on copies moved off track |
| `make flat-timing clock-tree-check check-ir-split` | flat timing, flat insertion and skew, and the IR-drop split over both levels |

Required tools: the installed `signoff` command (the project's sign-off,
configured in `signoff/`), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for
`make model`. The ASAP7 kit and platform are read where they are installed
(`$FLOW_HOME/platforms/asap7`, `$PDK_ROOT/asap7`); `flow/memory_release.tcl`
builds the memory set under `build/` without the withdrawn
`fakeram_256x128`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `are_pkg` holds the sizes (`TRACKER_CONTEXTS` = 40) |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the Makefile |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface, integration notes, bank map, review table |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | the project's own checks and their failing inputs; `scripts/trial_inner_pins.py` moves the partition abstract's inner pins for a placement trial of the top |
