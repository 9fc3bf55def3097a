#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/pamlico_cmp/base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
KIT_MODELS = [
    PLATFORM / "verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    PLATFORM / "verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    PLATFORM / "verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    PLATFORM / "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SEQUENTIAL_LIBERTY = PLATFORM / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
BANK_MODEL = PROJECT / "rtl/model/fakeram7_64x256.sv"
TOP = "pamlico_cmp"
PERIOD_NS = 10.0
THREADS = 4

# the kit's ICG model is built on a UDP latch, which Verilator does not take; this is the same latch and AND
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


def run(command, log_path, timeout, cwd):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log_path})\n  " + "\n  ".join(tail))
    return time.monotonic() - start


def read_chain_map(path):
    if not path.is_file():
        raise Failure(f"no chain map at {path}")
    text = path.read_text()
    # odb names carry a backslash before bus brackets, and the map writer copies it unescaped
    text = re.sub(r"(?<!\\)\\([\[\]])", r"\\\\\1", text)
    try:
        chains = json.loads(text)["chains"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Failure(f"chain map {path} does not parse: {error}")
    if not chains:
        raise Failure(f"chain map {path} holds no chains")
    for position, chain in enumerate(sorted(chains, key=lambda entry: entry.get("index", -1))):
        if chain.get("index") != position:
            raise Failure(f"chain map {path}: chain {position} is missing")
        for key in ("clock", "scan_in", "scan_out", "flops"):
            if key not in chain:
                raise Failure(f"chain map {path}: chain {position} has no {key}")
        if not chain["flops"]:
            raise Failure(f"chain map {path}: chain {position} is empty")
        chain["flops"] = [re.sub(r"\\(.)", r"\1", name) for name in chain["flops"]]
    return sorted(chains, key=lambda entry: entry["index"])


def write_netlist(database, build):
    script = build / "write_netlist.tcl"
    netlist = build / "netlist.v"
    if netlist.exists():
        netlist.unlink()
    script.write_text(f"""read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] in $physical}} {{
    incr left_out
  }}
}}
puts "physical-only instances left out: $left_out"
write_verilog -remove_cells $physical {netlist}
""")
    seconds = run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(script)],
                  build / "write_netlist.log", 600, build)
    if not netlist.is_file():
        raise Failure("openroad wrote no netlist")
    return netlist, seconds


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def reference(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name


def read_netlist(path):
    text = path.read_text()
    if re.search(r"(?m)^ (TAPCELL|FILLER|DECAP)\w* ", text):
        raise Failure(f"{path} still holds physical-only cells")
    header = re.search(rf"(?s)module {TOP} \((.*?)\);(.*?)\n\n", text)
    if not header:
        raise Failure(f"{path} has no module {TOP}")
    ports = {}
    for direction, width, names in re.findall(r"(?m)^ (input|output)\s+(\[\d+:\d+\])?\s*(.*?);", header.group(2)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    flops = {}
    for match in re.finditer(r"(?ms)^ (SDFH\w+) (\\\S+ |\S+) \((.*?)\);$", text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        flops[unescape(match.group(2))] = (match.start(3), match.end(3), pins)
    return text, ports, flops


def port_bits(ports, name):
    direction, width = ports.get(name, (None, None))
    if direction is None:
        return 0
    if not width:
        return 1
    high, low = (int(value) for value in width[1:-1].split(":"))
    return abs(high - low) + 1


def check_map(chains, ports, flops):
    problems = []
    seen = {}
    for chain in chains:
        index = chain["index"]
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", chain[key]).groups()
            if ports.get(bus, (None,))[0] != direction or int(bit) >= port_bits(ports, bus):
                problems.append(f"chain {index}: {chain[key]} is not a port of {TOP}")
        if ports.get(chain["clock"], (None,))[0] != "input":
            problems.append(f"chain {index}: clock {chain['clock']} is not an input of {TOP}")
        for name in chain["flops"]:
            if name not in flops:
                problems.append(f"chain {index}: {name} is not a scan flip-flop of the netlist")
            elif name in seen:
                problems.append(f"chain {index}: {name} is also in chain {seen[name]}")
            seen[name] = index
    unmapped = [name for name in flops if name not in seen]
    if unmapped:
        problems.append(f"{len(unmapped)} scan flip-flops are in no chain, first {unmapped[0]}")
    if port_bits(ports, "scan_in") != len(chains) or port_bits(ports, "scan_out") != len(chains):
        problems.append(f"the netlist has {port_bits(ports, 'scan_in')} scan inputs, the map {len(chains)} chains")
    if problems:
        raise Failure("chain map does not match the netlist:\n  " + "\n  ".join(problems[:20]))


def simulation_netlist(text, flops, cut, chains):
    if cut:
        chain, position = cut
        name = chains[chain]["flops"][position]
        start, end, pins = flops[name]
        body = text[start:end]
        edited = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
        text = text[:start] + edited + text[end:]
        print(f"cut: SI of {name} (chain {chain} position {position}) tied low, was {pins['SI']}")
    # every threshold flavour shares the RVT models, which have the same function
    return re.sub(r"(?m)^ (\w+?)_ASAP7_75t_(?:SL|L|R) ", r" \1_ASAP7_75t_R ", text)


def write_models(build, netlist_text):
    if not SEQUENTIAL_LIBERTY.is_file():
        raise Failure(f"no Liberty at {SEQUENTIAL_LIBERTY}")
    models = build / "sequential_models.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {SEQUENTIAL_LIBERTY}; write_verilog -noattr {models}"],
        build / "sequential_models.log", 300, build)
    gates = sorted(set(re.findall(r"(?m)^ (ICG\w+_ASAP7_75t_R) ", netlist_text)))
    clock_gates = build / "clock_gate_models.v"
    clock_gates.write_text("".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
    return [models, clock_gates]


def write_testbench(build, chains, ports, edges, snapshots, pattern_file, log_file):
    count = len(chains)
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        lines.append(f"  logic {clock} = 0;")
    lines += [
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] pattern [0:{edges}];",
        "  int finished = 0;",
        "  int log;",
        "",
    ]

    # each clock a quarter period after the one before, so that no two edges meet
    for position, clock in enumerate(clocks):
        offset = position * PERIOD_NS / 4
        lines += [f"  initial begin",
                  f"    #{offset + PERIOD_NS / 2};",
                  f"    forever begin",
                  f"      {clock} = 1;",
                  f"      #{PERIOD_NS / 2};",
                  f"      {clock} = 0;",
                  f"      #{PERIOD_NS / 2};",
                  f"    end",
                  f"  end", ""]

    # every other input low, which also holds both resets asserted
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {TOP} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    for chain in chains:
        references = ", ".join(f"dut.{reference(name)}.QN" for name in reversed(chain["flops"]))
        lines.append(f"  wire [{len(chain['flops']) - 1}:0] chain_{chain['index']} = {{{references}}};")
    lines.append("")

    lines += ["  initial begin",
              f"    log = $fopen(\"{log_file}\", \"w\");",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              "  end", ""]
    for clock in clocks:
        members = [chain["index"] for chain in chains if chain["clock"] == clock]
        lines += ["  initial begin",
                  "    #0.1;"]
        lines += [f"    scan_in[{index}] = pattern[0][{index}];" for index in members]
        lines += [f"    for (int shift = 1; shift <= {edges}; shift++) begin",
                  f"      @(negedge {clock});",
                  f"      $fwrite(log, \"out {clock} %0d %b\\n\", shift, scan_out);",
                  f"      if (shift > {edges - snapshots}) begin"]
        lines += [f"        $fwrite(log, \"qn {index} %0d %b\\n\", shift, chain_{index});" for index in members]
        lines += ["      end"]
        lines += [f"      scan_in[{index}] = pattern[shift][{index}];" for index in members]
        lines += ["    end",
                  "    finished++;",
                  "  end", ""]
    lines += ["  initial begin",
              f"    wait (finished == {len(clocks)});",
              "    $fclose(log);",
              "    $finish;",
              "  end", "",
              "  initial begin",
              f"    #{(edges + 10) * PERIOD_NS};",
              "    $fatal(1, \"shift did not finish\");",
              "  end", "",
              "endmodule", ""]
    testbench = build / "scan_shift_tb.sv"
    testbench.write_text("\n".join(lines))
    return testbench


# Verilator settles every clock buffer and gate before it updates the flip-flops of an edge, so the zero-delay
# clock tree cannot race the scan data. The kit's UDP flip-flops under Icarus have no such order and do race.
def compile_and_run(build, sources, timeout):
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "--flatten", "-j", str(THREADS),
               "--top-module", "scan_shift_tb", "--timescale", "1ns/10ps", "-Mdir", str(objects),
               "-Wno-fatal", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
               # the C++ of a flat netlist is large and runs once, so it is built without optimization
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    compile_seconds = run(command + [str(source) for source in sources], build / "compile.log", timeout, build)
    run_seconds = run([str(objects / "Vscan_shift_tb")], build / "simulate.log", 300, build)
    return compile_seconds, run_seconds


def check(chains, patterns, log_file, edges, snapshots):
    outputs = {}
    states = {}
    for line in log_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "out":
            outputs[(fields[1], int(fields[2]))] = fields[3][::-1]
        elif fields[0] == "qn":
            states[(int(fields[1]), int(fields[2]))] = fields[3][::-1]
        else:
            raise Failure(f"unparsed line in {log_file}: {line}")

    results = []
    for chain in chains:
        index, clock, flops = chain["index"], chain["clock"], chain["flops"]
        length = len(flops)
        pattern = patterns[index]
        notes = []

        # scan_out after edge e carries the bit applied before edge e - length, inverted once per stage
        compared = 0
        first_bad = None
        for shift in range(length, edges + 1):
            word = outputs.get((clock, shift))
            if word is None:
                raise Failure(f"no scan_out sample of {clock} after edge {shift}")
            expected = pattern[shift - length] ^ (length & 1)
            compared += 1
            if word[index] != str(expected) and first_bad is None:
                first_bad = shift
        shift_ok = first_bad is None
        notes.append(f"shift {'ok' if shift_ok else f'bad from edge {first_bad}'} ({compared} bits out)")

        # flop i after edge e holds the bit applied before edge e - 1 - i, inverted i + 1 times
        bad = set()
        for shift in range(edges - snapshots + 1, edges + 1):
            state = states.get((index, shift))
            if state is None or len(state) != length:
                raise Failure(f"no state of chain {index} after edge {shift}")
            for position in range(length):
                if state[position] != str(pattern[shift - 1 - position] ^ ((position + 1) & 1)):
                    bad.add(position)
        order_ok = not bad
        notes.append("order ok" if order_ok else f"order bad at {len(bad)} flops from position {min(bad)}")
        results.append((index, shift_ok and order_ok, min(bad) if bad else None))
        print(f"chain {index:2d} {clock:8s} {length:5d} flops  {'PASS' if shift_ok and order_ok else 'FAIL'}  "
              + ", ".join(notes))
    return results


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb")
    parser.add_argument("--map", type=Path, help="chain map, by default scan_chains.json beside the input")
    parser.add_argument("--netlist", type=Path, help="use this netlist instead of writing one from the database")
    parser.add_argument("--build", type=Path, help="work folder under build/scan_sim")
    parser.add_argument("--cut", help="CHAIN:POSITION, tie that flop's SI low and expect the check to fail")
    parser.add_argument("--margin", type=int, default=64, help="edges shifted beyond the longest chain")
    parser.add_argument("--snapshots", type=int, default=32, help="edges at the end whose flop states are checked")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the compile")
    args = parser.parse_args()

    start = time.monotonic()
    cut = None
    if args.cut:
        match = re.fullmatch(r"(\d+):(\d+)", args.cut)
        if not match:
            print(f"FAIL --cut takes CHAIN:POSITION, not {args.cut}")
            return 1
        cut = (int(match.group(1)), int(match.group(2)))
    source = args.netlist or args.odb
    name = source.stem + (f"_cut_{cut[0]}_{cut[1]}" if cut else "")
    build = (args.build or PROJECT / "build/scan_sim" / name).resolve()
    build.mkdir(parents=True, exist_ok=True)
    map_path = args.map or source.parent / "scan_chains.json"

    try:
        for path in KIT_MODELS + [BANK_MODEL]:
            if not path.is_file():
                raise Failure(f"no model at {path}")
        chains = read_chain_map(map_path)
        if args.netlist:
            if not args.netlist.is_file():
                raise Failure(f"no netlist at {args.netlist}")
            netlist = args.netlist
            print(f"netlist {netlist}")
        else:
            if not args.odb.is_file():
                raise Failure(f"no database at {args.odb}")
            netlist, seconds = write_netlist(args.odb.resolve(), build)
            print(f"netlist {netlist} written from {args.odb} in {seconds:.0f} s")
        text, ports, flops = read_netlist(netlist)
        check_map(chains, ports, flops)
        if cut and not (cut[0] < len(chains) and cut[1] < len(chains[cut[0]]["flops"])):
            raise Failure(f"chain {cut[0]} has no position {cut[1]}")
        print(f"map {map_path}: {len(chains)} chains, {len(flops)} scan flip-flops")

        edited = build / "simulation_netlist.v"
        edited.write_text(simulation_netlist(text, flops, cut, chains))
        models = write_models(build, edited.read_text())

        edges = max(len(chain["flops"]) for chain in chains) + args.margin
        snapshots = min(args.snapshots, args.margin)
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(edges + 1)] for _ in chains]
        pattern_file = build / "pattern.mem"
        pattern_file.write_text("".join(
            "".join(str(patterns[index][shift]) for index in reversed(range(len(chains)))) + "\n"
            for shift in range(edges + 1)))
        log_file = build / "shift.log"
        if log_file.exists():
            log_file.unlink()
        testbench = write_testbench(build, chains, ports, edges, snapshots, pattern_file, log_file)

        sources = [testbench, edited, *models, BANK_MODEL, *KIT_MODELS]
        compile_seconds, run_seconds = compile_and_run(build, sources, args.timeout)
        print(f"verilator compile {compile_seconds:.0f} s, {edges} edges simulated in {run_seconds:.0f} s")
        if not log_file.is_file():
            raise Failure("the simulation wrote no log")
        results = check(chains, patterns, log_file, edges, snapshots)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    elapsed = time.monotonic() - start
    failed = [index for index, passed, _ in results if not passed]
    if cut:
        chain, position = cut
        detected = failed == [chain] and results[chain][2] == position
        verdict = "PASS" if detected else "FAIL"
        print(f"{verdict} cut at chain {chain} position {position} "
              f"{'detected' if detected else 'not found as expected'}: chains failing {failed or 'none'}, "
              f"first bad position {results[chain][2]} ({elapsed:.0f} s)")
        return 0 if detected else 1
    if failed:
        print(f"FAIL scan shift: chains {', '.join(map(str, failed))} of {len(chains)} failed ({elapsed:.0f} s)")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {len(flops)} flip-flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
