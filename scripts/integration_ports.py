#!/usr/bin/env python3
# ============================================================================
# integration_ports.py
# Worst port slack by interface from sign-off's timing facts
# ============================================================================
"""Reads sign-off's sta.tsv of each mode and corner under a timing folder
and prints the worst setup slack at SS and hold slack at FF of every
interface, in ps. A missing file, an unparsed slack line or an interface
without a path is an error."""

import argparse
import fnmatch
import sys
from pathlib import Path

INTERFACES = [
    ("msk_* in", "input", ["msk_valid", "msk_first", "msk_data*"]),
    ("msk_ready", "output", ["msk_ready"]),
    ("rnd_ready", "input", ["rnd_ready"]),
    ("rnd_* out", "output", ["rnd_valid", "rnd_last", "rnd_kind*", "rnd_data*"]),
    ("bus_in_*", "input", ["bus_in_*"]),
    ("bus_out_*", "output", ["bus_out_*"]),
    ("rst_n", "input", ["rst_n"]),
    ("scan_in", "input", ["scan_in*"]),
    ("scan_out", "output", ["scan_out*"]),
]


def interface_of(port, direction):
    for name, side, patterns in INTERFACES:
        if side == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            return name
    return None


def read_facts(path):
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"{path}:{number}: unparsed slack line")
        _, _, kind, _, slack, end, start = fields
        try:
            value = float(slack) * 1000.0
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed slack {slack!r}")
        if kind.startswith("output"):
            name = interface_of(end, "output")
        else:
            name = interface_of(start, "input")
        if name is None:
            continue
        check = "setup" if kind.endswith("setup") else "hold"
        key = (name, check)
        worst[key] = min(worst.get(key, value), value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    args = parser.parse_args()
    print(f"{'interface':<12} {'mode':<6} {'setup SS':>10} {'hold FF':>10}")
    for mode in ("func", "shift"):
        facts = {}
        for corner in ("SS", "FF"):
            path = args.timing / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"missing {path}")
            facts[corner] = read_facts(path)
        for name, _, _ in INTERFACES:
            setup = facts["SS"].get((name, "setup"))
            hold = facts["FF"].get((name, "hold"))
            if setup is None or hold is None:
                sys.exit(f"{mode}: interface {name} has no timed path")
            print(f"{name:<12} {mode:<6} {setup:>10.1f} {hold:>10.1f}")


if __name__ == "__main__":
    main()
