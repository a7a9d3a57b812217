#!/usr/bin/env python3
# ============================================================================
# power_sources.py
# Bump feed points of the top supply mesh
# ============================================================================

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

WIRE_START = re.compile(r"\b(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\S+)\s+(\d+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"power_sources: cannot read {path}: {error.strerror}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    section = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        sys.exit(f"power_sources: {path} lacks UNITS, DIEAREA or SPECIALNETS")

    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(x for x, _ in corners) / scale, min(y for _, y in corners) / scale,
               max(x for x, _ in corners) / scale, max(y for _, y in corners) / scale)

    wires = {}
    for statement in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        starts = list(WIRE_START.finditer(statement))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(statement)
            points = POINT.findall(statement[start.end():end])
            layer, width = start.group(1), int(start.group(2)) / scale
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous is not None and previous != (x, y):
                    wires.setdefault((name.group(1), layer), []).append((previous, (x, y), width))
                previous = (x, y)
    return die_box, wires


# ----------------------------------------------------------------------------
# Bumps and feed points
# ----------------------------------------------------------------------------

def strap_lines(wires, nets, layers, vertical):
    # Centre lines of the nets' straps in one direction, with the net of each
    lines = set()
    for net in nets:
        for layer in layers:
            for (x1, y1), (x2, y2), _ in wires.get((net, layer), []):
                if (x1 == x2) == vertical:
                    lines.add((x1 if vertical else y1, net))
    return sorted(lines)


def midway(first, lines):
    # Nearest point to first that lies midway between two neighbouring
    # straps of different nets
    middles = [(a + b) / 2 for (a, net_a), (b, net_b) in zip(lines, lines[1:]) if net_a != net_b]
    if not middles:
        return first
    return min(middles, key=lambda middle: abs(middle - first))


def bump_array(die_box, pitch, pad, x_lines, y_lines):
    # The array is centred on the die and then moved to the nearest point
    # midway between a VDD and a VSS strap in each direction. With the
    # pitch a whole number of mesh pitches, every pad then lies alike over
    # both nets' straps, so that neither net gets fewer feed points.
    x_low, y_low, x_high, y_high = die_box
    columns = math.floor((x_high - x_low - pad) / pitch) + 1
    rows = math.floor((y_high - y_low - pad) / pitch) + 1
    x_first = midway((x_low + x_high - (columns - 1) * pitch) / 2, x_lines)
    y_first = midway((y_low + y_high - (rows - 1) * pitch) / 2, y_lines)
    if x_first - pad / 2 < x_low or x_first + (columns - 1) * pitch + pad / 2 > x_high:
        columns -= 1
    if y_first - pad / 2 < y_low or y_first + (rows - 1) * pitch + pad / 2 > y_high:
        rows -= 1
    return [(column, row, x_first + column * pitch, y_first + row * pitch)
            for row in range(rows) for column in range(columns)]


def feed_points(straps, crossings, x_centre, y_centre, pad):
    # A strap lies under a bump where its full width is under the pad. Its
    # feed points are where it crosses the net's straps of the layer below,
    # because the current enters the mesh through those vias, or the pad's
    # middle line where no crossing lies under the pad.
    half = pad / 2
    points = []
    for (x1, y1), (x2, y2), width in straps:
        vertical = x1 == x2
        along = (y_centre if vertical else x_centre)
        across = (x_centre if vertical else y_centre)
        position = x1 if vertical else y1
        low, high = sorted((y1, y2) if vertical else (x1, x2))
        if abs(position - across) > half - width / 2 or not low <= along <= high:
            continue
        hits = []
        for (u1, v1), (u2, v2), _ in crossings:
            if vertical and v1 == v2 and abs(v1 - along) <= half and min(u1, u2) <= position <= max(u1, u2):
                hits.append((position, v1))
            elif not vertical and u1 == u2 and abs(u1 - along) <= half \
                    and min(v1, v2) <= position <= max(v1, v2):
                hits.append((u1, position))
        if not hits:
            hits = [(position, along) if vertical else (along, position)]
        points.extend(hits)
    return sorted(set(points))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the top supply mesh, "
                                     "as a [power] sources fragment for signoff")
    parser.add_argument("layout", help="routed or placed DEF of the top")
    parser.add_argument("--pitch", type=float, default=54.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=20.0, help="bump pad size in um")
    parser.add_argument("--layer", default="M9", help="layer of the straps under the bumps")
    parser.add_argument("--below", default="M8", help="layer of the straps that those cross")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"],
                        help="the nets of the even and the odd checkerboard squares")
    parser.add_argument("--output", help="TOML file to write (default: standard output)")
    arguments = parser.parse_args()

    die_box, wires = read_def(arguments.layout)
    mesh = (arguments.layer, arguments.below)
    x_lines = strap_lines(wires, arguments.nets, mesh, vertical=True)
    y_lines = strap_lines(wires, arguments.nets, mesh, vertical=False)
    bumps = bump_array(die_box, arguments.pitch, arguments.pad, x_lines, y_lines)

    sources = {net: [] for net in arguments.nets}
    bump_count = {net: 0 for net in arguments.nets}
    for column, row, x_centre, y_centre in bumps:
        net = arguments.nets[(column + row) % 2]
        straps = wires.get((net, arguments.layer), [])
        if not straps:
            sys.exit(f"power_sources: {net} has no {arguments.layer} straps in {arguments.layout}")
        crossings = wires.get((net, arguments.below), [])
        points = feed_points(straps, crossings, x_centre, y_centre, arguments.pad)
        if not points:
            sys.exit(f"power_sources: the {net} bump at {x_centre:.3f} {y_centre:.3f} um "
                     f"covers no {arguments.layer} strap of its net")
        sources[net].extend(points)
        bump_count[net] += 1

    lines = [
        "# " + "=" * 76,
        "# power_sources.toml",
        "# Bump feed points, generated by scripts/power_sources.py",
        "# " + "=" * 76,
        "",
        f"# {len(bumps)} bumps at a {arguments.pitch:g} um pitch with {arguments.pad:g} um pads, "
        f"over {arguments.layout}",
    ]
    for net in arguments.nets:
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in sources[net])
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for net in arguments.nets:
        print(f"{net}: {bump_count[net]} bumps, {len(sources[net])} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
