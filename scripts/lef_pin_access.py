#!/usr/bin/env python3
# ============================================================================
# lef_pin_access.py
# Opens the level's edge pins in its abstract's obstruction
# ============================================================================
#
# write_abstract_lef -bloat_occupied_layers covers each occupied layer with
# one obstruction over the whole block, the signal pins on that layer
# included. The level above can then reach a pin only through a via from
# the layer above, which at the tile's pin pitch of two M5 tracks left no
# room for the top's M6 (run R07). This script cuts each signal pin of one
# layer out of that layer's obstruction, widened by the layer's spacing on
# either side, from the block edge up to the pin's inner end, so that the
# level above can run onto the pin along its own layer. The rest of the
# obstruction stays, so the neighbouring tracks inside the block stay
# covered.
#
# Usage: lef_pin_access.py LEF LAYER SPACING
# The LEF is rewritten in place. The script fails if the layer has no
# obstruction, if a signal pin on it does not touch the block's edge or lies
# outside the obstruction, or if two cut-outs overlap.

import re
import sys


def fail(message):
    sys.stderr.write(f"lef_pin_access: FAIL {message}\n")
    sys.exit(1)


def subtract(rect, cut):
    """Pieces of rect outside cut; rect and cut are (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = []
    # Full-width pieces above and below the cut first, so that a row of cuts
    # along one edge leaves one large piece and short ones between the cuts.
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    my0, my1 = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        pieces.append((x0, my0, cx0, my1))
    if cx1 < x1:
        pieces.append((cx1, my0, x1, my1))
    return pieces


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_pin_access.py LEF LAYER SPACING")
    path, layer, spacing = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(path).read().split("\n")

    size = None
    pins = []          # (name, rect) of signal pins on the layer
    obs = []           # (line index, rect) of the layer's obstructions
    section = None     # "pin", "obs" or None
    pin_name = pin_use = None
    pin_rects = []
    current_layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin_name, pin_use, pin_rects = "pin", words[1], "SIGNAL", []
        elif section == "pin" and words[0] == "USE":
            pin_use = words[1]
        elif section == "pin" and words[:2] == ["END", pin_name]:
            if pin_use == "SIGNAL":
                pins += [(pin_name, rect) for rect in pin_rects]
            section = None
        elif words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words == ["END"]:
            section = None
        elif words[0] == "LAYER":
            current_layer = words[1]
        elif words[0] == "RECT" and current_layer == layer:
            rect = tuple(float(w) for w in words[1:5])
            if section == "pin":
                pin_rects.append(rect)
            elif section == "obs":
                obs.append((index, rect))
        elif words[0] == "RECT" and len(words) < 6:
            fail(f"unparsed line {index + 1}: {line.strip()}")

    if size is None:
        fail("no SIZE in the macro")
    if not obs:
        fail(f"no obstruction on {layer}")
    if not pins:
        fail(f"no signal pin on {layer}")

    width, height = size
    eps = 1e-6
    cuts = []
    for name, (x0, y0, x1, y1) in pins:
        if y0 <= eps:
            cut = (x0 - spacing, 0.0, x1 + spacing, y1)
        elif y1 >= height - eps:
            cut = (x0 - spacing, y0, x1 + spacing, height)
        elif x0 <= eps:
            cut = (0.0, y0 - spacing, x1, y1 + spacing)
        elif x1 >= width - eps:
            cut = (x0, y0 - spacing, width, y1 + spacing)
        else:
            fail(f"pin {name} does not touch the block edge")
        if not any(r[0] - eps <= cut[0] and r[1] - eps <= cut[1] and cut[2] <= r[2] + eps
                   and cut[3] <= r[3] + eps for _, r in obs):
            fail(f"pin {name}: cut-out {cut} not inside one {layer} obstruction")
        cuts.append((name, cut))

    cuts.sort(key=lambda item: item[1])
    for (name_a, a), (name_b, b) in zip(cuts, cuts[1:]):
        if a[2] > b[0] + eps and a[1] < b[3] - eps and b[1] < a[3] - eps:
            fail(f"cut-outs of {name_a} and {name_b} overlap")

    pieces = [rect for _, rect in obs]
    for _, cut in cuts:
        pieces = [p for rect in pieces for p in subtract(rect, cut)]

    first = obs[0][0]
    indent = re.match(r"\s*", lines[first]).group(0)
    new_lines = [f"{indent}RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;".replace(".0000", "")
                 for x0, y0, x1, y1 in pieces]
    drop = {index for index, _ in obs}
    out = []
    for index, line in enumerate(lines):
        if index == first:
            out += new_lines
        if index not in drop:
            out.append(line)
    open(path, "w").write("\n".join(out))
    print(f"lef_pin_access: {len(cuts)} signal pins opened on {layer}, "
          f"{len(obs)} obstruction rectangles became {len(pieces)}")


if __name__ == "__main__":
    main()
