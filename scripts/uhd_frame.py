#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import pamlico_model as model  # noqa: E402

CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODEL = "rtl/model/fakeram7_64x256.sv"
UHD_TOP = "uhd_frame_tb"
UHD_FILE = "tb/uhd_frame_tb.sv"

UHD_BEATS = 3840 * 2160 // 2
FRAME_LIMIT = 4300000
OVERFLOW_BEATS = 1 << 22
NEXT_BEATS = 256
DEFAULT_EDGES = [128, 256, 384, 512, 640, 768, 896]
RIDGE = 0x39800000
BUILD_JOBS = 2


class Failure(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} did not finish in {timeout} s (log {log})")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        raise Failure(f"{' '.join(command[:2])} exit {done.returncode}, see {log}")
    return done.stdout, time.time() - started


def verilator_build(name, top, sources, build, timeout):
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "fast", "--x-initial", "fast", "-O3", "-CFLAGS", "-O2",
               "-j", str(BUILD_JOBS), "--Mdir", str(folder / "obj"), "--top-module", top, "-o", "simulation"]
    command += [str(path) for path in sources]
    _, seconds = run(command, folder / "build.log", timeout)
    binary = folder / "obj" / "simulation"
    if not binary.is_file():
        raise Failure(f"no simulation binary after the {name} build")
    return binary, seconds


# the frame of tb/uhd_frame_tb.sv, beat for beat
def pattern(beats):
    n = numpy.arange(beats, dtype=numpy.uint64)
    lanes = []
    for lane in (0, 1):
        bank = 2 * (n % 4) + lane
        cb = (n >> 2) & 7
        cr = (n >> 5) & 7
        luma = (bank - cb - 3 * cr) % 8
        hash_value = ((2 * n + lane) * 0x9E3779B1) & 0xFFFFFFFF
        y = (luma << 7) | (hash_value & 0x7F)
        chroma_b = (cb << 7) | ((hash_value >> 7) & 0x7F)
        chroma_r = (cr << 7) | ((hash_value >> 14) & 0x7F)
        hdr_b = (3 * chroma_b + y) & 0xFFF
        hdr_r = (2 * chroma_r + chroma_b + (hash_value >> 22)) & 0xFFF
        lanes.append((bank, y, chroma_b, chroma_r, hdr_b, hdr_r))
    return lanes


def expected_frame(beats):
    count = numpy.zeros(model.CELLS, dtype=numpy.int64)
    sums = [numpy.zeros(model.CELLS, dtype=numpy.int64) for _ in range(5)]
    edges = numpy.array(DEFAULT_EDGES, dtype=numpy.uint64)
    bank_of_cell = numpy.array([model.bank_of(cell)[0] for cell in range(model.CELLS)])
    for bank, y, chroma_b, chroma_r, hdr_b, hdr_r in pattern(beats):
        luma_bin = (y[:, None] >= edges[None, :]).sum(axis=1)
        cell = (64 * luma_bin + 8 * (chroma_b >> 7) + (chroma_r >> 7)).astype(numpy.int64)
        if not numpy.array_equal(bank_of_cell[cell], bank.astype(numpy.int64)):
            raise Failure("the pattern puts a lane outside the bank it was built for")
        count += numpy.bincount(cell, minlength=model.CELLS)
        for channel, values in enumerate((y, chroma_b, chroma_r, hdr_b, hdr_r)):
            sums[channel] += numpy.bincount(cell, weights=values.astype(numpy.float64),
                                            minlength=model.CELLS).astype(numpy.int64)
    means = model.cell_means(count.tolist(), [channel.tolist() for channel in sums])
    coefficients, pivot, _ = model.solve(model.regression(means), RIDGE)
    results = model.result_beats(coefficients, model.pad(means))
    overflow = 2 * beats > model.COUNT_LIMIT
    return results, (int(pivot) << 1) | int(overflow)


def parse_uhd(output):
    frames = {}
    results = {}
    statuses = {}
    for line in output.splitlines():
        match = re.match(r"FRAME (\d+) beats (\d+) first_accept (\d+) last_accept (\d+) last_result (\d+) "
                         r"cycles (\d+) stalls (\d+)$", line)
        if match:
            values = [int(value) for value in match.groups()]
            frames[values[0]] = dict(zip(("beats", "first", "last_accept", "last_result", "cycles", "stalls"),
                                         values[1:]))
            continue
        match = re.match(r"RESULT (\d+) (\d+) (\d) ([0-9a-f]{16})$", line)
        if match:
            frame, beat, last, data = match.groups()
            results.setdefault(int(frame), []).append((int(beat), int(last), int(data, 16)))
            continue
        match = re.match(r"STATUS (\d+) ([0-9a-f]{8})$", line)
        if match:
            statuses[int(match.group(1))] = int(match.group(2), 16)
    if "UHD DONE" not in output or "UHD FAIL" in output:
        problems = [line for line in output.splitlines() if "UHD FAIL" in line]
        raise Failure("the frame run did not finish cleanly: " + ("; ".join(problems[:5]) or "no UHD DONE line"))
    return frames, results, statuses


def parse_workload(output):
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", output, re.MULTILINE))
    if not re.search(r"^BENCH PASS$", output, re.MULTILINE):
        raise Failure("the workload run did not pass")
    if "BENCH FAIL" in output:
        raise Failure("the workload run printed BENCH FAIL")
    for name in ("frame_cycles", "frame_samples"):
        if name not in figures:
            raise Failure(f"the workload run printed no FIGURE {name}")
    return int(figures["frame_cycles"]), int(figures["frame_samples"])


def compare_results(frame, got, expected, messages):
    if [beat for beat, _, _ in got] != list(range(len(got))) or len(got) != model.RESULT_BEATS:
        messages.append(f"frame {frame}: {len(got)} result beats, expected {model.RESULT_BEATS} in order")
        return
    wrong = [(beat, last, data, expected[beat]) for beat, last, data in got if (last, data) != expected[beat]]
    for beat, last, data, (expected_last, expected_data) in wrong[:5]:
        messages.append(f"frame {frame} result beat {beat}: got last {last} data {data:016x}, "
                        f"expected last {expected_last} data {expected_data:016x}")
    if wrong:
        messages.append(f"frame {frame}: {len(wrong)} of {model.RESULT_BEATS} result beats differ from the model")


def check(arguments, gap_every):
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            return [f"{tool} is not on PATH"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cells = Path(flow_home) / CELL_MODEL
    if not cells.is_file():
        return [f"clock-gate cell model {cells} not found (FLOW_HOME={flow_home})"]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    print(version)

    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / MACRO_MODEL] + [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    for path in rtl + bench + [ROOT / UHD_FILE]:
        if not path.is_file():
            return [f"missing source {path}"]
    beats = [UHD_BEATS, 0 if arguments.no_overflow else OVERFLOW_BEATS, 0 if arguments.no_overflow else NEXT_BEATS]

    try:
        # both tops from the same sources, built side by side
        with ThreadPoolExecutor(max_workers=2) as pool:
            uhd_build = pool.submit(verilator_build, "frame", UHD_TOP, ["-v", cells] + rtl + [ROOT / UHD_FILE],
                                    build, arguments.timeout)
            bench_build = pool.submit(verilator_build, "bench", design["bench"]["top"], ["-v", cells] + rtl + bench,
                                      build, arguments.timeout)
            uhd_binary, uhd_build_seconds = uhd_build.result()
            bench_binary, bench_build_seconds = bench_build.result()
        print(f"builds: frame {uhd_build_seconds:.0f} s, bench {bench_build_seconds:.0f} s")

        # the workload run, the full frame and the model's results side by side
        with ThreadPoolExecutor(max_workers=3) as pool:
            workload = pool.submit(run, [str(bench_binary), "+test=workload", f"+period_ns={period}"],
                                   build / "workload.log", arguments.timeout)
            frame = pool.submit(run, [str(uhd_binary), f"+beats={beats[0]}", f"+overflow_beats={beats[1]}",
                                      f"+next_beats={beats[2]}", f"+gap_every={gap_every}"],
                                build / "frame.log", arguments.timeout)
            expected = {index: pool.submit(expected_frame, count) for index, count in enumerate(beats)
                        if count and index != 1}
            workload_output, workload_seconds = workload.result()
            frame_output, frame_seconds = frame.result()
            expected = {index: future.result() for index, future in expected.items()}
    except Failure as failure:
        return [str(failure)]
    print(f"runs: workload {workload_seconds:.0f} s, frame {frame_seconds:.0f} s")

    messages = []
    try:
        frame_cycles, frame_samples = parse_workload(workload_output)
        frames, results, statuses = parse_uhd(frame_output)
    except Failure as failure:
        return [str(failure)]
    projection = frame_cycles - frame_samples // 2 + UHD_BEATS
    print(f"workload run: frame_cycles {frame_cycles}, frame_samples {frame_samples}, "
          f"projection {frame_cycles} - {frame_samples // 2} + {UHD_BEATS} = {projection}")

    for index, count in enumerate(beats):
        if count == 0:
            continue
        if index not in frames or frames[index]["beats"] != count or index not in statuses:
            messages.append(f"frame {index}: no FRAME or STATUS line for {count} beats")
            continue
        record = frames[index]
        print(f"frame {index}: {count} beats, {record['cycles']} cycles from the first sample to the last result "
              f"beat, {record['cycles'] - count} beyond its beats, {record['stalls']} stall cycles, "
              f"STATUS {statuses[index]:08x}")
        if record["stalls"] != 0:
            messages.append(f"frame {index}: {record['stalls']} stall cycles in a frame without bank conflicts")
        if index in expected:
            compare_results(index, results.get(index, []), expected[index][0], messages)
            if statuses[index] & 3 != expected[index][1]:
                messages.append(f"frame {index}: STATUS[1:0] is {statuses[index] & 3:02b}, "
                                f"the model gives {expected[index][1]:02b}")
        elif len(results.get(index, [])) != model.RESULT_BEATS:
            messages.append(f"frame {index}: {len(results.get(index, []))} result beats")
        if index == 1 and statuses[index] & 1 != 1:
            messages.append(f"frame 1 of {count} beats ({2 * count} samples): STATUS overflow is 0")
        if index > 0 and record["cycles"] - count != frames[0]["cycles"] - beats[0]:
            messages.append(f"frame {index}: end of frame takes {record['cycles'] - count} cycles, "
                            f"frame 0 {frames[0]['cycles'] - beats[0]}")

    if 0 in frames:
        measured = frames[0]["cycles"]
        print(f"3840x2160 frame: measured {measured}, projected {projection}, difference {measured - projection}, "
              f"limit {FRAME_LIMIT}")
        if measured != projection:
            messages.append(f"measured frame time {measured} differs from the projection {projection} "
                            f"by {measured - projection}")
        if measured > FRAME_LIMIT:
            messages.append(f"measured frame time {measured} is above {FRAME_LIMIT}")
    return messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "verif" / "uhd_frame")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--no-overflow", action="store_true", help="skip the overflow frame and the frame after it")
    parser.add_argument("--self-test", action="store_true",
                        help="leave a one-cycle gap in the samples every 1,000,000 beats, which must fail")
    arguments = parser.parse_args()
    started = time.time()

    if arguments.self_test:
        arguments.no_overflow = True
        arguments.build = arguments.build / "self_test"
        messages = check(arguments, 1000000)
        for message in messages:
            print(f"uhd_frame: self-test: {message}")
        print(f"run time {time.time() - started:.0f} s")
        if len(messages) == 1 and "differs from the projection" in messages[0]:
            print("uhd_frame: self-test PASS, the frame with source gaps failed as it should")
            return 0
        print("uhd_frame: FAIL: self-test: expected exactly one failure, the frame time against the projection")
        return 1

    messages = check(arguments, 0)
    print(f"run time {time.time() - started:.0f} s")
    for message in messages:
        print(f"uhd_frame: FAIL: {message}")
    if messages:
        return 1
    print("uhd_frame: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
