#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL = "rtl/model/fakeram7_64x256.sv"
TOP_FILE = "tb/four_state_tb.sv"
TOP = "four_state_tb"

# expected Icarus notes: the first only widens an always_comb's sensitivity, the second is about the
# cell's specify block, which carries no delay here
KNOWN_NOTES = ("constant selects in always_* processes are not fully supported",
               "ifnone with an edge-sensitive path is not supported")

# the self-test drops the reset of result_valid from a copy of the output unit
BROKEN_FILE = "rtl/output_unit.sv"
BROKEN_FROM = "    if (rst || start) begin\n      result_valid <= 1'b0;"
BROKEN_TO = "    if (start) begin\n      result_valid <= 1'b0;"


def fail(message):
    print(f"four_state_sim: FAIL: {message}")
    return 1


def cell_model():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = Path(flow_home) / CELL_MODEL
    if not path.is_file():
        raise FileNotFoundError(f"clock-gate cell model {path} not found (FLOW_HOME={flow_home})")
    return path


def simulate(rtl_root, build, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not on PATH")
    try:
        cells = cell_model()
    except FileNotFoundError as error:
        return fail(str(error))

    design = json.loads((ROOT / "design.json").read_text())
    sources = [rtl_root / MACRO_MODEL] + [rtl_root / name for name in design["files"]] + [ROOT / TOP_FILE]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return fail("missing source " + " ".join(missing))

    # compile
    build.mkdir(parents=True, exist_ok=True)
    image = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", TOP,
               "-l", str(cells)] + [str(path) for path in sources]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return fail(f"iverilog did not finish in {timeout} s")
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    notes = [line for line in (compiled.stdout + compiled.stderr).splitlines()
             if line.strip() and not any(known in line for known in KNOWN_NOTES)]
    if compiled.returncode != 0 or not image.is_file():
        print("\n".join(notes[-20:]))
        return fail(f"iverilog exit {compiled.returncode}, see {build / 'compile.log'}")
    for line in notes:
        print(f"iverilog: {line}")

    # run
    command = ["vvp", "-n", str(image)]
    (build / "run.cmd").write_text(" ".join(command) + "\n")
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        (build / "run.log").write_text(output)
        return fail(f"simulation did not finish in {timeout} s")
    output = ran.stdout + ran.stderr
    (build / "run.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if not line.startswith("FOUR STATE FAIL at"):
            print(line)
    failures = [line for line in lines if line.startswith("FOUR STATE FAIL") or line.startswith("ERROR:")
                or "$fatal" in line or "FATAL" in line]
    passed = any(line.startswith("FOUR STATE PASS") for line in lines)
    if failures:
        print("\n".join(failures[:20]))
        return fail(f"{len(failures)} failure lines, see {build / 'run.log'}")
    if ran.returncode != 0 or not passed:
        return fail(f"vvp exit {ran.returncode} without a FOUR STATE PASS line, see {build / 'run.log'}")
    print("four_state_sim: PASS")
    return 0


def self_test(build, timeout):
    copy = build / "self_test"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    broken = copy / BROKEN_FILE
    text = broken.read_text()
    if text.count(BROKEN_FROM) != 1:
        return fail(f"self-test: the reset term to remove was not found once in {BROKEN_FILE}")
    broken.write_text(text.replace(BROKEN_FROM, BROKEN_TO))
    print(f"self-test: {BROKEN_FILE} copied without the reset of result_valid")
    result = simulate(copy, copy / "sim", timeout)
    if result == 0:
        return fail("self-test: the simulation passed with result_valid left without a reset")
    print("four_state_sim: self-test PASS, the broken copy failed as it should")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "verif" / "four_state")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.build.resolve(), arguments.timeout)
    return simulate(ROOT, arguments.build.resolve(), arguments.timeout)


if __name__ == "__main__":
    sys.exit(main())
