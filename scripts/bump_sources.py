#!/usr/bin/env python3
# python3 scripts/bump_sources.py > sources.toml

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# bump pattern in block coordinates
RAIL_PITCH_UM = 50.0
PAD_UM = 16.0
FIRST_BUMP_UM = {"VDD": (9.03, 10.08), "VSS": (34.03, 35.08)}
POINT_STEP_UM = 4.0


def core_area():
    text = (ROOT / "flow/config.mk").read_text()
    return [float(value) for value in re.search(r"export CORE_AREA\s*=\s*(.+)", text).group(1).split()]


def die_area():
    text = (ROOT / "flow/config.mk").read_text()
    return [float(value) for value in re.search(r"export DIE_AREA\s*=\s*(.+)", text).group(1).split()]


def m9_straps():
    text = (ROOT / "flow/pdn.tcl").read_text()
    line = re.search(r"add_pdn_stripe -grid core -layer M9 (.+)", text).group(1)
    option = dict(re.findall(r"-(\w+) ([0-9.]+)", line))
    return float(option["width"]), float(option["spacing"]), float(option["pitch"]), float(option["offset"])


# pdngen puts the ground strap of each pair at the offset and the power strap one width and spacing further on,
# as the floorplan database shows; the centres are what this returns
def strap_centres(net):
    width, spacing, pitch, offset = m9_straps()
    x_min, _, x_max, _ = core_area()
    first = x_min + offset + (width + spacing if net == "VDD" else 0.0)
    centres = []
    x = first
    while x + width / 2 <= x_max:
        centres.append(round(x, 3))
        x += pitch
    return centres


def bumps(net):
    _, _, die_x, die_y = die_area()
    x0, y0 = FIRST_BUMP_UM[net]
    found = []
    y = y0
    while y + PAD_UM / 2 <= die_y:
        x = x0
        while x + PAD_UM / 2 <= die_x:
            found.append((round(x, 3), round(y, 3)))
            x += RAIL_PITCH_UM
        y += RAIL_PITCH_UM
    return found


# every strap of the net under the pad, or the nearest one where the pad lies between two
def feed_points(net):
    width = m9_straps()[0]
    centres = strap_centres(net)
    points = []
    for x, y in bumps(net):
        under = [centre for centre in centres if abs(centre - x) < (PAD_UM + width) / 2]
        if not under:
            under = [min(centres, key=lambda centre: abs(centre - x))]
        steps = int(PAD_UM / POINT_STEP_UM)
        for centre in under:
            for step in range(steps + 1):
                points.append((centre, round(y - PAD_UM / 2 + step * POINT_STEP_UM, 3)))
    return points


for net in ("VDD", "VSS"):
    points = feed_points(net)
    print(f"sources.{net} = [")
    for x, y in points:
        print(f'  ["M9", {x:.2f}, {y:.2f}],')
    print("]")
