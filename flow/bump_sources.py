#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  Bump feed points of the top's supply grid
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Bump array
BUMP_PITCH_UM  = 50.0
RAIL_OFFSET_UM = 25.0
PAD_UM         = 16.0
RAILS          = ("VDD", "VSS")

# Grid layer under the pads
STRAP_LAYER = "M9"


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF special wiring
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise Fault(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    """Die box, and for each rail its wires as (layer, box), in DEF units."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Fault(f"{path} gives no UNITS or no rectangular DIEAREA")
    wires = {rail: [] for rail in RAILS}
    vias  = {rail: [] for rail in RAILS}
    for statement in section(text, "SPECIALNETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in RAILS:
            continue
        rail = head.group(1)
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            wires[rail].append((layer, box(int(x1), int(y1), int(x2), int(y2))))
        for route in re.split(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\b", statement)[1:]:
            read_route(route, wires[rail], vias[rail])
    return int(units.group(1)), tuple(int(value) for value in die.groups()), wires


def read_route(route, wires, vias):
    route = re.sub(r"\+\s*RECT\s+\S+\s*\([^)]*\)\s*\([^)]*\)", " ", route)
    route = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", route)
    route = re.sub(r"\+\s*(USE|WEIGHT|SOURCE|ORIGINAL|PATTERN|ESTCAP)\b.*", " ", route, flags=re.S)
    tokens = re.findall(r"\(|\)|[^\s()]+", route)
    if len(tokens) < 2:
        return
    layer, width, tokens = tokens[0], int(tokens[1]), tokens[2:]
    points, index = [], 0
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        else:
            if not points:
                raise Fault(f"a via {tokens[index]} on {layer} has no place")
            vias.append((tokens[index], *points[-1]))
            index += 1
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            wires.append((layer, box(x1 - half, y1, x2 + half, y2)))
        elif y1 == y2:
            wires.append((layer, box(x1, y1 - half, x2, y2 + half)))
        else:
            raise Fault(f"a {layer} wire from ({x1}, {y1}) to ({x2}, {y2}) is not straight")


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def inside(x, y, area):
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


# ----------------------------------------------------------------------------
# Bumps and their points
# ----------------------------------------------------------------------------

def bumps(die, units):
    """Bump centres of each rail, in rows BUMP_PITCH_UM apart with the rails alternating, centred on the die."""
    pitch, offset, pad = (round(value * units) for value in (BUMP_PITCH_UM, RAIL_OFFSET_UM, PAD_UM))
    width, height = die[2] - die[0], die[3] - die[1]
    columns = (width - pad) // offset + 1
    rows = (height - pad) // pitch + 1
    if columns < len(RAILS) or rows < 1:
        raise Fault("the die holds no bump of each rail")
    left = die[0] + (width - (columns - 1) * offset) // 2
    low = die[1] + (height - (rows - 1) * pitch) // 2
    centres = {rail: [] for rail in RAILS}
    for row in range(rows):
        for column in range(columns):
            centres[RAILS[column % len(RAILS)]].append((left + column * offset, low + row * pitch))
    return centres, columns, rows


def feed_points(rail, centre, pad, wires, units):
    """Points along each of the rail's M9 straps under one pad, a strap width apart.

    The pad joins the top metal over the whole of its opening, so a strap
    that crosses under it is fed along all of its length there. The points
    stand one strap width apart from one edge of the pad to the other, each
    on the strap's centre line."""
    x, y = centre
    area = (x - pad // 2, y - pad // 2, x + pad // 2, y + pad // 2)
    where = f"the {rail} bump at ({x / units:.3f}, {y / units:.3f})"

    # Upright M9 straps whose centre line crosses the pad
    straps = sorted({((wire[0] + wire[2]) // 2, wire[2] - wire[0]) for layer, wire in wires
                     if layer == STRAP_LAYER
                     and wire[2] - wire[0] < wire[3] - wire[1]
                     and area[0] <= (wire[0] + wire[2]) // 2 <= area[2]
                     and wire[1] <= area[3] and wire[3] >= area[1]})
    if not straps:
        raise Fault(f"{where} covers no {STRAP_LAYER} strap of {rail}")

    points = []
    for strap, width in straps:
        count = (pad - width) // width + 1
        if count < 1:
            raise Fault(f"{where}: the {STRAP_LAYER} strap at x = {strap / units:.3f} is wider than the pad")
        first = area[1] + width // 2
        for index in range(count):
            points.append((strap, first + index * width))
    for px, py in points:
        if not any(layer == STRAP_LAYER and inside(px, py, wire) for layer, wire in wires):
            raise Fault(f"the point ({px / units:.3f}, {py / units:.3f}) of {where} lies on no {STRAP_LAYER} wire of {rail}")
    return points


def fragment(source, units, table, columns, rows):
    lines = [
        "# " + "=" * 76,
        "# mhfe_top.bumps.toml  Bump feed points of the top's supply grid",
        "# " + "=" * 76,
        "",
        f"# Generated by flow/bump_sources.py from {source}; edit the generator, not this file.",
        f"# {columns} bump columns and {rows} rows, {PAD_UM:g} um pads, each rail every {BUMP_PITCH_UM:g} um,",
        f"# the rails {RAIL_OFFSET_UM:g} um apart along a row. The points stand along each {STRAP_LAYER} strap of a rail",
        "# under a pad of that rail, a strap width apart, from one edge of the pad to the other.",
        "",
        "[power.sources]",
    ]
    for rail in RAILS:
        bump_count, points = table[rail]
        lines.append(f"# {rail}: {bump_count} bumps, {len(points)} points")
        lines.append(f"{rail} = [")
        lines += [f'    ["{STRAP_LAYER}", {x / units:8.3f}, {y / units:8.3f}],' for x, y in points]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/mhfe_top/5_pdn.def")
    parser.add_argument("--out", default="signoff/mhfe_top.bumps.toml")
    options = parser.parse_args()
    source = pathlib.Path(options.def_file)
    try:
        units, die, wires = read_def(ROOT / source)
        centres, columns, rows = bumps(die, units)
        pad = round(PAD_UM * units)
        table = {}
        for rail in RAILS:
            if not wires[rail]:
                raise Fault(f"{source} has no special wiring of {rail}")
            points = []
            for centre in centres[rail]:
                points += feed_points(rail, centre, pad, wires[rail], units)
            table[rail] = (len(centres[rail]), points)
    except Fault as fault:
        sys.exit(f"bump_sources: {fault}")
    (ROOT / options.out).write_text(fragment(source, units, table, columns, rows))
    for rail in RAILS:
        print(f"bump_sources: {rail} {table[rail][0]} bumps, {len(table[rail][1])} points")


if __name__ == "__main__":
    main()
