#!/usr/bin/env python3
"""Writes the design file of a patched copy for sign-off, whose paths count from the project's root."""
import json
import sys
from pathlib import Path


def main():
    source, copy, output = Path(sys.argv[1]), sys.argv[2].rstrip("/"), Path(sys.argv[3])
    design = json.loads(source.read_text())

    def moved(path):
        return f"{copy}/{path}" if Path(copy, path).exists() else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    design["model"] = moved(design["model"])
    # the bench reads its cases from the copy, whose stall_count case the project's tests/cases lacks
    bench["defines"] = bench.get("defines", []) + [f'CASE_FOLDER="{copy}/tests/cases/"']
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
