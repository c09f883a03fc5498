#!/usr/bin/env python3
# =============================================================================
# sweep.py -- line-tile throughput at every origin and read direction
# =============================================================================
import argparse
import concurrent.futures
import re
import subprocess
import sys

TARGET_GBPS = 506.9
FIGURE = re.compile(r"^FIGURE (?:ring_)?(rx|tx)_payload_gbps ([0-9.]+)$")


def run(bench, test, origin, direction, seed, period):
    command = [bench, f"+test={test}", f"+line_origin={origin}", f"+seed={seed}"]
    if direction == "up":
        command.append("+line_reverse")
    command.append(f"+period_ns={period}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return origin, direction, None, None, "time-out"
    figures = {}
    verdict = None
    for line in result.stdout.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH PASS"):
            verdict = "pass"
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
    if result.returncode != 0 or verdict is None:
        verdict = f"crash (exit {result.returncode})"
    return origin, direction, figures.get("rx"), figures.get("tx"), verdict


# Adders at position origin + 1 read down from the origin, at origin - 1 up
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("--test", default="workload", choices=["workload", "ring_delay"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", default="0.909")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    cases = [(origin, direction) for direction in ("down", "up") for origin in range(32)]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: run(args.bench, args.test, case[0], case[1], args.seed,
                                                 args.period), cases))

    problems = []
    for origin, direction, rx, tx, verdict in results:
        if rx is None or tx is None:
            problems.append(f"origin {origin} {direction}: no payload figure ({verdict})")
        elif verdict != "pass" and min(rx, tx) >= TARGET_GBPS:
            problems.append(f"origin {origin} {direction}: {verdict} at {rx:.1f} / {tx:.1f} Gb/s")
    measured = [r for r in results if r[2] is not None and r[3] is not None]
    if not measured:
        print("sweep: no run gave a figure")
        return 1
    worst = min(measured, key=lambda r: min(r[2], r[3]))
    best = max(measured, key=lambda r: min(r[2], r[3]))
    below = [r for r in measured if min(r[2], r[3]) < TARGET_GBPS]

    print(f"sweep: {args.test}, seed {args.seed}, {len(results)} positions")
    for direction in ("down", "up"):
        rows = [r for r in measured if r[1] == direction]
        if rows:
            low = min(rows, key=lambda r: min(r[2], r[3]))
            print(f"  adders {direction:4s}: worst {low[2]:.1f} received / {low[3]:.1f} sent at origin {low[0]}")
    print(f"  worst position: origin {worst[0]} {worst[1]}, {worst[2]:.1f} Gb/s received, {worst[3]:.1f} Gb/s sent")
    print(f"  best position: origin {best[0]} {best[1]}, {best[2]:.1f} Gb/s received, {best[3]:.1f} Gb/s sent")
    print(f"  below {TARGET_GBPS} Gb/s: {len(below)} of {len(results)}")
    for problem in problems:
        print(f"  {problem}")
    return 1 if below or problems else 0


if __name__ == "__main__":
    sys.exit(main())
