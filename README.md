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

The design is **not signed off**. The RTL of both levels now carries the
mends of the staging, ABORT, ingest, stale-flit and ring-reset defects,
and the staging halves that keep the sustained payload above 506.9 Gb/s
at every line position without line delay (542.2 Gb/s at the worst of 64
positions). Each mend has a bench test that fails on the RTL before it
(runs/tile_route11.rst).

The partition of the present RTL is routed (route 12) and taken through
an ECO that splits nets over the slew limit, adds delay cells for hold and
routes the router's marker nets again, in incremental routing (ECO 13,
runs/tile_route13.rst). Its recorded run reads SIGNOFF OPEN with 26 items
passed: setup +11.0 ps at SS, hold +2.4 ps at FF, no pin over the slew
limit and LVS clean; the one open item is a router violation on M4, a
signal wire 0.012 um too close to a VSS via stack under the link pin
strip, on the pending list with its cause.

The top of the present RTL is routed for the first time (top route 13),
on the views of route 12's partition, written before ECO 13 changed it,
and has no sign-off run. It met setup and hold after its tree (+20.0 ps
and +10.0 ps), read -91.7 ps of setup and -20.0 ps of hold at global route
(route 10: -42.0 ps and -4.2 ps) with 1,030 of overflow, and left 70
detailed-route violations after pass 6. On the extracted routes, before
its ECO, setup read -218.0 ps at SS, on paths from the ingest buffer's
read pointer to the staging queues of bank 2 in both groups: on the worst,
two long wires take 148.6 ps and 124.7 ps, and the capture clock comes
129.7 ps before the launch clock. The ECO's first round took setup to
-108.0 ps and hold to -27.4 ps and left 547 router violations; its repair
rounds were not completed, so this top has no final database, views or
sign-off run (runs/tile_route13.rst).

The top's figures in the table below are those of route 10, made on the RTL
before the mends (commit b899b0c): SIGNOFF OPEN with 27 items passed, setup
28.1 ps short at SS on one endpoint and 2 pins over the slew limit
(runs/tile_route10.rst). Its final database comes from the ECO of commit
bb41d4f and one more repair round with the script of commit b899b0c, whose
clean rerun has not been run end to end.

![Placed are_tile of the present RTL, route 11 trial on the placed partition's views](runs/are_tile_place.png)

![Routed are_tile of the present RTL before its ECO, top route 13 on route 12's partition](runs/are_tile_route13.png)

![Routed are_tile before the mends, route 10](runs/are_tile_final.png)

![Routed are_port of the present RTL, ECO 13 on route 12](runs/are_port_final.png)

## Targets and results

Each figure names the run record in `runs/` and the commit that made it.
The partition's routed figures come from its recorded sign-off run of ECO
13 on route 12's routed partition, the present RTL (`runs/signoff.csv`,
record tile_route13, commit 3f9a5d2).

| target | limit | measured | run (record) | commit |
|---|---|---|---|---|
| Sustained payload received, with ingest, at the worst line position | at least 506.9 Gb/s | 542.2 Gb/s at the worst of 64 positions (all 32 origins, adders reading down and up); 533.1 Gb/s in the sign-off workload run | `make -C tests/ring_delay sweep`, in CI; `+test=workload` (tile_route11) | f29930b |
| Sustained payload sent, at the worst line position | at least 506.9 Gb/s | 542.3 Gb/s; 533.0 Gb/s in the sign-off workload run | `make -C tests/ring_delay sweep`; `+test=workload` (tile_route11) | f29930b |
| Sustained payload with the ring delay of a 32-tile line (760 cycles), worst position | at least 506.9 Gb/s | 393.0 Gb/s received and sent at origin 0 with the adders reading up, at most 411.6 Gb/s at any position (fails) | `make -C tests/ring_delay sweep-ring`, outside CI (design review DR-16, tile_route11) | f29930b |
| Forward latency, port to opposite port | at most 13 cycles | 12 cycles | `+test=latency` | 58aad43 |
| Testbench runs | all pass | 12 of 12 runs (17 tests) at both levels on the present RTL; on the RTL before the mends, partition netlists 20 of 20 (route 8) and top netlists 20 of 20 (route 10); gate-level runs of the present RTL not made | `signoff` bench (tile_route11), gatesim (tile_route8, tile_route10) | 0b93a4b, 7677d2f, b899b0c |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | tile 25/30 (fails, two survivors equivalent by inspection), 18/20; partition 27/30, 17/20 | `signoff --only mutants`, in CI (tile_route11) | 0b93a4b |
| Coverage (lines / branches) | 90% / 90% | tile 99.5% / 98.3%; partition 99.2% / 97.4% | `signoff --only coverage`, in CI (tile_route11) | 8992955 |
| Setup at SS, partition, routed | 0 ps | +11.0 ps (route 12 before its ECO's edits: +8.1 ps) | tile_route13, ECO 13 | 3f9a5d2 |
| Hold at FF, TT and SS, partition, routed | 0 ps | +2.4 ps at FF, +11.4 ps at TT, +9.0 ps at SS (route 12: -3.1 ps at FF on scan_in[7]) | tile_route13, ECO 13 | 3f9a5d2 |
| Slew, partition | at most 320 ps | 0 pins over, worst 300.2 ps at SS (route 12: 73 pins over on one 94-load net, worst 462.3 ps) | tile_route13, ECO 13 | 3f9a5d2 |
| Routing, DRC, LVS, partition | clean | 1 router violation on M4, net3394 too close to a VSS via stack (fails; route 12: 3, one a short to VDD); LVS passes (0 shorts, 0 opens); judged DRC rules pass on 36 of 121 windows | tile_route13, ECO 13 | 3f9a5d2 |
| Static IR drop, partition share | at most 1% | 0.280% VDD, 0.452% VSS | tile_route13, ECO 13 | 3f9a5d2 |
| Insertion delay / skew, partition alone | at most 600 ps / 100 ps | 260.0 ps / 68.6 ps at SS, 195.3 ps / 54.3 ps at TT, 160.1 ps / 46.9 ps at FF over 7,444 sinks (own check); sign-off clocks pass | `make clock-tree-check FLAT_DESIGN=are_port`; `signoff` clocks (tile_route13, ECO 13) | 3f9a5d2 |
| Insertion delay / skew, whole tile | at most 600 ps / 100 ps | clk_core 551.4 ps / 84.7 ps at SS, 435.8 ps / 89.5 ps at TT, 374.5 ps / 93.5 ps at FF over 34,774 sinks (passes at every corner; route 9: 568.8 ps / 107.6 ps at SS); clk_ring 185.8 ps / 55.6 ps at SS | `make clock-tree-check` on the final top (tile_route10, top route 10) | b899b0c |
| Flat timing over both levels | 0 ps | setup -58.7 ps at SS (187 endpoints, func); hold at SS and FF, setup at FF and shift pass (route 9: setup -80.6 ps, hold -21.1 ps at FF) | `make flat-timing` on the final top (tile_route10, top route 10) | b899b0c |
| Static IR drop, top | at most 2% | 1.87% VDD (13.1 mV at the staging macro u_bank_g0_b1_hi), 1.85% VSS (13.0 mV at u_bank_g1_b1_hi), the partitions at most 10.6 mV (route 9: 3.09% / 3.31%, at the partitions); split check: the top's own share 1.747% / 1.721%, the partition fed as u_port_e 0.352% and as u_port_s 0.348%, sums 1.747% / 1.721% against 3% | `signoff` ir; `make check-ir-split` (tile_route10, top route 10) | b899b0c |
| SLVT share of cells | at most 28% | partition 6.3% (1,926 of 30,559 cells, ECO 13), top 5.5% (2,050 of 37,538, route 10) on the final databases | `scripts/check_slvt.py` (tile_route13, tile_route10) | 3f9a5d2, b899b0c |
| Setup / hold, top, routed | 0 ps | setup -28.1 ps at SS on 1 endpoint (TNS -28.1 ps), the enable of a copied staging clock gate; hold passes at every corner (route 9: -50.7 ps on 10 endpoints / -21.1 ps at FF) | `signoff` slack, recorded (tile_route10, top route 10) | b899b0c |
| Routing, top | clean | 0 detailed-route violations after pass 6 and after each ECO round's incremental route; sign-off: routing, judged DRC rules (193 windows) and LVS (0 shorts, 0 opens) pass | tile_route10, top route 10 | b899b0c |
| Starting utilization | 53% | partition 52.95%; top 27.53% of its own area at floorplan (top route 8, die 301.32 um) | `make check-floorplan` | 7677d2f |
| Channels between partitions | at most 12 um | 11.68 to 11.81 um (top route 8); 11.63 to 11.91 um on the present RTL (route 11 trial floorplan) | `make check-floorplan`; the floorplan stage's channel check (tile_route11) | 7677d2f, f29930b |
| Placed instances | about 97,000 | 156,830 cells without taps or fill (4 x 29,823 in the partition, 37,538 at the top after its ECO) and 20 macros, with `TRACKER_CONTEXTS` at 40 | `scripts/check_slvt.py` counts (tile_route8, tile_route10) | 7677d2f, b899b0c |
| No control output unknown after reset | none | none in 6,729 samples on the present RTL; the copy without the `tm_in_cmd_ready` reset fails (63 unknown) | `make check-xprop`, `make check-xprop-test` (tile_route11) | 56221fb |
| Scan shift through every chain | all 40 chains | present RTL: partition 8 of 8 on the routed netlist (7,442 flops, 0 wrong bits, ECO 13; the same on route 12) and on the placed netlist (route 11; the copy with one chain opened fails); before the mends: partition 8 of 8 on the routed netlist (7,374 flops, route 8); tile 40 of 40 (34,884 flops, 0 wrong bits) on the final top with the routed partition (route 10) | `make check-scan-final` (tile_route13, tile_route12); `make check-scan check-scan-test` (tile_route11); `make check-scan-final`; the commands of `make check-scan-tile` with `SCAN_TILE_DB=build/are_tile/8_final.odb` (tile_route8, tile_route10) | 3f9a5d2, 76aee93, 5aadc77, 7677d2f, b899b0c |

Timing and power figures that touch `fakeram_256x64` rest on its
typical-only Liberty with a 10% derate and are estimates.

## Status

Closed: the specification, the interface, the bank map and the review
table; the protocol models (`make model`); the full RTL at both levels with
the mends of the staging, ABORT, ingest, stale-flit and ring-reset defects,
and its testbench, with coverage above its bars and in CI; the
line-position sweep without line delay (in CI); the memory release;
constraints for `func` and `shift` at both levels; scan at both levels (40
chains); the flow through sign-off at both levels on the RTL before the
mends (partition route 8, SIGNOFF PASS; top route 10, open on setup and
slew only), and the partition of the present RTL to GDS and sign-off
(ECO 13 on route 12, open on one router violation); the own checks (floorplan and scan
targets, four-state reset, SLVT share, scan shift at both levels, flat timing, flat insertion and
skew, IR-drop split), each seen to fail on a bad input; CI (`make ci`).

Open, each listed with its figure in `signoff/pending` where sign-off
judges it:

- The layout of the present RTL. The partition (ECO 13) is open on one
  router violation on M4: net3394 runs 0.012 um from the VSS via stack of
  an M5 strap under the top-edge link pin strip, where the route stage
  left three violations and the ECO's routing cleared two. Blocking the
  markers' boxes for the ECO's routing made 17 there, and was dropped.
  The top (route 13) is routed on route 12's partition views and must be
  built again on ECO 13's (`make tile-final` does so from committed
  files). Its extracted routes miss setup by 218.0 ps at SS before the ECO,
  on the ingest read pointer's paths to the staging queues of bank 2 in
  both groups: long wires across the die, and a capture clock 129.7 ps
  earlier than the launch clock. Its ECO, final stage, views (`make
  tile-views`), sign-off, flat timing, whole-tile clock check, drop split
  and tile scan shift have not been run on the present RTL; `make
  tile-views` was seen to stop when the routed database is missing.
- Tile mutants: 25 of 30 of the all draw caught against 26. Of the five
  survivors, two are equivalent by inspection (a count enable forced on
  where the count only reloads its own value, bit 0 of a sum that is only
  compared with 8), one is not observable at the ports (a slot-owner clock
  gate), and two need traffic that no legal configuration makes (a turn
  from S into N, three even contexts staged and waiting at once).
- Top setup and slew on route 10: -28.1 ps at SS on one endpoint, the
  enable of a copied staging clock gate, and 2 pins over 320 ps (worst
  350.3 ps at SS) on a 129 um net over u_port_s. Hold passes at every
  corner.
- Flat timing on route 10: setup -58.7 ps at SS on 187 endpoints, from
  u_port_w's outputs through the centre to u_port_n's turn registers, where
  an AO21x1 drives the partition's 19.3 fF input wire with 302.9 ps of
  slew, which the partition's timing view does not show. Hold passes.
- The design is larger than planned: the mended partition has 30,559 cells
  on its final database (ECO 13, without taps or fill; route 8: 29,823)
  against 20,000 planned, and the top 37,538 (route 10 after its ECO,
  without taps or fill) against 17,000, with `TRACKER_CONTEXTS` at 40. The
  partition's floorplan grew from 106.11 to 107.46 um at the same 53%
  start, and the top's die from 301.32 to 304.56 um. The top's own area is
  filled to 27.5% at the floorplan (route 8), because the pinwheel of
  partitions and the port bands set the die.
- Sustained throughput over the ring delay of a 32-tile line: 393.0 Gb/s
  received and sent at the worst of 64 positions and at most 411.6 Gb/s at
  any, against 506.9 Gb/s (design review DR-16). A context holds its
  staging slots from ingest until its phase-1 reads, which span the line's
  760-cycle delay, so each staging group starts a context only about every
  732 cycles. `make -C tests/ring_delay sweep-ring` fails and is kept
  outside CI.
- Surviving partition mutants (27 of 30 caught, above the bar): a request
  tag whose clock-gate enable only feeds requests qualified by valid, a
  lookup that phase-2 flits at N never reach, and a backlog limit that the
  drop rate cannot reach.
- Known limits of the ABORT mend, stated in the interface: in the cycle
  after the ABORT reaches the partitions each port can still launch one
  flit of the context and each partial bank write one sum, and no test
  drives that cycle; a drop past a saturated backlog of 255 is not counted.
  The forward read direction of the staging halves (adders at origin + 1)
  is reached only by the line sweep, not by the sign-off bench. The
  shortest reset pulse, and what a shorter ring reset leaves, are stated in
  the specification, section 7.2.

The `signoff` command has no open fault against it (no `tool:` rows).

## Use

| command | what it does |
|---|---|
| `make ci` | the landing check that `.ci/run` calls (22 minutes on 15 cores from a clean clone at 7afee6d, with an empty HOME; 25 minutes at 2aa262e at the lowest priority beside the top's ECO, 7 of 7 steps passed) |
| `make port-place`, `make tile-place` | synthesis, floorplan, grid and placement of each level |
| `make port-final port-views`, `make tile-final` | clock tree, routing, ECO, fill and GDS of each level, and the partition's views (the partition's detailed routing stops after pass 20 and the top's after pass 6, and each reports the violations left; the partition's ECO swaps threshold voltages, then splits nets over the slew limit, adds delay cells for hold and routes the route stage's marker nets again in incremental routing, stopping after pass 10; the top's ECO runs a first round and two repair rounds on the extracted routes) |
| `make signoff` | both levels to GDS, both sign-off runs (recorded) and the own checks below |
| `make model` | the protocol models (rumur, outside CI) |
| `make -C tests/ring_delay sweep` | the line tile at all 32 origins with the phase-1 adders reading down and up, without line delay; fails if any position is below 506.9 Gb/s (in CI) |
| `make -C tests/ring_delay sweep-ring`, `make -C tests/ring_delay` | the same sweep, and one position (`ORIGIN`, 20 by default), over the ring delay of a 32-tile line (outside CI; fails, design review DR-16) |
| `make tile-views` | the tile's abstract and one Liberty view per corner from the routed tile and its SPEF; stops if the routed database is missing |
| `make check-floorplan check-xprop check-slvt check-scan check-scan-tile` | the project's own checks, each with a `-test` target that must fail |
| `make check-pin-access-test` | the floorplan's pin-access check on the top, seen to pass the placed partition copies and to stop on copies moved off track |
| `make check-track-grid-test` | the top floorplan's track alignment, seen to stop the stage on the kit's own track grid, where a partition copy cannot have its M3 and M5 pins on track together |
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
