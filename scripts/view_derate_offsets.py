#!/usr/bin/env python3
# ============================================================================
# view_derate_offsets.py
# Derate and clock-edge offsets written into a level's timing view
# ============================================================================
"""Usage: view_derate_offsets.py VIEW OFFSETS

OFFSETS is the table that final_views.tcl measures on the routed level
(columns pin, kind, rise_ps, fall_ps; kind is setup, hold or arc). Each
value is added to every entry of the matching timing group of VIEW:
setup to the setup_rising constraints of the input, hold to its
hold_rising constraints, and arc to the clock to output delays
(rising_edge, cell_rise and cell_fall) of the output. A timing group of
those kinds with no offset, more offsets with no timing group than with
one, and any timing group of another kind on a data pin stop the script. VIEW is
rewritten in place.
"""

import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "arc"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_offsets(path):
    offsets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "kind", "rise_ps", "fall_ps"]:
            sys.exit(f"view_derate_offsets: {path} has no table header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in KINDS.values():
                sys.exit(f"view_derate_offsets: {path} line {number} cannot be read: {line.strip()}")
            try:
                offsets[(fields[0], fields[1])] = {"rise": float(fields[2]), "fall": float(fields[3])}
            except ValueError:
                sys.exit(f"view_derate_offsets: {path} line {number} holds no numbers: {line.strip()}")
    if not offsets:
        sys.exit(f"view_derate_offsets: {path} holds no offsets")
    return offsets


def shift_numbers(line, offset):
    """Adds offset to every number inside the quoted values of a line"""
    def shift_quoted(match):
        numbers = [f"{float(value) + offset:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.eE+, ]+)"', shift_quoted, line)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    view_file, offsets_file = sys.argv[1], sys.argv[2]
    offsets = read_offsets(offsets_file)
    lines = open(view_file).read().split("\n")

    used = set()
    pin = None
    kind = None
    table = None
    in_values = False
    shifted = {"setup": 0, "hold": 0, "arc": 0}
    out = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
        elif stripped == "timing() {":
            kind = None
            table = None
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            timing_type = match.group(1)
            if pin != "clk" and timing_type not in KINDS:
                sys.exit(f"view_derate_offsets: {view_file} line {number}: {pin} has a {timing_type} arc")
            kind = KINDS.get(timing_type) if pin != "clk" else None
            if kind is not None:
                if (pin, kind) not in offsets:
                    sys.exit(f"view_derate_offsets: no {kind} offset for {pin}")
                used.add((pin, kind))
                shifted[kind] += 1
        match = re.match(r"(\w+)\(.*\{$", stripped)
        if match:
            table = TABLES.get(match.group(1))
        if kind is not None and table is not None and (stripped.startswith("values(") or in_values):
            line = shift_numbers(line, offsets[(pin, kind)][table])
            in_values = not stripped.endswith(");")
        out.append(line)

    # A pin that the timer constrains but the model gives no check (an
    # input whose paths end at no register of the level) needs no offset.
    unused = sorted(set(offsets) - used)
    if len(unused) > len(used):
        sys.exit(f"view_derate_offsets: {len(unused)} of {len(offsets)} offsets match no timing group")
    with open(view_file, "w") as handle:
        handle.write("\n".join(out))
    print(f"view_derate_offsets: {view_file}: {shifted['setup']} setup, {shifted['hold']} hold and "
          f"{shifted['arc']} clock to output groups shifted; "
          f"{len(unused)} offsets with no group: {' '.join(f'{p} {k}' for p, k in unused[:10])}")


if __name__ == "__main__":
    main()
