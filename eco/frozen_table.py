#!/usr/bin/env python3
"""Writes revision 2's [frozen] table from the ECO's record of the old cells whose pins it moved."""
import sys
from pathlib import Path

KEEP = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
NEW_CELLS = ["ingest/stalls/*", "registers/eco_*", "eco_repair_*", "eco_hold_*", "eco_scan_enable_*"]


def printed(name):
    """A database name as sign-off prints it: dots between levels, brackets without escapes."""
    return name.replace("\\[", "[").replace("\\]", "]").replace("/", ".")


def main():
    results = Path(sys.argv[1])
    reconnected = sorted(printed(line.strip()) for line in (results / "eco_reconnected.txt").read_text().splitlines()
                         if line.strip())
    lines = [
        "# written by eco/frozen_table.py from the ECO's record of the old cells whose pins it moved",
        "[frozen]",
        'start = "build/flow/results/asap7/pamlico_cmp/base_eco/6_final.odb"',
        "keep = [" + ", ".join(f'"{name}"' for name in KEEP) + "]",
        "except = [",
    ]
    lines += [f'  "{name}",' for name in NEW_CELLS + reconnected]
    lines += [
        "]",
        'reason = "the cells of the stall counter, of the read path of 0x09 and ID version 2, and their repair and hold '
        'buffers and the buffers of the new flip-flops\' scan enables, added; the read data flip-flops, which take the new read path at D, and the old flip-flops whose '
        'scan input now follows a new flip-flop, reconnected"',
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
