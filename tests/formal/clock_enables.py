#!/usr/bin/env python3
# ============================================================================
# clock_enables.py
# Clock gates of one module rewritten as enables
# ============================================================================

# yosys sat clocks every flop in every step, so each rdr_clock_gate is
# replaced by the enable of the processes on its gated clock. The test
# enable is ORed in, as in the kit's latch-based gate, so a mutant of the
# test enable pin keeps its effect.

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: clock_enables.py SOURCE TARGET [MODULE_NAME]")
source, target = sys.argv[1:3]
text = open(source).read()

gates = re.findall(r"rdr_clock_gate\s+\w+\s*\((.*?)\);", text, re.S)
if not gates:
    sys.exit("no rdr_clock_gate in " + source)
for ports in gates:
    enable = re.search(r"\.enable\s*\((.*?)\)\s*,", ports, re.S).group(1).strip()
    test_enable = re.search(r"\.test_enable\s*\((.*?)\)\s*,", ports, re.S).group(1).strip()
    gated = re.search(r"\.gated_clk\s*\(\s*(\w+)\s*\)", ports).group(1)
    process = "always_ff @(posedge %s) begin" % gated
    if process not in text:
        sys.exit("no process on " + gated)
    text = text.replace(process, "always_ff @(posedge clk) if ((%s) | (%s)) begin" % (enable, test_enable))
text = re.sub(r"rdr_clock_gate\s+\w+\s*\(.*?\);", "", text, flags=re.S)
if re.search(r"posedge (?!clk\b)", text):
    sys.exit("a process on another clock is left in " + source)

# Rename
if len(sys.argv) == 4:
    text, count = re.subn(r"^module \w+\b", "module " + sys.argv[3], text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no module in " + source)

open(target, "w").write(text)
