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

The design is **not signed off**. The partition and the top are synthesized
and placed at full size; routing, the clock trees, scan at the top and the
sign-off runs are open (see Status).

![Placed are_tile](runs/are_tile_place.png)

## Targets and results

Each figure names the run record in `runs/` and the commit that made it.

| target | limit | measured | run (record) | commit |
|---|---|---|---|---|
| Sustained payload received, with ingest | at least 506.9 Gb/s | 543.6 Gb/s | `+test=workload` (bench_workload_throughput) | e85319b |
| Sustained payload sent | at least 506.9 Gb/s | 542.7 Gb/s | `+test=workload` | e85319b |
| Forward latency, port to opposite port | at most 13 cycles | 12 cycles | `+test=latency` | e85319b |
| Testbench runs | all pass | 10 of 10 at both levels | `signoff --only design,bench` | e85319b |
| Mutants caught (all / control) | 26 of 30, 14 of 20 | tile 26/30, 18/20; partition 26/30, 16/20 | `signoff --only mutants` | e85319b |
| Coverage (lines / branches) | 90% / 90% | tile 99.6% / 99.2%; partition 99.2% / 98.5% | `signoff --only coverage` | e85319b |
| Setup at SS, partition, placed | 0 ps (ideal clocks) | WNS -49.5 ps, TNS -174.8 ps | port, new budgets (runs table) | 6f334ca |
| Setup at SS, top, placed | 0 ps (ideal clocks) | WNS -24.2 ps, TNS -56.1 ps, 8 endpoints | tile_place_ingest_read | 5cd2014 |
| Hold at SS and FF | 0 ps | not measured after a clock tree; -19.2 ps before it | tile_place_operand_path | 4ee884a |
| Insertion delay / skew | at most 600 ps / 100 ps | not measured: no clock tree at the top | | |
| SLVT share of cells | at most 28% | partition 6.3%, top 3.2% | `make check-slvt` | 334cacb |
| Starting utilization | 53% | partition 53%; top 32.7% of its own area | port_place_abc_target, tile_place_operand_path | 4ee884a |
| Channels between partitions | at most 12 um | 11.68 to 11.81 um | tile_place_operand_path | 4ee884a |
| Static IR drop per rail | at most 3% (2% top, 1% partition) | not measured | | |
| Placed instances | about 97,000 | about 132,800 cells (4 x 25,884 + 29,219) and 20 macros, with `TRACKER_CONTEXTS` at 40 | runs table | 4ee884a |
| No control output unknown after reset | none | none in 6,729 samples | `make check-xprop` | 334cacb |
| Scan shift through every partition chain | all chains | 8 of 8 chains of 903 flops | `make check-scan` | 334cacb |

All timing figures above are at placement with ideal clocks; they rest on
the typical-only `fakeram_256x64` Liberty with its 10% derate and are
estimates until the routed sign-off runs.

## Status

Closed: the specification, the interface, the bank map and the review
table; the protocol models (`make model`); the full RTL at both levels and
its testbench, with mutants and coverage above their bars; the memory
release; constraints for `func` and `shift` at both levels; the flow through
placement at both levels on the pinwheel floorplan; CI (`make ci`) with the
floorplan, SDC and placement checks.

Open, each listed with its figure in `signoff/pending`:

- Setup at placement misses by 49.5 ps in the partition (stream ports after
  their budgets were tightened for the one-cycle partition-to-partition
  stream) and by 24.2 ps at the top (staging queue write data, the w-to-e
  stream, an ingest register loop). The top's global-route estimate shows 76
  overflowing gcells where the operand nets leave their register boxes.
- The partition's clock tree, routing, GDS and views are being brought up
  (`make port-cts port-route port-final port-views`); the top has no clock
  tree, routing or scan stitching yet, so no full `signoff run` has been made
  and flat timing, insertion delay, skew and IR drop are not measured.
- The design is larger than planned: about 25,900 cells per partition
  against 20,000, and 29,200 at the top against 17,000, with
  `TRACKER_CONTEXTS` at 40, the accepted value nearest the planned size. The
  top's own area is filled to 32.7%, because the pinwheel of 106.11 um
  partitions sets the 291.06 um die.
- The sustained run uses one tile with fast neighbours, so staging reuse over
  the full ring delay of a 32-tile line is not exercised (design review
  DR-16).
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
| `make ci` | the landing check that `.ci/run` calls (about 13 minutes on 15 cores) |
| `make port-place`, `make tile-place` | synthesis, floorplan, grid and placement of each level |
| `make port-cts port-route port-final port-views` | the partition's back end and its views |
| `make model` | the protocol models (rumur, outside CI) |
| `make check-floorplan check-xprop check-slvt check-scan` | the project's own checks, each with a `-test` target that must fail |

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
| `scripts/`, `tests/` | the project's own checks and their failing inputs |
