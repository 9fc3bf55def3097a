"""Count the detailed router's workers in each step of revision 2's ECO route, from the session's log.

Usage: python3 eco/route_workers.py LOG

The route session (eco/revision2_route.py) turns on the router's per-worker debug line (DRT-autotuner: the worker's
box, its time, and its violations before and after) and ends each step with an FLW-0929 line that gives the step's
worker size, offset and the number of workers in the grid of that size and offset. This script groups the worker
lines by step and prints, for each step, the workers built (one line each; in later steps the router builds only
those around a violation), those that routed (every worker in step 0; after it, those that held a violation, since
the others skip routing), their routing time and the violations that they held before and after, and the box that the
routing workers span. It exits 1 if a step built more workers than its grid holds, or none although its grid holds
some and violations stood before it, and 2 if the log holds no step.
"""

import re
import sys

WORKER = re.compile(r"\[DEBUG DRT-autotuner\] worker \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\) time ([-\d.e]+) "
                    r"prev_#DRVs (\d+) curr_#DRVs (\d+)")
STEP = re.compile(r"\[INFO FLW-0929\] ECO route: step (\d+): worker size (\d+), offset (-?\d+), (\d+) workers in the grid"
                  r".*, (\d+) violations")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"route workers: can't read {sys.argv[1]}: {error}")
        sys.exit(2)
    steps = []
    workers = []
    for line in lines:
        match = WORKER.search(line)
        if match:
            workers.append([float(value) for value in match.groups()])
            continue
        match = STEP.search(line)
        if match:
            steps.append((*(int(value) for value in match.groups()), workers))
            workers = []
    if not steps:
        print(f"route workers: no step in {sys.argv[1]}")
        sys.exit(2)
    wrong = 0
    print("step  size  offset  grid  built  routed  time (s)  violations before  after  routed box (um)  "
          "violations after the step")
    before = None
    for index, size, offset, grid, violations, rows in steps:
        routed = rows if index == 0 else [row for row in rows if row[5] > 0]
        box = (f"({min(r[0] for r in routed):.1f} {min(r[1] for r in routed):.1f}) "
               f"({max(r[2] for r in routed):.1f} {max(r[3] for r in routed):.1f})") if routed else "-"
        print(f"{index:4d}  {size:4d}  {offset:6d}  {grid:4d}  {len(rows):5d}  {len(routed):6d}  "
              f"{sum(r[4] for r in routed):8.1f}  {int(sum(r[5] for r in routed)):17d}  "
              f"{int(sum(r[6] for r in routed)):5d}  {box}  {violations}")
        if len(rows) > grid or (not rows and grid and before):
            wrong += 1
        before = violations
    if wrong:
        print(f"route workers: {wrong} steps built more workers than their grid holds, or none before a violation")
        sys.exit(1)
    print(f"route workers: {len(steps)} steps, {sum(len(s[5]) for s in steps)} workers built, "
          f"{steps[-1][4]} violations after the last")


main()
