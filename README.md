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

The partition of the present RTL is signed off: partition route 15
(commit 797b007, runs/tile_route15.rst) reads SIGNOFF PASS with 27 items
passed, setup +6.8 ps at SS, hold +6.6 ps at FF, no pin over the slew
limit (worst 303.4 ps), no router violation, LVS and DRC clean and a static
drop of 0.409% on VDD and 0.712% on VSS. Route 17 (commit 4db73e2,
runs/tile_route17.rst) built it again from an empty build folder with the
same figures at every stage, and its recorded sign-off reads SIGNOFF PASS
again. Its floorplan keeps the link group's M3 pins clear of the supply
straps' via stacks, and its ECO routes each attempt in a session of its
own.

The top is not signed off. Its newest layout, route 17 (flow of commit
4db73e2, on route 17's partition, runs/tile_route17.rst), was built from
an empty build folder through the ECO's three passes and the final stage.
Its recorded sign-off reads SIGNOFF OPEN with 26 items passed: routing,
LVS, DRC, IR drop (1.511% on VDD, 1.657% on VSS), port skew and the other
clock items pass; setup misses by 85.7 ps at SS on 86 endpoints, hold by
8.0 ps at FF on 2, and 15 pins are over the slew limit (worst 392.2 ps).
The own checks read flat setup -85.7 ps and hold -8.0 ps, and whole-tile
clk_core insertion 562.6 ps and skew 123.5 ps at SS against 600 ps and
100 ps; the IR-drop split, scan and SLVT checks pass. The ECO's passes set
the partition clocks on their target on the routed wires (288.7 to 297.5
ps at SS against 288.3 ps), where route 16's single-round ECO had left
them 36 to 85 ps late. The setup misses lie at the write data of two
staging macros, at the link inputs into the partitions and at the copied
clock gates of the first ingest entry; their causes are in the run record.

The top's last layout before route 17 with a recorded sign-off was route
14 (flow of commit 82a3c1d, records at 3efaeb1): SIGNOFF FAIL, setup -99.5
ps at SS, hold -23.0 ps at FF, 58 pins over the slew limit, 29 routing
violations and 4 shorted groups of nets in LVS. Route 16 (commit 30f5a5c,
runs/tile_route16.rst) recorded only sign-off's clocks item.

`make signoff` from a clean checkout has not been run as one command.
Route 17 ran its steps one by one from an empty build folder: 4 hours 33
minutes from the partition's synthesis to the top's final database, then
6 minutes for the partition's sign-off and 19 for the top's.

The figures of route 10, made on the RTL before the mends (commit
b899b0c, SIGNOFF OPEN with 27 items passed, setup 28.1 ps short at SS on
one endpoint and 2 pins over the slew limit), stay in runs/tile_route10.rst.

![Placed are_tile of the present RTL, route 11 trial on the placed partition's views](runs/are_tile_place.png)

![Routed are_tile of the present RTL, top route 17](runs/are_tile_route17.png)

![Routed are_port of the present RTL, route 15, signed off](runs/are_port_final.png)

## Targets and results

Each figure names the run record in `runs/` and the commit that made it.
The partition's routed figures come from its recorded sign-off run of
route 15, the present RTL (record tile_route15, commit 797b007), which
route 17 built and signed off again with the same figures (record
tile_route17, commit 4db73e2); the top's come from route 17's recorded
sign-off run and own checks (`runs/signoff.csv`).

| target | limit | measured | run (record) | commit |
|---|---|---|---|---|
| Sustained payload received, with ingest, at the worst line position | at least 506.9 Gb/s | 542.2 Gb/s at the worst of 64 positions (all 32 origins, adders reading down and up); 533.1 Gb/s in the sign-off workload run | `make -C tests/ring_delay sweep`, in CI; `+test=workload` (tile_route11) | f29930b |
| Sustained payload sent, at the worst line position | at least 506.9 Gb/s | 542.3 Gb/s; 533.0 Gb/s in the sign-off workload run | `make -C tests/ring_delay sweep`; `+test=workload` (tile_route11) | f29930b |
| Sustained payload with the ring delay of a 32-tile line (760 cycles), worst position | at least 506.9 Gb/s | 393.0 Gb/s received and sent at origin 0 with the adders reading up, at most 411.6 Gb/s at any position (fails) | `make -C tests/ring_delay sweep-ring`, outside CI (design review DR-16, tile_route11) | f29930b |
| Forward latency, port to opposite port | at most 13 cycles | 12 cycles | `+test=latency` | 58aad43 |
| Testbench runs | all pass | 12 of 12 runs (17 tests) at both levels on the present RTL; gate-level: 24 of 24 items in sign-off's gatesim item on top route 17 | `signoff` bench (tile_route11), gatesim (tile_route17) | 0b93a4b, 4db73e2 |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | tile 25/30 (fails, two survivors equivalent by inspection), 18/20; partition 27/30, 17/20 | `signoff --only mutants`, in CI (tile_route11) | 0b93a4b |
| Coverage (lines / branches) | 90% / 90% | tile 99.5% / 98.3%; partition 99.2% / 97.4% | `signoff --only coverage`, in CI (tile_route11) | 8992955 |
| Setup at SS, partition, routed | 0 ps | +6.8 ps, from the `rx_valid` input (ECO 13: +11.0 ps) | tile_route15, route 15 | 797b007 |
| Hold at FF, TT and SS, partition, routed | 0 ps | +6.6 ps at FF, +14.5 ps at TT, +12.2 ps at SS (ECO 13: +2.4 ps at FF) | tile_route15, route 15 | 797b007 |
| Slew, partition | at most 320 ps | 0 pins over, worst 303.4 ps at FF (ECO 13: 300.2 ps at SS) | tile_route15, route 15 | 797b007 |
| Slew, top | at most 320 ps | 15 pins over at SS, 6 at TT and FF, worst 392.2 ps at SS at an ECO repeater's input (fails; route 14: 58 pins over, worst 627.2 ps; route 10: 2 pins over, worst 350.3 ps) | `signoff` electrical, recorded (tile_route17, top route 17) | 4db73e2 |
| Routing, DRC, LVS, partition | clean | 0 router violations after the route stage's pass 8 and the ECO's last route; DRC and LVS pass (0 shorts, 0 opens) (ECO 13: 1 router violation on M4 beside an M5 strap's via stack) | tile_route15, route 15 | 797b007 |
| Static IR drop, partition share | at most 1% | 0.409% VDD, 0.712% VSS, at the clock feed buffer of the lower partial-bank macro (ECO 13: 0.280% and 0.452%) | tile_route15, route 15 | 797b007 |
| Insertion delay / skew, partition alone | at most 600 ps / 100 ps | 255.9 ps / 52.3 ps at SS, 190.8 ps / 39.6 ps at TT, 155.8 ps / 34.2 ps at FF over 7,444 sinks (own check); sign-off clocks pass | `make clock-tree-check FLAT_DESIGN=are_port`; `signoff` clocks (tile_route15, route 15) | 797b007 |
| Insertion delay / skew, whole tile | at most 600 ps / 100 ps | clk_core 562.6 ps / 123.5 ps at SS, 439.4 ps / 113.9 ps at TT, 377.3 ps / 113.4 ps at FF over 35,172 sinks (skew fails; route 14: 603.3 ps / 141.4 ps at SS; route 10: 551.4 ps / 84.7 ps); clk_ring 167.7 ps / 56.9 ps at SS | `make clock-tree-check` on the final top (tile_route17, top route 17) | 4db73e2 |
| Port registers' clock against the mean, top | within 45.45 ps (5% of the period) at every corner | 0 of 783 port registers over at every corner; the ECO's extraction reads +25.0 / -24.2 ps at SS, +17.4 / -24.6 ps at TT, +26.2 / -24.7 ps at FF (a clean build of bd8cb4f read 64.5, 62.2 and 59.7 ps) | `signoff` clocks, recorded (tile_route17, top route 17) | 4db73e2 |
| Flat timing over both levels | 0 ps | setup -85.7 ps at SS (432 endpoints, func; TNS -9,707.0 ps), hold -8.0 ps at FF (2 endpoints, func and shift); setup at FF, shift at SS and hold at SS pass (route 14: setup -105.8 ps, hold -14.5 ps; route 10: setup -58.7 ps, hold passed) | `make flat-timing` on the final top (tile_route17, top route 17) | 4db73e2 |
| Static IR drop, top | at most 2% | 1.511% VDD (10.6 mV at clkbuf_trim_1_1_7), 1.657% VSS (11.6 mV at clkbuf_trim_1_2_3) (route 14: 2.18% / 2.08%); split check: the top 1.521% and 1.647%, the partition 0.454% and 0.764% of its 1% share, sums within 3% | `signoff` ir, recorded; `make check-ir-split` (tile_route17, top route 17) | 4db73e2 |
| SLVT share of cells | at most 28% | partition 6.2% (1,905 of 30,575 cells), top 6.9% (2,580 of 37,549) on route 17's final databases | `make check-slvt-final` (tile_route17) | 4db73e2 |
| Setup / hold, top, routed | 0 ps | setup -85.7 ps at SS on 86 endpoints (-2,678 ps in all), from the read pointer of staging queue bank 1 of group 0 to the write data of u_bank_g0_b1_lo; hold -8.0 ps at FF on 2 endpoints, from ring_in_valid to ring_out_data[19]_reg; TT hold passes (route 14: setup -99.5 ps, hold -23.0 ps at FF; route 10: setup -28.1 ps, hold passed) | `signoff` slack, recorded (tile_route17, top route 17) | 4db73e2 |
| Routing, top | clean | sign-off's routing check: 0 violations, 0 shorts, 0 of 40,858 signal nets open; the router's own report: 0 after the route stage's pass 11 and after each ECO pass; LVS 0 shorts and 0 of 40,860 nets open; judged DRC rules pass on 193 of 961 windows (route 14: 29 violations and 4 shorted groups) | `signoff` routing, lvs, drc, recorded (tile_route17, top route 17) | 4db73e2 |
| Starting utilization | 53% | partition 52.95%; top 27.53% of its own area at floorplan (top route 8, die 301.32 um) | `make check-floorplan` | 7677d2f |
| Channels between partitions | at most 12 um | 11.68 to 11.81 um (top route 8); 11.63 to 11.91 um on the present RTL (route 11 trial floorplan) | `make check-floorplan`; the floorplan stage's channel check (tile_route11) | 7677d2f, f29930b |
| Placed instances | about 97,000 | 159,849 cells without taps or fill (4 x 30,575 in the partition and 37,549 at the top, route 17) and 20 macros, with `TRACKER_CONTEXTS` at 40 | `scripts/check_slvt.py` counts (tile_route17) | 4db73e2 |
| No control output unknown after reset | none | none in 6,729 samples on the present RTL; the copy without the `tm_in_cmd_ready` reset fails (63 unknown) | `make check-xprop`, `make check-xprop-test` (tile_route11) | 56221fb |
| Scan shift through every chain | all 40 chains | present RTL: partition 8 of 8 on the routed netlist (7,442 flops, 0 wrong bits, route 15; the same on ECO 13 and route 12) and on the placed netlist (route 11; the copy with one chain opened fails); before the mends: partition 8 of 8 on the routed netlist (7,374 flops, route 8); tile 40 of 40 (34,884 flops, 0 wrong bits) on the final top with the routed partition (route 10); present RTL: tile 40 of 40 (35,282 flops, 0 wrong bits) on the final databases of top routes 14 and 17 | `make check-scan-final` (tile_route15, tile_route13, tile_route12); `make check-scan check-scan-test` (tile_route11); `make check-scan-final`; the commands of `make check-scan-tile` with `SCAN_TILE_DB=build/are_tile/8_final.odb` (tile_route8, tile_route10, tile_route14, tile_route17) | 797b007, 3f9a5d2, 76aee93, 5aadc77, 7677d2f, b899b0c, 82a3c1d, 4db73e2 |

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
slew only); the partition of the present RTL to GDS, views and sign-off
(route 15, SIGNOFF PASS); the top of the present RTL to GDS and a recorded
sign-off on the present partition (route 17, open on setup, hold and
slew); the own checks
(floorplan and scan targets, four-state reset, SLVT share, scan shift at
both levels, flat timing, flat insertion and skew, IR-drop split), each
seen to fail on a bad input; CI (`make ci`).

Open, each listed with its figure in `signoff/pending` where sign-off
judges it:

- The top's timing. Route 17's recorded sign-off misses setup by 85.7 ps
  at SS on 86 endpoints (the write data of staging macros u_bank_g0_b1_lo
  and u_bank_g0_b1_hi, the link inputs into the partitions and the copied
  clock gates of the first ingest entry), hold by 8.0 ps at FF on 2
  endpoints, and has 15 pins over the slew limit; whole-tile clk_core skew
  is 123.5 ps at SS against 100 ps. Each is listed with its figure and
  cause in `signoff/pending`. The ECO sets the staging macro clocks on the
  registers' mean, although the two macros whose write data misses have
  over 280 ps of room on their outputs; the partitions' link inputs have
  no such room, and their time goes in the top's port buffers and wires
  (runs/tile_route17.rst, section 7).
- Tile mutants: 25 of 30 of the all draw caught against 26. No legal
  stimulus reaches the five survivors: two change no output (a count
  enable forced on where the count only reloads its own value, bit 0 of a
  sum that is only compared with 8), but the check's proof of each stops
  undecided on the whole tile; one loads a slot owner half a cycle early
  while its only reader is masked; and two need traffic that no legal
  configuration makes (a turn from S into N, three even contexts started
  with their originations pending).
- The design is larger than planned: the mended partition has 30,575 cells
  on its final database (route 15, without taps or fill; route 8: 29,823)
  against 20,000 planned, and the top 37,549 (route 17's final database,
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
| `make ci` | the landing check that `.ci/run` calls (12 minutes on 15 cores from a clean clone at 92f3cef, with an empty HOME, at the lowest priority beside the top's placement, 7 of 7 steps passed) |
| `make port-place`, `make tile-place` | synthesis, floorplan, grid and placement of each level |
| `make port-final port-views`, `make tile-final` | clock tree, routing, ECO, fill and GDS of each level, and the partition's views (detailed routing stops after pass 20 at both levels and reports the violations left; the partition's ECO swaps threshold voltages, then splits nets over the slew limit, adds delay cells for hold and routes the route stage's marker nets again in incremental routing, stopping after pass 10; the top's ECO runs in three passes, each a stage with its own database (`make tile-eco-clock`, `tile-eco-first`, `tile-eco`): the first sets the partition and staging-macro clock feeds alone, and the second and third set the feeds again on extracted wires, the port registers on the registers' mean, and make swaps, upsizing, repeaters on nets over the slew limit and on long setup wires, and delay cells for hold, each on the extracted routes of the pass before and stopping its incremental detailed route after pass 20; its former repair rounds, `flow/are_tile/eco_repair.tcl`, ran within `make tile-final` up to commit 7fd84e7 and are no longer called) |
| `make signoff` | both levels to GDS, both sign-off runs (recorded) and the own checks below |
| `make model` | the protocol models (rumur, outside CI) |
| `make -C tests/ring_delay sweep` | the line tile at all 32 origins with the phase-1 adders reading down and up, without line delay; fails if any position is below 506.9 Gb/s (in CI) |
| `make -C tests/ring_delay sweep-ring`, `make -C tests/ring_delay` | the same sweep, and one position (`ORIGIN`, 20 by default), over the ring delay of a 32-tile line (outside CI; fails, design review DR-16) |
| `make tile-views` | the tile's abstract and one Liberty view per corner from the routed tile and its SPEF; stops if the routed database is missing |
| `make check-floorplan check-xprop check-slvt check-scan check-scan-tile` | the project's own checks, each with a `-test` target that must fail |
| `make check-pin-access-test` | the floorplan's pin-access check on the top, seen to pass the placed partition copies and to stop on copies moved off track |
| `make check-track-grid-test` | the top floorplan's track alignment, seen to stop the stage on the kit's own track grid, where a partition copy cannot have its M3 and M5 pins on track together |
| `make flat-timing clock-tree-check check-ir-split` | flat timing, flat insertion and skew, and the IR-drop split over both levels |

Each level's stages run at a thread count pinned in the Makefile, 10 for
the partition and 12 for the top, since the placer and the detailed router
give the same layout again only at the same count. Route 15's partition
was built at 10; tops up to route 16 were placed, built and routed at 8.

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
