# openroad -python -exit scripts/check_views.py --views DIR --results DIR --libraries-ss "LIBS" --libraries-ff "LIBS"

import argparse
import filecmp
import os
import re
import subprocess
import sys

import odb

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VIEWS_SDC = os.path.join(PROJECT, "constraints", "views.sdc")
DESIGN = "pamlico_cmp"
CORNERS = ("ss", "ff")
SIDES = ("max", "min")

# The views are timed on the same netlist and parasitics as flat timing, so they differ from it by the generator's
# outward rounding alone. 2 ps is a quarter of the hold uncertainty, so no model error that would take a visible
# share of the chip's hold margin passes.
TOLERANCE_PS = 2.0
# the specification's port load, as in func.sdc, and loads between two points of the tables that the generator
# did not time (35.5 and 71.7 fF lie off the loads that the generator's halving of an interval can reach in its
# passes)
LOAD_FF = 10.0
BETWEEN_LOADS_FF = (15.0, 25.0, 45.0, 35.5, 71.7)
OBSTRUCTION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


class ParseError(Exception):
    pass


# liberty as write_timing_model writes it, one statement a line

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []


LIBERTY_GROUP = re.compile(r"^(\w+)\s*\(([^(){}]*)\)\s*\{$")
LIBERTY_COMPLEX = re.compile(r"^(\w+)\s*\(([^(){}]*)\)\s*;$")
LIBERTY_SIMPLE = re.compile(r"^(\w+)\s*:\s*([^;{}]*?)\s*;?$")


def split_arguments(text):
    found = []
    for match in re.finditer(r'\s*("[^"]*"|[^,]+)\s*(?:,|$)', text.strip()):
        found.append(match.group(1).strip().strip('"'))
    return found


def parse_liberty(path):
    root = Group("file", [], 0)
    root.comments = []
    stack = [root]
    comment = None
    with open(path) as source:
        for number, text in enumerate(source, 1):
            line = text.strip()
            if comment is not None or line.startswith("/*"):
                comment = (comment or "") + " " + line
                if line.endswith("*/"):
                    root.comments.append(comment.strip()[2:-2].strip())
                    comment = None
                elif "*/" in line:
                    raise ParseError(f"{path}:{number}: text after a comment")
                continue
            if not line:
                continue
            if line == "}":
                if len(stack) == 1:
                    raise ParseError(f"{path}:{number}: unmatched }}")
                stack.pop()
                continue
            match = LIBERTY_GROUP.match(line)
            if match:
                group = Group(match.group(1), split_arguments(match.group(2)), number)
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            match = LIBERTY_COMPLEX.match(line)
            if match:
                stack[-1].complex.setdefault(match.group(1), []).append(split_arguments(match.group(2)))
                continue
            match = LIBERTY_SIMPLE.match(line)
            if match:
                if match.group(1) in stack[-1].attributes:
                    raise ParseError(f"{path}:{number}: {match.group(1)} given twice")
                stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
                continue
            raise ParseError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1 or comment is not None:
        raise ParseError(f"{path}: group from line {stack[-1].line} or a comment is not closed")
    return root


ARC_KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "output",
    "min_clock_tree_path": "tree_min",
    "max_clock_tree_path": "tree_max",
}
TABLE_EDGES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
    "rise_transition": None,
    "fall_transition": None,
}


def table(group, templates, where):
    values = numbers(only(group.complex.get("values"), f"{where} values"))
    if group.arguments == ["scalar"]:
        if len(values) != 1:
            raise ParseError(f"{where}: scalar with {len(values)} values")
        return None, values
    if group.arguments[0] not in templates:
        raise ParseError(f"{where}: unknown template {group.arguments}")
    index = numbers(group.complex.get("index_1", [templates[group.arguments[0]]])[0])
    if len(index) != len(values) or index != sorted(index):
        raise ParseError(f"{where}: index and values don't match")
    return index, values


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",")]


def only(items, where):
    if not items or len(items) != 1:
        raise ParseError(f"{where}: expected once, found {len(items or [])}")
    return items[0]


def interpolate(index, values, x):
    if index is None:
        return values[0]
    for i in range(1, len(index) - 1):
        if x <= index[i]:
            break
    else:
        i = len(index) - 1
    low, high = index[i - 1], index[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - low) / (high - low)


def early_above_late(early, late):
    """Whether an early table stands above its late table anywhere between their first and last index points.
    The tables may have indexes of their own (the generator adds guard points), and both are straight between
    their points, so comparing them at every point of either index is exact."""
    (early_index, early_values), (late_index, late_values) = early, late
    if early_index is None or late_index is None:
        return early_index != late_index or early_values[0] > late_values[0]
    low = max(early_index[0], late_index[0])
    high = min(early_index[-1], late_index[-1])
    if (early_index[0], early_index[-1]) != (late_index[0], late_index[-1]):
        return True
    points = sorted(x for x in set(early_index) | set(late_index) if low <= x <= high)
    return any(interpolate(early_index, early_values, x) > interpolate(late_index, late_values, x) + 1e-9
               for x in points)


def read_liberty_model(path):
    root = parse_liberty(path)
    library = only([group for group in root.groups if group.kind == "library"], f"{path} library")
    if len(root.groups) != 1 or root.attributes or root.complex:
        raise ParseError(f"{path}: more than one library")
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ParseError(f"{path}: units are not ps and fF")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            if group.attributes.get("variable_1") != "total_output_net_capacitance" or "variable_2" in group.attributes:
                raise ParseError(f"{path}:{group.line}: template on other than the output load")
            templates[group.arguments[0]] = only(group.complex.get("index_1"), f"{path}:{group.line}")
        elif group.kind not in ("type", "cell"):
            raise ParseError(f"{path}:{group.line}: unexpected group {group.kind}")
    cell = only([group for group in library.groups if group.kind == "cell"], f"{path} cell")
    if cell.arguments != [DESIGN]:
        raise ParseError(f"{path}: cell {cell.arguments}")

    pins = {}
    buses = {}
    arcs = {}
    supplies = {}

    def add_pin(group):
        name = group.arguments[0]
        where = f"{path}:{group.line}"
        if name in pins:
            raise ParseError(f"{where}: pin {name} given twice")
        pins[name] = {"direction": group.attributes.get("direction"), "clock": group.attributes.get("clock") == "true"}
        for timing in group.groups:
            if timing.kind != "timing":
                raise ParseError(f"{path}:{timing.line}: unexpected group {timing.kind} in pin {name}")
            kind = ARC_KINDS.get(timing.attributes.get("timing_type"))
            if kind is None:
                raise ParseError(f"{path}:{timing.line}: timing type {timing.attributes.get('timing_type')} not handled")
            related = timing.attributes.get("related_pin", name if kind.startswith("tree") else None)
            if related is None:
                raise ParseError(f"{path}:{timing.line}: no related pin")
            for model in timing.groups:
                if model.kind not in TABLE_EDGES:
                    raise ParseError(f"{path}:{model.line}: unexpected group {model.kind}")
                edge = TABLE_EDGES[model.kind]
                if edge is None:
                    continue
                key = (kind, name, related, edge)
                if key in arcs:
                    raise ParseError(f"{path}:{model.line}: arc {key} given twice")
                arcs[key] = table(model, templates, f"{path}:{model.line}")

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "pg_pin":
            supplies[group.arguments[0]] = group.attributes.get("pg_type")
        elif group.kind == "bus":
            members = []
            for member in group.groups:
                if member.kind != "pin":
                    raise ParseError(f"{path}:{member.line}: unexpected group {member.kind} in bus")
                add_pin(member)
                members.append(member.arguments[0])
            buses[group.arguments[0]] = (group.attributes.get("direction"), members)
        else:
            raise ParseError(f"{path}:{group.line}: unexpected group {group.kind} in cell")
    return {"pins": pins, "buses": buses, "arcs": arcs, "supplies": supplies, "comments": root.comments,
            "name": library.arguments[0]}


# lef abstract

def parse_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    units = None
    context = ["top"]
    pin = None
    layer = None
    with open(path) as source:
        for number, text in enumerate(source, 1):
            words = text.split()
            if not words:
                continue
            where = f"{path}:{number}"
            state = context[-1]
            statement = words[0]
            if statement == "END":
                if len(words) == 1 and state in ("port", "obs"):
                    context.pop()
                elif state == "units" and words[1:] == ["UNITS"]:
                    context.pop()
                elif state == "pin" and words[1:] == [pin]:
                    context.pop()
                elif state == "macro" and words[1:] == [macro["name"]]:
                    context.pop()
                elif state == "top" and words[1:] == ["LIBRARY"]:
                    context.pop()
                else:
                    raise ParseError(f"{where}: unexpected {text.strip()}")
                layer = None
                continue
            if words[-1] != ";" and statement not in ("UNITS", "PORT", "OBS") and not (
                    statement in ("MACRO", "PIN") and len(words) == 2):
                raise ParseError(f"{where}: unparsed line: {text.strip()}")
            if state == "top" and statement in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if state == "top" and statement == "UNITS":
                context.append("units")
            elif state == "units" and words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif state == "top" and statement == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: second macro")
                macro = {"name": words[1]}
                context.append("macro")
            elif state == "macro" and statement in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
                macro[statement] = words[1:-1]
            elif state == "macro" and statement == "SIZE" and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif state == "macro" and statement == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ParseError(f"{where}: pin {pin} given twice")
                pins[pin] = {"shapes": set()}
                context.append("pin")
            elif state == "pin" and statement in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][statement] = words[1]
            elif state == "pin" and statement == "PORT":
                context.append("port")
            elif state == "macro" and statement == "OBS":
                context.append("obs")
            elif state in ("port", "obs") and statement == "LAYER":
                layer = words[1]
            elif state in ("port", "obs") and statement == "RECT" and layer and len(words) == 6:
                rectangle = tuple(float(word) for word in words[1:5])
                if state == "port":
                    pins[pin]["shapes"].add((layer, rectangle))
                else:
                    obstructions.setdefault(layer, []).append(rectangle)
            else:
                raise ParseError(f"{where}: unparsed line: {text.strip()}")
    if context or macro is None or units is None or "size" not in macro:
        raise ParseError(f"{path}: incomplete (open {context}, units {units})")
    return macro, pins, obstructions, units


# database

def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    found = {"dbu": dbu, "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()), "pins": pins}
    odb.dbDatabase.destroy(database)
    return found


def netlist_ports(path):
    with open(path) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + DESIGN + r"\s*\(([^;]*)\);", text)
    if not header:
        raise ParseError(f"{path}: no module {DESIGN}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    for name in names:
        match = re.search(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?" + re.escape(name) + r"\s*;", body, re.M)
        if not match:
            raise ParseError(f"{path}: no declaration of port {name}")
        direction = match.group(1)
        if match.group(2) is None:
            ports[name] = direction
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# timing in OpenSTA, the same figures from the flat netlist and from the model in a one-instance wrapper

FIGURES_TCL = r"""
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup and hold of each input and clock to output of each output, against each clock at time 0 on its pin
proc write_port_figures {path {outputs_only 0}} {
  set out [open $path w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports && !$outputs_only} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock $inputs
    }
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach edge {rise fall} {
        set slack [worst_slack -${edge}_from $port -to $clock -path_delay max]
        if {$slack ne ""} {
          puts $out "setup [get_full_name $port] $name $edge [expr {$period - $slack}]"
        }
        set slack [worst_slack -${edge}_from $port -to $clock -path_delay min]
        if {$slack ne ""} {
          puts $out "hold [get_full_name $port] $name $edge [expr {-$slack}]"
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        set slack [worst_slack -from $clock -${edge}_to $port -path_delay max]
        if {$slack ne ""} {
          puts $out "output_max [get_full_name $port] $name $edge [expr {$period - $slack}]"
        }
        set slack [worst_slack -from $clock -${edge}_to $port -path_delay min]
        if {$slack ne ""} {
          puts $out "output_min [get_full_name $port] $name $edge $slack"
        }
      }
    }
    if {[llength $inputs]} {
      unset_input_delay -clock $clock $inputs
    }
    unset_output_delay -clock $clock $outputs
  }
  close $out
  puts "figures written"
}

# the slowest edge at an input or clock pin, which the models take as ideal
proc report_input_slew {} {
  set slowest 0.0
  foreach port [all_inputs] {
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      set slowest [expr {max($slowest, [get_property $port $property])}]
    }
  }
  puts "input slew $slowest"
}
"""


def run_sta(script_path, body, log_path):
    with open(script_path, "w") as script:
        script.write(FIGURES_TCL + body)
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script_path],
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "figures written" not in text or re.search(r"^Error", text, re.M):
        raise RuntimeError(f"sta failed on {script_path} (exit {result.returncode}), see {log_path}")
    return text


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 5:
                raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
            key = tuple(words[:4])
            if key in figures:
                raise ParseError(f"{path}:{number}: {key} given twice")
            figures[key] = float(words[4])
    return figures


def wrapper_verilog(path, pins, buses):
    members = {member for _, names in buses.values() for member in names}
    lines = []
    names = []
    for name, (direction, bits) in sorted(buses.items()):
        indices = [int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits]
        lines.append(f"  {direction} [{max(indices)}:{min(indices)}] {name};")
        names.append(name)
    for name, pin in sorted(pins.items()):
        if name not in members:
            lines.append(f"  {pin['direction']} {name};")
            names.append(name)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(path, "w") as out:
        out.write(f"module views_wrapper ({', '.join(names)});\n" + "\n".join(lines) +
                  f"\n  {DESIGN} model (\n    {connections}\n  );\nendmodule\n")


def check_corner(corner, arguments, work, models):
    libraries = getattr(arguments, f"libraries_{corner}").split()
    if not libraries:
        raise RuntimeError(f"no libraries given for {corner}")
    views = arguments.views
    spef = os.path.join(views, f"{DESIGN}_{corner}.spef")
    late = models["max"]
    early = models["min"]

    flat_figures = os.path.join(work, f"flat_{corner}.txt")
    flat_between = {load: os.path.join(work, f"flat_{corner}_{load:g}fF.txt") for load in BETWEEN_LOADS_FF}
    model_figures = os.path.join(work, f"model_{corner}.txt")
    model_between = {load: os.path.join(work, f"model_{corner}_{load:g}fF.txt") for load in BETWEEN_LOADS_FF}

    # a load set after read_spef is timed with the reduced networks of the old one, so flat timing reads it again
    def between_loads(files, reread):
        spef_read = f"read_spef {spef}\n" if reread else ""
        return "".join(f"set_load {load} [all_outputs]\n{spef_read}write_port_figures {path} 1\n"
                       for load, path in files.items())

    reads = "".join(f"read_liberty {library}\n" for library in libraries)
    flat_text = run_sta(os.path.join(work, f"flat_{corner}.tcl"), f"""
{reads}read_verilog {os.path.join(views, DESIGN + '.v')}
link_design {DESIGN}
read_sdc {VIEWS_SDC}
set_load {LOAD_FF} [all_outputs]
read_spef {spef}
report_parasitic_annotation
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
foreach line [split $annotation "\n"] {{
  set name [string trim $line]
  if {{$name ne "" && ![string match "Found *" $name]}} {{
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set pins [expr {{$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net]]}}]
    puts "unannotated $name $pins"
  }}
}}
write_port_figures {flat_figures}
report_input_slew
{between_loads(flat_between, True)}""", os.path.join(work, f"flat_{corner}.log"))
    # a driver without a net (the tree's dummy loads) has nothing to annotate
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", flat_text, re.M)
    listed = re.findall(r"^unannotated (\S+) (\d+)$", flat_text, re.M)
    loaded = [name for name, pins in listed if int(pins) > 1]
    report(f"{corner}:parasitics",
           len(counts) == 2 and counts[0][0] == str(len(listed)) and counts[1][0] == "0" and not loaded,
           f"{os.path.basename(spef)} on the netlist: {counts[0][0] if counts else '?'} drivers unannotated, "
           f"{len(listed) - len(loaded)} of them with no net, {len(loaded)} with loads {loaded[:4]}")

    # the pair as a chip reads it, the max library for late timing and the min library for early timing
    wrapper = os.path.join(work, f"wrapper_{corner}.v")
    wrapper_verilog(wrapper, late["pins"], late["buses"])
    model_text = run_sta(os.path.join(work, f"model_{corner}.tcl"), f"""
read_liberty -max {late["path"]}
read_liberty -min {early["path"]}
read_verilog {wrapper}
link_design views_wrapper
read_sdc {VIEWS_SDC}
set_load {LOAD_FF} [all_outputs]
write_port_figures {model_figures}
report_input_slew
{between_loads(model_between, False)}""", os.path.join(work, f"model_{corner}.log"))

    # the models' stated condition: an ideal edge at every input and clock pin, in both timings
    slews = [re.findall(r"^input slew (\S+)$", text, re.M) for text in (flat_text, model_text)]
    shown = [found[0] if len(found) == 1 else "not reported" for found in slews]
    report(f"{corner}:input_edges", all(len(found) == 1 and float(found[0]) == 0.0 for found in slews),
           f"slowest transition at an input or clock pin {shown[0]} ps flat and {shown[1]} ps through the model, "
           f"where the models assume an ideal edge")

    flat = read_figures(flat_figures)
    model = read_figures(model_figures)

    # each figure as timed through the pair, against the library that must have given it
    sources = {"setup": (late, "setup"), "hold": (early, "hold"), "output_max": (late, "output"),
               "output_min": (early, "output")}
    listed = {key for key in late["arcs"] if key[0] in ("setup", "hold", "output")}
    read = {(sources[key[0]][1],) + key[1:] for key in model}
    report(f"{corner}:liberty_read", listed == read,
           f"{len(listed)} arcs in each file, {len(read)} timed through the pair; "
           f"only in the files {sorted(listed - read)[:4]}, only timed {sorted(read - listed)[:4]}")
    misread = []
    for key, value in model.items():
        library, kind = sources[key[0]]
        index, values = library["arcs"].get((kind,) + key[1:], (None, [float("nan")]))
        expected = interpolate(index, values, LOAD_FF)
        if not abs(expected - value) <= 0.01:
            misread.append(f"{key} {os.path.basename(library['path'])} {expected:.3f} ps, timed {value:.3f} ps")
    report(f"{corner}:min_max_read", not misread,
           f"setup and late clock to output timed from {os.path.basename(late['path'])}, hold and early clock to "
           f"output from {os.path.basename(early['path'])}; {len(misread)} differ {misread[:2]}")

    # every arc of flat timing is in the model and the other way round
    only_flat = sorted(set(flat) - set(model))
    only_model = sorted(set(model) - set(flat))
    report(f"{corner}:arcs", not only_flat and not only_model,
           f"{len(flat)} flat, {len(model)} from the model; missing from the model {len(only_flat)} "
           f"{only_flat[:4]}, not in flat timing {len(only_model)} {only_model[:4]}")

    # A late figure (setup, hold, late clock to output) may lie above flat timing and an early one (early clock to
    # output) below it, by the tolerance at most, and neither on the optimistic side by any amount.
    # the same for the outputs at loads between two points of the tables, which the timer interpolates
    names = {"setup": "setup", "hold": "hold", "output_max": "clock_to_output",
             "output_min": "clock_to_output_early"}
    for load in BETWEEN_LOADS_FF:
        between = f"_at_{load:g}fF"
        flat.update({(key[0] + between,) + key[1:]: value for key, value in read_figures(flat_between[load]).items()})
        model.update({(key[0] + between,) + key[1:]: value
                      for key, value in read_figures(model_between[load]).items()})
        for kind in ("output_max", "output_min"):
            names[kind + between] = names[kind] + between
    for kind in names:
        keys = sorted(key for key in flat if key[0] == kind and key in model)
        if not keys:
            report(f"{corner}:{names[kind]}", False, "nothing to compare")
            continue
        sign = -1.0 if kind.startswith("output_min") else 1.0
        margins = [(sign * (model[key] - flat[key]), key) for key in keys]
        signed = [model[key] - flat[key] for key in keys]
        optimistic = [key for margin, key in margins if margin < 0.0]
        loose = [key for margin, key in margins if margin > TOLERANCE_PS]
        worst = min(margins)[1] if optimistic else max(margins)[1]
        values = [flat[key] for key in keys]
        report(f"{corner}:{names[kind]}", not optimistic and not loose,
               f"{len(keys)} arcs, flat {min(values):.1f} to {max(values):.1f} ps, model minus flat "
               f"{min(signed):+.3f} to {max(signed):+.3f} ps ({'early' if sign < 0 else 'late'}: allowed "
               f"{'-' if sign < 0 else '+'}{TOLERANCE_PS} to 0), worst at {' '.join(worst[1:])} "
               f"(model {model[worst]:.2f}, flat {flat[worst]:.2f}), {len(optimistic)} optimistic, "
               f"{len(loose)} beyond {TOLERANCE_PS} ps")

    tree = {key: values[0] for key, (index, values) in late["arcs"].items() if key[0].startswith("tree")}
    for key in sorted(tree):
        print(f"NOTE {corner}: {key[0]} {key[1]} {key[3]} {tree[key]:.1f} ps (insertion delay, not compared)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--libraries-ss", required=True)
    parser.add_argument("--libraries-ff", required=True)
    arguments = parser.parse_args(sys.argv[1:])
    views = arguments.views
    work = os.path.join(views, "logs", "check")
    os.makedirs(work, exist_ok=True)

    # files
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}_{corner}_{side}.lib" for corner in CORNERS for side in SIDES]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))]
    report("files", not missing, f"{len(names) - len(missing)} of {len(names)} views present, missing {missing}")
    if missing:
        return
    copies = {
        f"{DESIGN}.gds": os.path.join(arguments.results, "6_final.gds"),
        f"{DESIGN}.v": os.path.join(arguments.results, "6_final.v"),
        f"{DESIGN}_func.sdc": os.path.join(PROJECT, "constraints", "func.sdc"),
        f"{DESIGN}_shift.sdc": os.path.join(PROJECT, "constraints", "shift.sdc"),
    }
    for name, origin in copies.items():
        report(f"copy:{name}", filecmp.cmp(os.path.join(views, name), origin, shallow=False),
               f"same bytes as {origin}")
    for corner in CORNERS:
        with open(os.path.join(views, f"{DESIGN}_{corner}.spef")) as spef:
            head = spef.read(4096)
        report(f"{corner}:spef_design", f'*DESIGN "{DESIGN}"' in head, f"{DESIGN}_{corner}.spef names the design")

    # ports of every view against the database
    database = read_database(os.path.join(arguments.results, "6_final.odb"))
    dbu = database["dbu"]
    signals = {name: pin for name, pin in database["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in database["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    netlist = netlist_ports(os.path.join(views, f"{DESIGN}.v"))
    report("netlist:ports", netlist == {name: pin["direction"].lower() for name, pin in signals.items()},
           f"{len(netlist)} ports in the netlist, {len(signals)} signal pins in the database")

    macro, lef_pins, obstructions, units = parse_lef(os.path.join(views, f"{DESIGN}.lef"))

    def lef_shapes(shapes):
        return {(layer, tuple(round(value * dbu) for value in rectangle)) for layer, rectangle in shapes}

    x0, y0, x1, y1 = database["die"]
    size = tuple(round(value * dbu) for value in macro["size"])
    report("lef:size", (x0, y0) == (0, 0) and size == (x1 - x0, y1 - y0) and macro.get("ORIGIN", ["0", "0"]) == ["0", "0"],
           f"SIZE {macro['size'][0]} BY {macro['size'][1]}, die {(x1 - x0) / dbu} by {(y1 - y0) / dbu} um from "
           f"({x0 / dbu}, {y0 / dbu})")
    report("lef:name", macro["name"] == DESIGN and macro.get("CLASS") == ["BLOCK"], f"MACRO {macro['name']} CLASS {macro.get('CLASS')}")
    report("lef:pin_names", set(lef_pins) == set(database["pins"]),
           f"{len(lef_pins)} pins in the LEF, {len(database['pins'])} in the database; only in the LEF "
           f"{sorted(set(lef_pins) - set(database['pins']))[:4]}, only in the database "
           f"{sorted(set(database['pins']) - set(lef_pins))[:4]}")
    wrong = []
    layers = {}
    for name, pin in database["pins"].items():
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            continue
        shapes = lef_shapes(lef_pin["shapes"])
        if (shapes != pin["shapes"] or lef_pin.get("DIRECTION") != pin["direction"]
                or lef_pin.get("USE") != pin["use"]):
            wrong.append(name)
        for layer, _ in shapes:
            layers.setdefault(layer, set()).add(name)
    report("lef:pins", not wrong,
           f"direction, use, layer and rectangles against the database's pins; differing {len(wrong)} {wrong[:4]}; "
           f"pins by layer {', '.join(f'{layer} {len(names)}' for layer, names in sorted(layers.items()))}")
    sides = {}
    for name in signals:
        for layer, (left, bottom, right, top) in lef_shapes(lef_pins.get(name, {"shapes": set()})["shapes"]):
            side = ("west" if left == x0 else "east" if right == x1 else "south" if bottom == y0
                    else "north" if top == y1 else "inside")
            sides[side] = sides.get(side, 0) + 1
    report("lef:sides", "inside" not in sides, f"signal pin shapes in the LEF by die edge {sides}")
    supply_layers = {layer for name in supplies for layer, _ in lef_shapes(lef_pins.get(name, {"shapes": set()})["shapes"])}
    report("lef:supplies", sorted(supplies) == ["VDD", "VSS"] and supply_layers == {SUPPLY_LAYER},
           f"supply pins {sorted(supplies)} on {sorted(supply_layers)}, "
           + ", ".join(f"{name} {len(supplies[name]['shapes'])} shapes" for name in sorted(supplies)))
    outline = (0.0, 0.0) + macro["size"]
    covered = [layer for layer in OBSTRUCTION_LAYERS if outline in obstructions.get(layer, [])]
    report("lef:obstructions", covered == OBSTRUCTION_LAYERS,
           f"whole outline obstructed on {', '.join(covered)}; obstructions also on "
           f"{', '.join(layer for layer in obstructions if layer not in OBSTRUCTION_LAYERS)}")

    for corner in CORNERS:
        models = {}
        for side in SIDES:
            path = os.path.join(views, f"{DESIGN}_{corner}_{side}.lib")
            models[side] = read_liberty_model(path)
            models[side]["path"] = path
        late = models["max"]
        early = models["min"]
        names = {side: os.path.basename(models[side]["path"]) for side in SIDES}
        generated = [names[side] for side in SIDES if models[side]["name"] == f"{DESIGN}_{corner}_{side}"
                     and any(comment.startswith("Generated by ") for comment in models[side]["comments"])]
        report(f"{corner}:generated", len(generated) == len(SIDES),
               f"library name and generator's note in {generated} of {list(names.values())}")

        # the liberty gives the supply pins as pg_pin and times no signal pin against them
        expected = {name: pin["direction"].lower() for name, pin in signals.items()}
        kinds = {name: "primary_power" if pin["use"] == "POWER" else "primary_ground" for name, pin in supplies.items()}
        for side in SIDES:
            pins = models[side]["pins"]
            report(f"{corner}:{side}:liberty_pins",
                   {name: pin["direction"] for name, pin in pins.items()} == expected
                   and models[side]["supplies"] == kinds,
                   f"{len(pins)} signal pins and supplies {models[side]['supplies']} in {names[side]}, "
                   f"{len(signals)} signal and {len(supplies)} supply pins in the database")
            clocks = sorted(name for name, pin in pins.items() if pin["clock"])
            report(f"{corner}:{side}:liberty_clocks", clocks == ["cfg_clk", "clk"], f"clock pins {clocks}")

        # one cell in two files: the same arcs, the same checks and insertion delay, and no early table above its late one
        constraint_keys = [key for key in late["arcs"] if key[0] != "output"]
        differing = [key for key in constraint_keys if early["arcs"].get(key) != late["arcs"][key]]
        crossed = [key for key, table in early["arcs"].items() if key[0] == "output" and key in late["arcs"]
                   and early_above_late(table, late["arcs"][key])]
        report(f"{corner}:min_max_pair",
               set(early["arcs"]) == set(late["arcs"]) and early["buses"] == late["buses"] and not differing
               and not crossed,
               f"{len(late['arcs'])} and {len(early['arcs'])} arcs; checks and insertion delay differing at "
               f"{len(differing)} {differing[:2]}; early clock-to-output tables above late ones {len(crossed)} "
               f"{crossed[:2]}")
        check_corner(corner, arguments, work, models)


try:
    main()
except (ParseError, RuntimeError, OSError, ValueError, KeyError, IndexError) as error:
    report("run", False, str(error))
print(f"check_views: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
