#!/usr/bin/env python3
"""Writes the cells and nets of one module of a Yosys netlist as Tcl lists for an ECO session.

The lists name every cell and internal net under the module's instance path, with the module's ports marked as
port:NAME, so that the ECO connects them to nets of the routed database.
"""
import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def module_text(netlist, prefix):
    start = re.search(r"^module\s+\\?(" + re.escape(prefix) + r"\S*)\s*\(", netlist, re.M)
    if not start:
        raise SystemExit(f"module {prefix} not found")
    end = netlist.find("\nendmodule", start.end())
    if end < 0:
        raise SystemExit(f"module {prefix} has no end")
    return start.group(1), netlist[start.end():end]


def bits(declaration):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration)
    if not match:
        return [plain(declaration)]
    high, low, name = int(match.group(1)), int(match.group(2)), plain(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse(body):
    ports = set()
    for kind, declaration in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        ports.update(bits(declaration))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+([^=]+?)\s*=\s*([^;]+?)\s*;", body, re.M):
        aliases[plain(left)] = plain(right)
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+" + IDENTIFIER + r"\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = [(pin, plain(net)) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)]
        cells.append((plain(name), master, connections))
    return ports, aliases, cells


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def resolve(net, aliases, ports):
    group = {net}
    changed = True
    while changed:
        changed = False
        for left, right in aliases.items():
            if (left in group) != (right in group):
                group.update((left, right))
                changed = True
    named = sorted(member for member in group if member in ports)
    return named[0] if named else min(group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("module", help="module name as synthesis wrote it, or its start")
    parser.add_argument("path", help="instance path of the module in the flat database, such as ingest/stalls")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    name, body = module_text(args.netlist.read_text(), args.module)
    ports, aliases, cells = parse(body)
    if not cells:
        raise SystemExit(f"module {name} holds no cells")

    lines = [f"# cells of {name}, written by eco/module_cells.py from {args.netlist.name}",
             "set module_cells {"]
    for cell, master, connections in cells:
        pins = []
        for pin, net in connections:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                raise SystemExit(f"{cell}.{pin} is tied to a constant ({net}), which the ECO does not place")
            net = resolve(net, aliases, ports)
            pins.append(f"{pin} port:{net}" if net in ports else f"{pin} {{{args.path}/{database_name(net)}}}")
        lines.append(f"  {{{{{args.path}/{database_name(cell)}}} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{name}: {len(cells)} cells, {len(ports)} port bits", file=sys.stderr)


if __name__ == "__main__":
    main()
